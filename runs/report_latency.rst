Report latency and the claim order
==================================

The workload case of revision 1.2 gains three slots whose jobs wait behind claims that make no job (commits 8ee558d and 7b36ad3, in ``eco/rev_1_2.patch``), and the Zamora-SLM plan, section Latency, derives the worst case with the order of the claims.
The logic, the scripts and the three layouts are release 1.4's (commit cecd195); only the testbench's cases and the documents changed.

Testbench runs
--------------

Every figure here is the testbench's count from a slot's last RE beat to its summary beat, run ``+case=workload`` on the patched copy of commit 7b36ad3 with the simulator and options of ``make bench-four-state`` (tools/checks.mk).
The 3-lane and 8-lane figures come from copies with ``N_LANES`` set to 3 and 8 in ``rtl/zamora_slm.sv``.
The revision 1.1 column is the same run on revision 1.1's RTL with only ``BLOCK_ID`` set to 0x5A53_4C03, at 4 lanes.

.. list-table::
   :header-rows: 1

   * - Workload slot
     - 4 lanes
     - 3 lanes
     - 8 lanes
     - Revision 1.1, 4 lanes
   * - 1, 54 jobs
     - 21,241
     - 23,350
     - 17,635
     - 21,241
   * - 2, 54 jobs, back to back
     - 21,206
     - 23,352
     - 17,635
     - 21,206
   * - 3, 53 jobs behind 11 claims on the last pair
     - 21,293
     - 23,395
     - 17,702
     - 21,293
   * - 4, no job, 3,456 drops
     - 14,433
     - 14,433
     - 14,433
     - 26,036
   * - 5, 27 jobs, 1,701 drops
     - 17,600
     - 18,640
     - 16,036
     - 29,248
   * - 6, 54 jobs from two peers behind 62 claims of links not in the table
     - 21,710
     - 23,807
     - 18,102
     - 21,710
   * - 7, 53 jobs from two peers behind 62 claims on the last pair of port 1001 (62 drops)
     - 21,694
     - 23,783
     - 18,093
     - 21,694
   * - 8, 54 jobs of one peer in five claims behind 59 claims of links not in the table, in the longest order found
     - 21,724
     - 23,817
     - 18,112
     - 21,724

Every run prints ``BENCH PASS`` on revision 1.2, with ``FIGURE report_latency_cycles`` 21724 (4 lanes), 23817 (3) and 18112 (8).
On revision 1.1 the run fails as before on slots 4 and 5::

  BENCH FAIL report bound exceeded: workload slot 4 (tag 5, slot number 13) 26036 cycles, workload slot 5 (tag 6, slot number 14) 29248 cycles (case workload, op 564, cycle 213168, last mark 8)

With ``N_LANES`` set to 2, which the plan's floor of 3 excludes, the run fails as it should, on every slot with 53 or 54 jobs (slot 8: 28,478 cycles)::

  BENCH FAIL report bound exceeded: workload slot 1 (tag 2, slot number 10) 28004 cycles, workload slot 2 (tag 3, slot number 11) 27997 cycles, workload slot 3 (tag 4, slot number 12) 28051 cycles, workload slot 6 (tag 7, slot number 15) 28477 cycles, workload slot 7 (tag 0, slot number 16) 28461 cycles, workload slot 8 (tag 1, slot number 17) 28478 cycles (case workload, op 564, cycle 234140, last mark 8)

Slots 6 and 7 are the two slots of the finding (R1.2-3 in the design review): 62 claims that make no job ahead of the jobs.
Slot 8 is the longest order that the search below found.
Layouts tried on the way, in scratch copies of the case and not kept in the run, at 4, 3 and 8 lanes:

.. list-table::
   :header-rows: 1

   * - Layout (one slot of 64 claims, SCI list ahead of the RE data)
     - 4 lanes
     - 3 lanes
     - 8 lanes
   * - 63 unknown links, then one claim on both ports over subchannels 0 to 26 (54 jobs)
     - 21,716
     - 23,807
     - 18,101
   * - one unknown link and 62 claims on the last pair of port 1001, then one claim on both ports (53 jobs, 63 drops)
     - 21,709
     - 23,792
     - 18,094
   * - 61 unknown links, then one peer on port 1001 at 26, port 1001 at 0 to 25, port 1000 at 0 to 26
     - 21,722
     - 23,817
     - 18,117
   * - the same with three peers, the ports swapped
     - 21,722
     - 23,815
     -

The third layout is 5 cycles slower than slot 8 at 8 lanes; the plan allows 3 to 8 lanes and gives figures for the delivered 4 and the floor of 3, where slot 8 is the slowest.

Claim-order search
------------------

``python3 scripts/claim_order.py`` (commit of this record; 100 starts of 5000 steps for seeds 11 and 12, at 3 and 4 lanes, about 14 minutes on one core) prints::

  3 lanes
    model 9789 cycles: one claim on both ports, 63 unknown links ahead
    model 9789 cycles: port 1000 then port 1001, 62 unknown links ahead (workload slot 6)
    model 9799 cycles: 1001 at 26, 1001 at 0 to 25, 1000 at 0 to 26, 61 unknown links ahead
    model 9799 cycles: 1001 at 26, 1001 at 0 to 25, 1000 at 0 and 1, 1000 at 26, 1000 at 2 to 25, 59 unknown links ahead (workload slot 8)
    seed 11: longest found 9799 cycles, +10 against one claim on both ports: 61 unknown links ahead, then 1001 26-26, 1001 0-25, 1000 0-26
    seed 12: longest found 9799 cycles, +10 against one claim on both ports: 61 unknown links ahead, then 1000 26-26, 1000 0-25, 1001 0-26
  4 lanes
    model 7719 cycles: one claim on both ports, 63 unknown links ahead
    model 7717 cycles: port 1000 then port 1001, 62 unknown links ahead (workload slot 6)
    model 7729 cycles: 1001 at 26, 1001 at 0 to 25, 1000 at 0 to 26, 61 unknown links ahead
    model 7731 cycles: 1001 at 26, 1001 at 0 to 25, 1000 at 0 and 1, 1000 at 26, 1000 at 2 to 25, 59 unknown links ahead (workload slot 8)
    seed 11: longest found 7730 cycles, +11 against one claim on both ports: 59 unknown links ahead, then 1001 17-25, 1001 0-16, 1000 3-26, 1000 0-2, 1001 26-26
    seed 12: longest found 7731 cycles, +12 against one claim on both ports: 59 unknown links ahead, then 1001 26-26, 1001 2-25, 1001 0-1, 1000 25-26, 1000 0-24

The model's figures differ from the testbench's by 14,018 cycles at 3 lanes and 13,993 at 4 on both slot 6 and slot 8. On the scratch layouts above they differ by 14,018 and 13,997 (one claim on both ports) and 14,018 and 13,993 (the three-claim layout). At 8 lanes (``python3 scripts/claim_order.py --starts 1 --steps 1 --seeds 1 8``, model 4,151, 4,157, 4,142 and 4,166 cycles) they differ by 13,951 on slot 6, 13,955 on slot 8, 13,959 and 13,951, so the model is within 8 cycles there.
No layout found is longer than slot 8 at either lane count.
Slot 8 was taken from an earlier search with the same model (30 starts of 3000 steps), which found it at 4 lanes; the testbench then gave 21,724 cycles against 21,722 for the three-claim layout, as the model had said.

Sign-off
--------

One whole sign-off run of each layout on commit 7b36ad3, with ``--record``, in the working build (``build/signoff/NAME_full``), whose layouts are release 1.4's (final DEF sums as in the README):

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Time
   * - ``std_full``
     - ``signoff run signoff/zamora_slm_std.toml --record -j 6``
     - ``SIGNOFF PASS zamora_slm_std: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - about 4,100 s beside ``compact_full``
   * - ``compact_full``
     - ``signoff run signoff/zamora_slm_compact.toml --record -j 6``
     - ``SIGNOFF PASS zamora_slm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - about 3,800 s
   * - ``fast_full``
     - ``signoff run signoff/zamora_slm_fast.toml --record -j 8``
     - ``SIGNOFF PASS zamora_slm_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - about 3,200 s, alone

A first ``fast_full`` run (``-j 7``), started beside CI in a fresh clone, was stopped by the kernel's out-of-memory handler about 21 minutes in, after its ``lvs`` check, with no verdict; the run above was made alone.
``record`` is not applicable in these runs: ``--record`` writes their figures to runs/signoff.csv in place of release 1.4's.

Figures::

  std_full:     bench_cycles=1.8992e+05 bench_report_latency_cycles=21724 synth_cells=79192 die_area_um2=76168 cell_area_um2=14111 wire_length_um=7.2821e+05 power_mw=271.81 setup_slack_ns=0.021893 hold_slack_ns=0.009098
  compact_full: bench_cycles=1.8992e+05 bench_report_latency_cycles=21724 synth_cells=79192 die_area_um2=66642 cell_area_um2=14246 wire_length_um=8.4282e+05 power_mw=273.06 setup_slack_ns=0.012343 hold_slack_ns=0.007677
  fast_full:    bench_cycles=1.8992e+05 bench_report_latency_cycles=21724 synth_cells=77943 die_area_um2=76168 cell_area_um2=14143 wire_length_um=7.2634e+05 power_mw=291.92 setup_slack_ns=0.020078 hold_slack_ns=0.009315

Against release 1.4's runs, only the workload's figures moved: ``bench_cycles`` (114,872 to 189,918), the report latency (21,293 to 21,724) and power, whose activity is the workload run's (standard grade 271.0 to 271.8 mW, compact 272.3 to 273.1 mW, 1.50 GHz grade 291.1 to 291.9 mW), with the VSS drop of the standard grade at 1.69% against 1.68%.
Slack, cell counts, areas and wire length are as before, and the timing items of each run equal runs/signoff_timing_std.csv, runs/signoff_timing_compact.csv and runs/signoff_timing_fast.csv line for line (``scripts/signoff_timing.py`` on each report; only the run name in the header differs).
Coverage is 99.75% of lines and 99.01% of branches, and the mutant checks catch 28 of 30 and 17 of 20, with the five survivors of release 1.4's runs, in each run. The bench's twelve runs take 6.2 to 6.9 s together (``rtl_simulation_s``).

The patched copy's checks passed on commit 7b36ad3: ``make eco-latency latency-bad eco-xcheck xcheck-bad race race-bad bench-four-state bench-random`` (the workload's RE bank to lane input at most 4 cycles over 167,520 REs, state read to write-back at most 7 over 1,311 write-backs; each refusal refused its fault).
CI (``bash .ci/run`` with an empty HOME and an empty build folder) passed in 2,070 s in a fresh clone of commit eb9012e.
The layouts were not rebuilt this time: their sources have not changed since commit cecd195, and the three final DEFs rebuilt byte for byte in a fresh clone at commit b7f3090.

Not checked
-----------

- The search is not a proof: a longer order may exist. The orders it found differ by at most 12 cycles at 4 lanes and 10 at 3, against 2,276 and 183 cycles left of the bound.
- The model takes one peer for all jobs and leaves out the drop updates; slots 3 and 7 and the second scratch layout measure drops ahead of the jobs.
- A link operation that waits at the slot's start delays the slot; such a slot cannot start at its last RE beat, and the bound does not cover it.
