Release 1.1.1
=============

Release 1.1.1 is commit b33dc39: release 1.1's layout and revision 1.1's logic, with sign-off's bench covering the revision in full, the RTL's assertions started only once the reset has acted, four-state runs of the main bench, the cause of the extra rebuilds fixed in the Makefile, and no tool named in the Makefile.
We cloned it into an empty folder, with no build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` (run ``release-1.1.1``, 5,640 s).
It gave **SIGNOFF PASS**, 31 passed, on signoff/zamora_slm_eco.toml, and the layout is release 1.1's byte for byte.

Sign-off's bench
----------------

The sign-off command takes at most twelve runs, and release 1.1 left ``loopback_resets``, ``start_write`` and ``tx_loopback`` with report stalls out of them.
A run of the testbench now takes several cases in turn (``+case=A,B``).
Each later case starts as a new run would, after both resets as at power-up, with the drivers idle and the testbench's counters and generators from their start.
Two runs changed:

.. list-table::
   :header-rows: 1

   * - Release 1.1
     - Release 1.1.1
     - Cycles
   * - ``+case=backpressure +re_gap=30 +sci_gap=30 +rpt_stall=40 +seed=3``
     - ``+case=backpressure,tx_loopback +re_gap=30 +sci_gap=30 +rpt_stall=40 +seed=3``
     - 9,106 to 53,740
   * - ``+case=tx_loopback``
     - ``+case=tx_loopback,loopback_resets,start_write``
     - 37,062 to 92,934

So each reset alone with the field set, a write and a read taken together on the first edge allowed after each reset, writes of the field during a slot and at its start, and ``tx_loopback`` under stream gaps, report stalls and held register responses are all in sign-off's bench.
``start_write`` is compared on every bit but bit 7 of its 60 racing summary beats.
That bit follows the order of the slot's start edge and the write's edge inside the core, which the sign-off testbench may not reach, so ``make race`` still decides it.
The workload run is unchanged, so ``bench_cycles`` (51,694) and ``bench_report_latency_cycles`` (21,241) kept their recorded values.
All twelve runs took 4.8 s of simulation (``rtl_simulation_s``), against 3.7 s before.

The ECO's fault ``loopback_no_reset`` is now caught by the bench (``fails = "bench"``):

.. code-block:: text

   loopback_no_reset | caught by bench:run/case=tx_loopback,loopback_resets,start_write,cases=cases:
     BENCH FAIL read of 04 with a write on its edge returned 0001331b, expected 0000331b under mask ffffffff
     (case loopback_resets, op 182, cycle 70150, last mark 5)

Coverage went from 1,545 of 1,549 lines to 1,573 of 1,577 (the new lines are the assertions' start flags), branches stayed at 597 of 602, and the mutants are the same 50 with the same verdicts (28 of 30 and 17 of 20 caught).

Assertions before reset
-----------------------

From a random power-up state, 7 to 9 assertions fired in the first ``clk`` edges of a run (``zslm_scheduler`` lines 1113 to 1128, ``zslm_re_read`` line 165, ``zslm_lane`` line 482).
The core reset is synchronous, through a two-flop synchronizer and a two-flop delay, so ``rst`` reads whatever those four flops held until the port's reset reaches it, and it can also read high on a single edge and then low again.
Every assertion was already qualified by ``rst``, which cannot tell that case from normal running.

Each module with assertions (``zslm_scheduler``, ``zslm_state_update``, ``zslm_re_read``, ``zslm_lane``) now holds a start flag that rises once ``rst`` has been high on two edges in a row, and every assertion is disabled until then.
Two edges are needed because ``$past`` reaches one edge further back than the sampled values.
The flags are written only in the action of an always-passing assertion, and set to 0 in an ``initial`` block, since the simulator's random start also fills a declaration's variable.
Synthesis leaves assertions and their actions out, so the synthesized netlist of the patched RTL kept MD5 a9fbbcddb67ea035d9d7248d08dbb0c4, the ECO's netlist 996e59c361c87a274da401bdfbd90ee8, and equivalence with the patched RTL passed.
A checker would have been the usual place for such a flag, but Yosys's read_slang, which sign-off uses, does not build checker instances, and Verilator did not take ``$past`` in a checker's argument.

.. list-table::
   :header-rows: 1

   * - Runs from three random starts and from all ones
     - Release 1.1
     - Release 1.1.1
   * - ``make race`` (2 cases)
     - fails from ``random:1`` (scheduler lines 1114 and 1115); ran from zeros only
     - 8 of 8 pass
   * - ``make bench-random`` (12 runs)
     - 36 of 48 fail, on scheduler lines 1113 and 1126 and ``zslm_re_read`` line 165
     - 48 of 48 pass

A copy with the assertion on ``est_phase_q`` and ``sinr_phase_q`` weakened to ``!est_phase_q`` still fired at 2.1 us from a random start, so the flags do not switch the checks off.

Four-state runs
---------------

Every four-state run of the main bench failed at cycle 19 with ``BENCH FAIL unknown value on a register control output``, on release 1.0's and release 1.1's bench alike.
The cause was in the testbench.
While both resets are held, the divider's clock gate has an unknown enable, and ``axil_clk`` passes through unknown.
The testbench counted each rise to unknown as a register clock edge, so it believed the register domain had seen 4 edges of reset before the first real one, and judged the register outputs one edge before the register reset had acted.
No unreset register reached a control output, so there is no design finding.
The testbench of the patched copy now counts only a clean rise from 0 to 1 (tb/README, section Checks).
``make bench-four-state`` runs the twelve runs in four states on the patched RTL, and passed 12 of 12; on release 1.1's testbench it fails 12 of 12.
tb/ keeps release 1.0's testbench, whose four-state runs still fail this way, since rtl/ and tb/ stay as released.

The rebuild
-----------

The cause of the ECO run and the extractions that sub-makes repeated in the release runs of 1.0.1 and 1.1 was ``.SECONDARY:`` with no prerequisites, which made every file intermediate (runs/make_rebuild.rst).
Commit 73cce35 replaces it by ``.NOTINTERMEDIATE:`` and lets ``make -n`` take the content sums, and commit b33dc39 also sums the list of the ECO's patches.
In this run the frozen SPEF and the ECO's SPEF were extracted once each, and the hand-off's closing check found the database unchanged.
On the full build of this run:

.. code-block:: text

   make -n signoff: 0 stage lines
   make -n handoff: 0 stage lines
   make -n eco: 0 stage lines
   after touching every committed file, make -n signoff: 0 stage lines
   after touching every committed file, make -n handoff: 0 stage lines
   after touching every committed file, make -n eco: 0 stage lines
   with one byte added to flow/extract.tcl: echo "extract: started"
   with one byte added to flow/extract.tcl: echo "eco extract: started"
   byte removed again, make -n signoff: 0 stage lines

The other lines of ``make -n signoff`` are the phony checks' commands, the hand-off recipe and the sign-off command.

Tool names
----------

The Makefile's equivalence check of the ECO calls a generic macro in tools/checks.mk and writes to ``build/eco/checks/equivalence`` (commits 52a5882 and 4f49ad8).
No file outside tools/ names the four tools.

Sign-off
--------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 470 s
   PASS  frozen       7 of 7 items passed, 530 s
   PASS  gatesim      24 of 24 items passed, 2220 s
   PASS  mutants      2 of 2 items passed, 3136 s
   PASS  drc          3 of 3 items passed, 3528 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 107 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=51694 bench_report_latency_cycles=21241 synth_cells=79259 die_area_um2=76168 core_area_um2=74957 cell_area_um2=14137 wire_length_um=7.3185e+05 power_mw=273.56 period_ns=0.709 setup_slack_ns=0.014499 hold_slack_ns=0.006853 timed_endpoints=81930 exceptions=7 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS zamora_slm_eco: 31 passed; not applicable: antenna, rebuilt, levels

The lines left out are the other 23 checks, each PASS.
The release bars applied, ``frozen`` was judged against release 1.0.1's final DEF, the goals held (cells added 10, removed 0, resized 2, moved 0, nets rerouted 33), and the record check compared every figure with runs/signoff.csv.
No recorded figure moved, so runs/signoff.csv was not renewed.
From its report: setup +14.5 ps at SS and hold +6.85 ps at FF, static drop 1.13% on VDD and 1.69% on VSS, power 273.6 mW at SS (an estimate), all as in release 1.1.

Own checks
----------

All ran in the same ``make signoff``, before the sign-off command.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco-equivalence``
     - ``Verdict: EQUIVALENT (exit 0)``, 35 macros compared at their pins
   * - ``eco-scan``
     - ``SCAN PASS: 16 chains, 19017 flops``
   * - ``eco-floorplan``
     - every floorplan and scan target met
   * - ``eco-xcheck``
     - passed
   * - ``eco-latency``
     - at most 4 cycles from RE bank to lane input, at most 7 from state read to write-back
   * - ``race``, ``race-bad``
     - 8 of 8 runs pass from three random starts and all ones; the late-sample fault refused (4 of 60 slots against the order)
   * - ``bench-four-state``, ``bench-random``
     - 12 of 12 and 48 of 48 runs pass
   * - ``eco-cell-shares``
     - hold buffers 0.85% of cell area, SLVT 15.51% of cells
   * - ``handoff``
     - views of both corners, clock skew 33.4 ps and insertion 331.1 and 316.4 ps at SS, hand-off SDCs within 1.0 ps of the sign-off SDC and of sign-off's figures with no endpoint untimed, LEF check, database unchanged
   * - ``handoff-sdc-bad``, ``check-lef-bad``
     - the late, the sourcing and the release 1.0 shift SDCs refused; the moved outline and pin refused

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - Database
     - Final DEF (MD5)
     - Final netlist (MD5)
   * - release 1.0.1, frozen flow
     - ``119677645d72b352fd05c9fbfd43aa43``
     - ``acca82cd962ed19761046d2d6499ea3c``
   * - release 1.1.1, ECO
     - ``bbdf6d5c827ce69f3eccfa77fa43762c``
     - ``996e59c361c87a274da401bdfbd90ee8``

Both equal release 1.1's.
The synthesized netlists of the frozen RTL and of the patched RTL kept MD5 e59200c89e51113d1adfdeac22856141 and a9fbbcddb67ea035d9d7248d08dbb0c4.

Release 1.0.1 on the same commit
--------------------------------

In the build of this run, ``make signoff-1.0.1`` (4,830 s) passed every own check of the frozen database, with each bad-input target refused as it should be, and the hand-off from the frozen database, and gave ``SIGNOFF PASS zamora_slm: 30 passed`` with release 1.0's own bench of twelve runs (setup +14.5 ps, hold +6.95 ps, 79,075 synthesized cells), as release 1.0.1 did.

CI
--

CI (``.ci/run``) passed in a fresh clone of commit b33dc39 with an empty HOME: 2,003 s beside the release run's sign-off step, and 1,392 s alone.
``make ci`` now also runs ``bench-four-state`` and ``bench-random``.

Not run or not judged
---------------------

- DRC samples the die's windows; the SRAMs are black boxes in DRC and LVS, and their timing and power are the fakeram views' (estimates). There is no capture-mode timing, no ATPG, and only static drop.
- None of the 50 mutants that sign-off drew lies in the revision's logic; the three planted faults stand in for it.
- The exact-cycle order of a write and a slot start is checked only by ``make race`` on the RTL.
- The bad-input targets of the clock report, cell shares, scan shift, four-state reset check, latency bounds and equivalence ran on the frozen database in ``make signoff-1.0.1`` and in CI, not on the ECO.
- The ECO's database does not follow the content of flow/config.tcl, which its script reads; a change there redoes the frozen stages but not the ECO.
- The failures of the new checks on bad input (release 1.1's sources) were run once in the working build, not in this run.
