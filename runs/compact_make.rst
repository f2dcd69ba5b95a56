Compact derivative in make
==========================

The released flow and the compact run the same stage rules, a make template called once for ``build/flow`` and once for ``build/compact/flow``.
Each keeps sums of its own. A compact stage also follows ``flow/compact.tcl``, which the flow reads after the shared settings when ``FLOW_SETTINGS`` names it; no released stage follows that file.
The ECO's stage now also follows the sections COMMON, REPAIR, ROUTING, FINISH and DERIVATIVE of ``flow/config.tcl``, which closes the item that its database did not follow the settings' content.

After the template and the new settings came in, ``make flow eco`` rebuilt release 1.0.1's and release 1.1's databases with the same MD5s as before (final DEF 119677645d72b352fd05c9fbfd43aa43 and bbdf6d5c827ce69f3eccfa77fa43762c, netlists acca82cd962ed19761046d2d6499ea3c and 996e59c361c87a274da401bdfbd90ee8).
Each change to a shared script reran the stages that read it, and their databases came out unchanged, so the later stages were not rerun.

We ran ``make -n`` on the working build of commit a4843e1, with every database built, after each edit below, and undid the edit before the next (``make -n flow eco`` for the released stages, ``make -n compact-flow`` for the compact's).

.. list-table::
   :header-rows: 1

   * - Edit
     - Released stages listed
     - Compact stages listed
   * - none
     - none
     - none
   * - a comment line added to ``flow/compact.tcl``
     - none
     - all six, floorplan to extraction
   * - ``place_density`` set to 0.60 in ``flow/compact.tcl``
     - none
     - all six
   * - M2's adjustment set to 0.55 in the ROUTING section of ``flow/config.tcl``
     - route, eco, eco extract
     - route
   * - a comment line added to ``flow/route.tcl``
     - route
     - route
   * - a comment line added to ``flow/eco.tcl``
     - eco
     - none
   * - every edit undone
     - none
     - none

``make -n`` of ``signoff``, ``signoff-compact``, ``handoff`` and ``handoff-compact`` listed no stage, and still none after every committed file was touched.
Under ``make -n`` a stage is listed only where one of its own inputs changed, since the later stages follow their inputs' content, which a dry run cannot know.
A run then redoes the later stages only where a database comes out different.
