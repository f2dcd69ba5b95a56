Refusal runs of the own checks
==============================

Each of the project's own checks has a refusal run, a target that gives the check a broken copy and passes only when the check refuses it.
Four of them could pass where they should not: the floorplan refusal took any failure, the scan refusal took a crash for a refusal, and the two hand-off refusals shared a folder and relied on the order of the target lists.
The floorplan check itself printed a group's PASS summary after that group had failed.
We fixed each in a commit of its own and ran every changed target on the working build of release 1.2 (commit 8bc5a77), made with ``make flow``, ``make eco eco-synth``, ``make handoff`` and ``make compact-flow handoff-compact``.
Its databases are those of the releases, byte for byte (final DEF 119677645d72b352fd05c9fbfd43aa43, ECO final DEF bbdf6d5c827ce69f3eccfa77fa43762c, compact final DEF 285dad4276d9e03cf2f2b6165d1e4308), and they were unchanged after the last run.
No flow input changed, and ``make -n flow eco compact-flow`` listed only the floorplan check, and no layout stage, before and after the commits.

Floorplan refusal
-----------------

``check-floorplan-bad`` removes the placement blockage over the keep-out and turns the first 256x128 bank upside down, and it passed whenever the check failed at all.
With the floorplan check stopped at once (``OPENROAD=false``), with a third fault in the placed DEF (the keep-out's M3 blockage removed), and with a first bank that the copy left as it was (a north bank in orientation S, which the old copy set to S again), the target still printed ``the broken DEF was refused``.

The target now requires the check's verdict line, exactly two failures, and those two being the missing blockage and the turned macro.
The macro is turned by swapping N with FS and FN with S, which breaks it in either row, and its name is read back from the copy.
The check itself reported the turned macro three times: its own orientation, its partner ``has no macro across its pin channel`` and ``15 facing macro pairs, not 16``.
A macro turned the wrong way keeps its pin edge, so the check now judges its channel and partner by that edge and reports the fault once.

.. code-block:: text

   FAIL: no placement blockage covers the keep-out at 102842 102860 122842 122860
   FAIL: u_re_read.g_bank[0].u_ram.u_macro in the south row is R180, which turns its clock pins away from the band
   check-floorplan-bad: the missing blockage and the turned macro were refused, and nothing else

Scan shift refusal
------------------

``scan-sim-bad`` passed when the shift's status had its simulation bit set, which a crash sets as well as a refusal.
A scan model that does not compile, a simulator that exits at once (``SIM_TOOL=false``) and a chain trace that dies at once all gave ``the broken netlist was refused (status 3)``.
In the last case the simulation even ran, on the chain record left by the previous run.

The scan run now removes its chain record and log first, and it stops a simulation after ``SCAN_TIMEOUT`` (600 s, where the shift takes about 6 s).
The refusal passes only when the chain trace ends with its summary and finds exactly the named chains broken, and the simulation ends with its fault count, fails exactly those chains and shifts every other.
``scan-sim-bad`` now names chains 3 and 4, as ``compact-scan-bad`` did.

.. code-block:: text

   SCAN chain 3: 133 of 256 bits differ behind the marker
   SCAN chain 4: 133 of 256 bits differ behind the marker
   scan-sim-bad: the broken netlist was refused on chains 3 4 (2 faults)

Hand-off refusals
-----------------

``check-lef-bad`` wrote its copy into ``build/handoff_check/bad``, which ``handoff-sdc-bad`` removes as it starts, so the two could not run side by side.
In ``signoff-1.0.1`` the LEF refusal of release 1.0.1 wrote into release 1.1.1's folder, since its folder did not follow ``HANDOFF_CHECK``.
Each now has its own folder under the hand-off's read-back folder, ``lef_bad`` and ``sdc_bad``.
The SDC refusal's three timing sessions take 2 threads each, so that both refusals together stay within 8 threads.

Neither refusal target had a prerequisite, and ``make -j8 check-lef-bad handoff-sdc-bad`` with no hand-off failed at once with ``run make handoff first``.
Under ``make -j`` the lists ``ECO_CHECK_TARGETS`` and ``COMPACT_CHECK_TARGETS`` could also start a refusal while the hand-off before it in the list was still being written.
The hand-off recipe now takes the database's sums into its read-back folder and copies them into the hand-off as ``database.md5`` last, after the closing check.
That file is the target of each hand-off's rule, with the content sums of the database and of every script, constraint and sign-off figure that the hand-off reads as prerequisites, and ``handoff``, ``handoff-1.0.1`` and ``handoff-compact`` name it.
Every refusal target names the same file, so that make finishes the hand-off first, and the refusal recipes are macros that take the hand-off's folders (``handoff_sdc_bad_recipe``, ``check_lef_bad_recipe``), as another layout will need.
Note that ``make handoff`` now does nothing when the hand-off is up to date. It is redone when a prerequisite's content changes, or when the folder is removed.

The folders of each rule are written out in full, because the sub-make in ``signoff-1.0.1`` sets ``HANDOFF`` and ``HANDOFF_CHECK`` to release 1.0.1's.

We ran each release's hand-off and refusals with the new rules, each hand-off made anew since the sums of its scripts were new:

- ``make -j8 check-lef-bad handoff-sdc-bad`` with ``build/handoff`` and ``build/handoff_check`` removed made release 1.1.1's hand-off, then refused both copies (1,495 s). Every file of the new hand-off, ``database.md5`` included, equals the one that ``make handoff`` had written before the change.
- ``make -j8 compact-check-lef-bad compact-handoff-sdc-bad`` made the compact's hand-off, then refused both copies (1,639 s).
- ``make -j8 handoff-1.0.1``, then the sub-make of ``signoff-1.0.1`` as it stands (``HANDOFF=build/handoff_1.0.1 HANDOFF_CHECK=build/handoff_check_1.0.1 SIGNOFF_TIMING=runs/signoff_timing.csv handoff-sdc-bad check-lef-bad``), which found the hand-off up to date and refused both copies into ``build/handoff_check_1.0.1`` (1,504 s).

Afterwards ``make -n handoff handoff-1.0.1 handoff-compact`` had nothing to do, and with a comment line added to ``scripts/check_lef.tcl`` it listed the hand-off again.

Last, in a fresh clone of commit 7c54ebd with an empty build folder, ``make -j8 check-lef-bad handoff-sdc-bad`` synthesized, laid out the frozen database, applied the ECO, made the hand-off and then refused both copies (1,942 s).
Its frozen and ECO databases equal the working build's, the GDS and SPEF but for their dates, and so does every file of its hand-off but those two and ``database.md5``, which lists them.

Floorplan check summaries
-------------------------

The floorplan check printed each group's PASS line at the group's end, in most groups without regard to what had failed before it.
On a copy of the placed DEF with the die 2.16 um taller, it printed ``FAIL: die is 337.446 x 227.880 um, not 337.446 x 225.720`` and then ``PASS: die 337.446 x 227.880 um ...``.
With the keep-out's M3 blockage removed it printed the keep-out's PASS after its FAIL, and on the floorplan refusal's copy (with the first fix in place) the macros' PASS after the turned macro.
By the script, the same held for the settings and pins groups, for the chains group after a fork or a missing port, and for the layers group after special wiring on a signal net.
Each group now holds its PASS lines and prints them only when nothing in it failed, and the conditions that had stood in for that rule were removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target and input
     - Before
     - After
   * - ``check-floorplan-bad`` on the placed DEF
     - refused, with four FAIL lines
     - refused, with two FAIL lines
   * - the same, check stopped at once (``OPENROAD=false``)
     - refused
     - fails: ``the check ended without its verdict``
   * - the same, keep-out's M3 blockage also missing
     - refused
     - fails: ``did not fail on exactly the keep-out blockage and ... (3 failures)``
   * - the same, first bank already upside down, which the copy turns back
     - refused, with the bank still turned
     - fails: ``(1 failures)``
   * - the same, a north bank first in the DEF
     - refused on the blockage alone
     - refused, on the blockage and that bank
   * - ``scan-sim-bad`` on the final netlist
     - refused (status 3)
     - refused on chains 3 4 (2 faults)
   * - the same, a scan model that does not compile
     - refused (status 3)
     - fails: ``the simulation ended without its verdict (exit 1)``
   * - the same, ``SIM_TOOL=false``
     - refused (status 3)
     - fails: ``the simulation left no log (exit 1)``
   * - the same, chain trace dies at once
     - refused (status 3), on the old chain record
     - fails: ``the chain trace ended without its summary (exit 1)``
   * - the same, ``SCAN_TIMEOUT=1``
     - no time bound
     - fails: ``the simulation was stopped after 1 s``
   * - ``check-lef-bad``, then ``handoff-sdc-bad``
     - the LEF copy and its log removed as the SDC refusal started
     - each in its own folder; ``make -j8`` of both refused in 184 s
   * - ``make -j8 check-lef-bad handoff-sdc-bad`` with no hand-off
     - both fail: ``run make handoff first``
     - the hand-off made first, then both refused (1,495 s in all)
   * - floorplan check, die 2.16 um taller
     - FAIL and PASS for the outline
     - FAIL alone
   * - floorplan check, keep-out's M3 blockage missing
     - FAIL and PASS for the keep-out
     - FAIL alone
   * - floorplan check, the floorplan refusal's copy
     - FAIL and PASS for the macros
     - FAIL alone

Not run
-------

- The sign-off command was not run, so ``make signoff``, ``make signoff-1.0.1`` and ``make signoff-compact`` were run only in the parts above, and ``eco-checks`` and ``compact-checks`` were not run as a whole. CI (``make ci``) was not run either, although ``check-floorplan-bad`` is one of its parts.
- The floorplan check's groups were run on a wrong outline, a missing routing blockage and the refusal's copy only. Its settings, pins, chains and layers groups were changed by reading the script and were run only on DEFs that pass them.
- ``compact-floorplan-bad``, ``check-lef-bad``, ``handoff-sdc-bad``, ``clock-report-bad`` and ``cell-shares-bad`` still pass when the check fails on what they expect, whatever else it fails on. The compact's grown outline fails 30 lines of the check (keep-out, rows and pins among them), and the LEF with a grown outline fails on every east pin as well. They were left as they were.
