Rebuilds judged by make
=======================

The Makefile redoes a stage when the content of one of its inputs changes, not its date.
Each input has a sum file under ``build/flow/sums`` (the ECO's under ``build/eco/sums``), rewritten by a ``FORCE`` recipe only when the MD5 changes, and the stages depend on the sum files.
In the release 1.1 run on commit e006e95 a sub-make inside the hand-off recipe (``$(MAKE) eco-views``) judged the ECO's routed database out of date and ran the ECO and its extraction again, and in the release 1.0.1 run sub-makes extracted the frozen ``final.spef`` twice more.
Commit 13fe166 took the sub-make out of the hand-off, but the cause was left open.

Cause
-----

The Makefile set ``.SECONDARY:`` with no prerequisites.
In GNU make 4.4.1 that makes every file an intermediate file, and a missing intermediate target is not updated first but looked through to its own prerequisites.
When the sub-make was asked for the ECO's views, which did not exist yet, it looked through them to their sum files, and the sums that the views share with the ECO's database (those of ``flow/common.tcl``, ``tools/tools.mk``, ``tools/layout_options.tcl`` and ``constraints/func.sdc``) were from then on treated as intermediate too.
When make then checked the database, it looked through those sums to their own prerequisite ``FORCE``.
``FORCE`` is phony and never exists, so it counts as newer than any file, and the database was remade although every sum was older than it.
In the release 1.0.1 run the same happened to ``final.spef`` through ``settings.final.sum``, which it shares with ``final.odb``, because ``-o build/flow/final.odb`` made make look through the database.

The release run's own log (``make --debug=b handoff``, repeated on e006e95) shows the database remade with no prerequisite named newer, and the four shared sums updated after the others:

.. code-block:: text

   Must remake target 'build/eco/flow/final.odb'.
   eco: started
   ...
   handoff: the routed database changed during the hand-off

We repeated it in seconds with the Makefile of e006e95 and stand-in commands for synthesis, layout and extraction that only write the output files.
``make eco`` twice did nothing the second time, and then, with the views removed, ``make -d eco-views`` gave:

.. code-block:: text

   Prerequisite '.../flow/common.tcl.sum' is older than target 'build/eco/flow/final.odb'.
   Prerequisite '.../flow/eco.tcl.sum' is older than target 'build/eco/flow/final.odb'.
   (every other prerequisite older as well)
   Makefile:335: update target 'build/eco/flow/final.odb' due to: unknown reasons
   eco: started
   eco extract: started

With the Makefile of 4cd8ae2, ``make -d -o build/flow/final.odb views`` on a complete build gave ``update target 'build/flow/final.spef' due to: unknown reasons`` and extracted again, as did the next ``make -o build/flow/final.odb clock-report``.
With ``.NOTINTERMEDIATE:`` in place of ``.SECONDARY:`` both Makefiles remade only the views.
A small Makefile of five rules shows the same, and only when a sum is shared between a missing target and an existing one.

Fix
---

- ``.NOTINTERMEDIATE:`` replaces ``.SECONDARY:``, so that no file is intermediate and none is ever deleted as one.
- ``make -n`` counted every ``FORCE`` recipe as remade and so listed every stage. The sum is now taken while make expands its recipe line, which is marked as recursive (``+``), so that ``make -n`` takes the sums too, prints none of them, and lists only the stages whose inputs changed. A sum that changes under ``make -n`` keeps the one that the stages were built from (``.built``), so that an edit undone after ``make -n`` redoes nothing.
- The ECO's synthesis follows the sums of the patched RTL and the include files in place of the date of ``patches.md5``, the ECO's extraction the sum of the ECO's database, the picture the sums of that database and ``flow/picture.tcl``, and the scan check's cell models the sums of their script and settings.

The ECO keeps its own sums, and ``make -o build/eco/src/patches.md5 race`` still runs on the copy as it stands.
Note that ``make -n`` can list only the first stage whose inputs changed: whether the stages after it are redone depends on the content of that stage's new output.
The Makefile needs GNU make 4.4 or later for ``.NOTINTERMEDIATE``.

Results
-------

We ran ``make flow``, then ``make eco eco-synth eco-views`` and ``make handoff`` in one build, with the fix.

.. list-table::
   :header-rows: 1

   * - Case
     - Before (e006e95, 4cd8ae2)
     - After
   * - sub-make for missing ECO views (stand-in commands)
     - ECO and its extraction redone
     - views only
   * - ``make -o build/flow/final.odb views`` on a complete build (stand-in commands)
     - ``final.spef`` extracted again, every time
     - nothing
   * - ``make -n signoff``, ``make -n handoff``, ``make -n eco`` on the complete build
     - every stage listed
     - no stage listed
   * - the same after ``git ls-files -z | xargs -0 touch``
     - every stage listed
     - no stage listed
   * - one byte added to ``flow/extract.tcl``, then ``make -n signoff``
     - every stage listed
     - ``extract`` and ``eco extract``, and nothing once the byte was removed
   * - ``$(MAKE) --debug=b eco eco-views views`` from another recipe, on the complete build
     - not run on this build
     - no target remade, exit 0

``make eco-equivalence`` (now in ``build/eco/checks/equivalence``) and ``make equivalence`` both gave ``Verdict: EQUIVALENT (exit 0)`` in 35 s.
Not run: ``make signoff`` and a release run from a fresh clone, ``make picture`` (it would redraw the committed picture), and ``make -o build/eco/src/patches.md5 race`` with the simulator, which was shown with a stand-in simulator only (a fault planted in ``build/eco/src`` stayed in place).

The frozen flow's final DEF and netlist kept MD5 119677645d72b352fd05c9fbfd43aa43 and acca82cd962ed19761046d2d6499ea3c, and the ECO's bbdf6d5c827ce69f3eccfa77fa43762c and 996e59c361c87a274da401bdfbd90ee8.
