1.50 GHz grade in make
======================

The grade runs the same stage template as the released flow and the compact, for ``build/fast/flow``, with sums of its own (Makefile, section 1.50 GHz grade).
Each of its stages also follows ``flow/fast.tcl``, its generated constraints and release 1.1.1's final DEF, whose pins it copies; its synthesis follows ``flow/fast.tcl`` and the generated constraints.
No released or compact stage follows any of these.

After the shared scripts gained the settings ``pins_from``, ``port_hold_margin`` and ``hold_pad_inputs`` and the synthesis effort, ``make flow eco eco-synth compact-flow`` rebuilt releases 1.0.1, 1.1 and 1.2 with the same MD5s as before: final DEFs 119677645d72b352fd05c9fbfd43aa43, bbdf6d5c827ce69f3eccfa77fa43762c and 285dad4276d9e03cf2f2b6165d1e4308, synthesized netlists e59200c89e51113d1adfdeac22856141 and a9fbbcddb67ea035d9d7248d08dbb0c4.
After the grade's constraints lost the comment that called 355 ps half the period and its settings gained the macro power for the drop estimate, ``make fast-flow`` rebuilt every stage of the grade, and its final DEF kept its MD5 (e9cfddcbcff81e7a3487dc2f29763ccc).

We ran ``make -n`` on the working build of commit e134bed, with every database built, after each edit below, and undid the edit before the next (``make -n flow eco eco-synth`` for the released stages, ``make -n compact-flow`` and ``make -n fast-flow``).

.. list-table::
   :header-rows: 1

   * - Edit
     - Released stages listed
     - Compact stages listed
     - Grade's stages listed
   * - none
     - none
     - none
     - none
   * - a comment line added to ``flow/fast.tcl``
     - none
     - none
     - all seven, synthesis to extraction
   * - ``setup_margin`` set to 12 in ``flow/fast.tcl``
     - none
     - none
     - all seven
   * - ``hold_margin`` set to 11 in the REPAIR section of ``flow/config.tcl``
     - place, cts, route, eco, eco extract
     - place, cts, route
     - place, cts, route, and the released place, cts and route that give the pins
   * - a comment line added to ``scripts/speed_grade.py``
     - none
     - none
     - the constraints and design file
   * - every edit undone
     - none
     - none
     - none

Under ``make -n`` a stage is listed only where one of its own inputs changed, since the later stages follow their inputs' content, which a dry run cannot know.
A run then redoes the later stages only where a database or a generated file comes out different.
