Runs
====

Each row is a run that decided something.
Slacks are at the slow corner for setup and the fast corner for hold, in ps.
Overflow is the global router's tracks over the adjusted capacity after its last pass.
Figures that touch the SRAM macros are estimates, since the fakeram views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis, 4 and 5 lanes
     - db50868
     - synthesis
     - -128 (4 lanes, ideal clocks)
     - -185,361
     - n/a
     - n/a
     - n/a
     - 78,838 and 88,031 cells
     - trial_synthesis.rst
   * - first layout of the full RTL
     - cea9970, flow 7a2b62c
     - GDS
     - +14.5
     - 0
     - +10.1
     - 36 tracks on 34 edges, all with free tracks
     - 0 router markers
     - 89,715 cells, 49,925 um2 with macros (67%)
     - first_layout.rst
   * - first whole sign-off
     - 7a2b62c
     - sign-off
     - +19.0
     - 0
     - +7.8
     - as above
     - 0 judged (235,666 stock markers in 14 rules)
     - 14,091 um2 of cells, core 74,957 um2
     - first_signoff.rst
   * - CI in a fresh clone with an empty HOME (``bash .ci/run``)
     - 1b3bbb0
     - routed, early and layout sign-off checks
     - +19.0
     - 0
     - +7.8
     - as above
     - 0 router markers
     - as above, byte for byte
     - ci.rst
   * - ``make signoff`` from a fresh clone
     - 5014f38
     - sign-off
     - +19.0
     - 0
     - +7.8
     - as above
     - as above
     - final DEF identical to the first layout's
     - clock_report.rst, clean_checkout.rst
   * - sign-off again on the same build, with the full record
     - 960f444
     - SIGNOFF PASS
     - +19.0
     - 0
     - +7.8
     - as above
     - 0 judged
     - as above
     - clean_checkout.rst
   * - whole sign-off on a build made from empty, fixed outline and 40 um feed (``close_full``)
     - 068b277, flow a72365a
     - SIGNOFF PASS
     - +14.5
     - 0
     - +7.0
     - 36 tracks on 33 edges, all with free tracks
     - 0 judged
     - 90,620 placed cells, 14,136 um2 of cells, die 76,168 um2
     - close_full.rst, closure_pass.rst
   * - release 1.0: ``make signoff`` from a fresh clone, then the command with the release bars (``release-1.0``)
     - 07ce9cd
     - SIGNOFF PASS
     - +14.5
     - 0
     - +7.0
     - as above
     - 0 judged (305,143 stock markers in 15 rules)
     - as above; final DEF and netlist identical to CI's
     - release.rst
   * - release 1.0.1: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone (``release-1.0.1``); shift constraints timed in OpenSTA, hand-off SPEF as sign-off extracts
     - f063d8a
     - SIGNOFF PASS
     - +14.5
     - 0
     - +7.0
     - as above
     - 0 judged
     - as above; final DEF and netlist identical to release 1.0's
     - release_1_0_1.rst, handoff_sdc.rst
   * - revision 1.1 ECO on the release 1.0.1 database (``make eco``, ``eco-checks``)
     - 573f44a
     - lock, design, bench, placement, frozen and goals pass (partial runs)
     - +14.5
     - 0
     - +7.3 (own timing session)
     - 33 nets rerouted, router 0 violations
     - not run
     - 10 cells added, 2 resized, 0 moved; equivalent to the patched RTL
     - eco_rev_1_1.rst
   * - whole sign-off of the ECO with ``--record`` (``eco_full``), then its faults alone (``eco_faults``)
     - 1ef1398 (faults), the ECO of 573f44a
     - SIGNOFF PASS, 29 passed; faults 3 of 3
     - +14.5
     - 0
     - +6.85
     - as above
     - 0 judged (305,152 stock markers in 15 rules)
     - 14,137 um2 of cells, die 76,168 um2
     - eco_rev_1_1.rst
   * - release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone (``release-1.1``); the frozen flow, the ECO, its own checks and hand-off, and the ECO's sign-off with the release bars. Runs on 357d5b3 (stopped) and e006e95 (hand-off refused a SPEF and GDS remade by a sub-make) came before
     - 13fe166
     - SIGNOFF PASS, 31 passed
     - +14.5
     - 0
     - +6.85
     - 33 nets rerouted, router 0 violations
     - 0 judged
     - frozen DEF and netlist identical to release 1.0.1's, ECO DEF and netlist identical to the working build's
     - release_1_1.rst, handoff_sdc.rst
   * - content sums under sub-makes and ``make -n``: the cause of the release runs' extra ECO and extractions, repeated with stand-in commands, and the rebuilt working build
     - 73cce35
     - hand-off
     - as above
     - as above
     - as above
     - as above
     - as above
     - frozen and ECO DEF and netlist unchanged
     - make_rebuild.rst
   * - sign-off's bench, coverage, mutants, gate simulation, faults, RTL, structure and equivalence on the reworked bench of the patched copy (``eco_bench``, ``--only``, working build)
     - 68ea9ce
     - SIGNOFF PARTIAL, 10 of 10 passed
     - as above
     - as above
     - as above
     - as above
     - as above
     - synthesized netlist of the patched RTL unchanged
     - release_1_1_1.rst
   * - release 1.1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone (``release-1.1.1``), with the revision's every case in sign-off's bench, the assertions started after reset, the four-state and random-start bench runs and the fixed content sums
     - b33dc39
     - SIGNOFF PASS, 31 passed
     - +14.5
     - 0
     - +6.85
     - 33 nets rerouted, router 0 violations
     - 0 judged
     - frozen and ECO DEF and netlist identical to release 1.1's
     - release_1_1_1.rst, make_rebuild.rst
   * - CI in a fresh clone with an empty HOME (``bash .ci/run``), alone on the machine; 2,003 s beside the release run
     - b33dc39
     - routed, early and layout sign-off checks
     - +14.5
     - 0
     - +6.85
     - as above
     - 0 router markers
     - 1,392 s
     - release_1_1_1.rst
   * - ``make signoff-1.0.1`` in the build of ``release-1.1.1``: the frozen database's own checks, bad-input targets and hand-off, and its sign-off with release 1.0's bench
     - b33dc39
     - SIGNOFF PASS, 30 passed
     - +14.5
     - 0
     - +6.95
     - as release 1.0.1
     - 0 judged
     - frozen DEF and netlist release 1.0.1's
     - release_1_1_1.rst
   * - compact trials 1 to 5 (``make compact-flow``), release 1.1's arrangement at 72.1%, then the keep-out ring, banks inside the core and a closed die margin
     - 8a2a157 to 7d83dea
     - GDS
     - +11.9 to +25.2 (router's parasitics)
     - 0
     - +10.1
     - 56, 33, 14, 24 and 29 tracks, all with free tracks
     - 0, 0, 7, 7 and 0 router violations
     - 66,642 um2 die, 72.1%
     - compact_layout.rst
   * - ``compact_try1``: sign-off's layout and timing groups on compact trial 2
     - 8a2a157
     - SIGNOFF PARTIAL, every check reached passed
     - +26.6
     - 0
     - +6.8
     - 33
     - 0 router violations
     - drop 1.99% and 1.65%
     - compact_layout.rst
   * - ``compact-record``: whole sign-off with ``--record`` on compact trial 5
     - 7d83dea
     - SIGNOFF PASS, 29 passed
     - +16.4
     - 0
     - +7.0
     - 29
     - 0 judged
     - 66,642 um2 die, drop 2.02% and 1.65%
     - compact_layout.rst
   * - ``release-1.2``: ``make signoff-compact SIGNOFF_FLAGS=--release`` from a fresh clone, empty build folder
     - c64dd51
     - SIGNOFF PASS, 30 passed, with the release bars, record and goals
     - +16.4
     - 0
     - +7.0
     - 29
     - 0 judged
     - compact DEF and netlist those of ``compact-record``
     - release_1_2.rst
   * - CI in a fresh clone with an empty HOME (``bash .ci/run``), beside the release run
     - a4843e1
     - routed, early and layout sign-off checks, the compact's placement and early run
     - +14.5
     - 0
     - +6.85
     - as above
     - 0 router markers
     - 1,542 s
     - release_1_2.rst
   * - ``fast-trial``: revision 1.1 synthesized at 666 ps with the released settings, on release 1.1.1's floorplan and pins; sign-off ``slack`` and ``electrical`` only
     - 3cc24cc (settings in the run record)
     - GDS
     - +9.6
     - 0
     - +8.7
     - 53 on 51 edges, all with free tracks
     - 0 router violations
     - 91,428 cells, 17.2% SLVT (flow)
     - fast_layout.rst
   * - ``fast-try1`` to ``fast-try3``: synthesis at high effort; 10 ps more hold on the inputs on clk; hold pads on the ``tmr_tx_mask`` branches
     - 3cc24cc (settings in the run record)
     - GDS
     - +15.2, +5.2, +9.8
     - 0
     - +0.8, +8.9, +8.3
     - 70, 39 and 56 tracks, all with free tracks
     - 0 router violations
     - 88,139 to 88,214 cells
     - fast_layout.rst
   * - ``fast-try4``: and 15 ps of setup margin in repair; the layout of record, rebuilt by ``make fast-flow``
     - 241e870
     - GDS
     - +18.6
     - 0
     - +8.1
     - 64 on 63 edges, all with free tracks
     - 0 router violations
     - 88,733 cells, 12.4% SLVT (flow)
     - fast_layout.rst
   * - ``fast-record``: whole sign-off of ``fast-try4`` with ``--record``
     - 241e870
     - SIGNOFF PASS, 29 passed
     - +18.6
     - 0
     - +8.1
     - as ``fast-try4``
     - 0 judged
     - drop 1.42% and 1.81%, 293.6 mW (estimates)
     - fast_layout.rst
   * - refusal runs of the own checks on the working build of release 1.2: the floorplan, scan shift and hand-off refusals and the floorplan check's summaries, each on its real input and on wrong ones; then ``make -j8 check-lef-bad handoff-sdc-bad`` in a fresh clone with an empty build folder
     - 7c54ebd
     - hand-off and refusal runs
     - as above
     - as above
     - as above
     - as above
     - not run
     - frozen, ECO and compact DEF and netlist those of release 1.2
     - check_fixes.rst
   * - the 1.50 GHz grade's own checks and their refusal runs on ``fast-try4``, rebuilt by ``make fast-flow``, and its hand-off read back against ``fast-record``
     - ce5e357
     - own checks and hand-off
     - +18.6
     - 0
     - +8.1
     - as ``fast-try4``
     - not run
     - every check passed and every refusal failed as named
     - fast_checks.rst
   * - ``release-1.3``: ``make -j3 signoff-fast signoff signoff-compact SIGNOFF_FLAGS=--release`` from a fresh clone, empty build folder; the grade's sign-off and hand-off refusals, and release 1.1.1's sign-off, run again by hand after an out-of-memory kill
     - 523ec4f
     - grade SIGNOFF PASS, 30 passed, with the release bars, record and goals; release 1.2 SIGNOFF PASS, 30 passed; release 1.1.1 SIGNOFF PASS, 31 passed
     - +18.6
     - 0
     - +8.1
     - as ``fast-try4``
     - 0 judged
     - every database those of the records, byte for byte
     - release_1_3.rst
   * - CI in a fresh clone with an empty HOME (``bash .ci/run``), beside the release run
     - 523ec4f
     - routed, early and layout sign-off checks, the compact's and the grade's placement and early runs
     - +14.5
     - 0
     - +6.85
     - as above
     - 0 router markers
     - 2,123 s
     - release_1_3.rst
   * - ``rev11-bench`` and ``rev12-bench``: the twelve sign-off bench runs of revision 1.2's testbench on revision 1.1's RTL (``ID`` set to the new value) and on revision 1.2's, at 4 and 3 lanes
     - 23dc38d
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - revision 1.1: workload over the bound (26,036 and 29,248 cycles), three runs fail on the reset edge; revision 1.2: all pass, worst slot 21,293 cycles (23,395 at 3 lanes)
     - revision_1_2.rst
   * - ``std-first``, ``compact-rev12``, ``fast-rev12``: revision 1.2 laid out in the three delivered layouts
     - cecd195
     - GDS
     - +21.9, +12.3, +20.1 (sign-off)
     - 0
     - +9.1, +7.7, +9.3 (sign-off)
     - 48, 109 and 64 tracks, every edge with free tracks
     - 0 router markers
     - 89,927, 91,896 and 89,782 cells
     - std_layout.rst
   * - ``std_full``, ``compact_full``, ``fast_full``: whole sign-off runs with ``--record``, and the own checks of each layout
     - cecd195
     - SIGNOFF PASS, 29 passed each
     - as above
     - 0
     - as above
     - as above
     - 0 judged
     - die 76,168, 66,642 and 76,168 um2
     - release_1_4.rst
   * - CI in a fresh clone with an empty HOME (``bash .ci/run``), then ``make std-flow compact-flow fast-flow`` there
     - b7f3090
     - routed, early and layout sign-off checks; three layouts to GDS
     - +14.5 (release 1.0.1's flow)
     - 0
     - +6.85
     - as above
     - 0 router markers
     - 2,236 s; every final DEF byte for byte
     - release_1_4.rst
   * - workload slots with claims ahead of the jobs: the workload run at 4, 3 and 8 lanes, on revision 1.1 at 4 lanes, and the claim-order search
     - 7b36ad3, eb9012e
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst slot 21,724 cycles (23,817 at 3 lanes, 18,112 at 8); revision 1.1 still over the bound on slots 4 and 5 (29,248); no order found more than 12 cycles slower than one claim on both ports
     - report_latency.rst
   * - ``std_full``, ``compact_full``, ``fast_full`` again, with the new workload: whole sign-off runs with ``--record``
     - 7b36ad3
     - SIGNOFF PASS, 29 passed each
     - +21.9, +12.3, +20.1 (sign-off)
     - 0
     - +9.1, +7.7, +9.3 (sign-off)
     - as before
     - 0 judged
     - report latency 21,724 cycles in each
     - report_latency.rst
   * - CI in a fresh clone with an empty HOME (``bash .ci/run``)
     - eb9012e
     - routed, early and layout sign-off checks
     - +14.5 (release 1.0.1's flow)
     - 0
     - +6.95
     - as before
     - 0 router markers
     - 2,070 s
     - report_latency.rst
