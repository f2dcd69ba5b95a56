Release 1.4
===========

Release 1.4 is revision 1.2 in the three delivered layouts: the standard grade ``zamora_slm_std``, the compact ``zamora_slm_compact`` and the 1.50 GHz grade ``zamora_slm_fast`` (runs, Revision 1.2, and Standard grade layout).
Every run below used the sources of commit cecd195, with 8 threads a layout stage.

Sign-off
--------

One whole sign-off run of each layout, with ``--record`` so that runs/signoff.csv holds its figures, in the working build (``build/signoff/NAME_full``):

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Time
   * - ``std_full``
     - ``signoff run signoff/zamora_slm_std.toml --record -j 6``
     - ``SIGNOFF PASS zamora_slm_std: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - about 3,300 s beside ``compact_full``
   * - ``compact_full``
     - ``signoff run signoff/zamora_slm_compact.toml --record -j 6``
     - ``SIGNOFF PASS zamora_slm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - about 3,100 s
   * - ``fast_full``
     - ``signoff run signoff/zamora_slm_fast.toml --record -j 7``
     - ``SIGNOFF PASS zamora_slm_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - about 4,200 s, beside the compact's and the grade's own checks and CI

``record`` is not applicable in these runs, since runs/signoff.csv held no rows for the new layouts when they started (the rows of the compact's and the grade's revision 1.1 layouts were taken out first).
No run had the release bars (``--release``), and no release run was made in a fresh clone.

Figures::

  std_full:     bench_report_latency_cycles=21293 synth_cells=79192 die_area_um2=76168 cell_area_um2=14111 wire_length_um=7.2821e+05 power_mw=271.04 setup_slack_ns=0.021893 hold_slack_ns=0.009098
  compact_full: bench_report_latency_cycles=21293 synth_cells=79192 die_area_um2=66642 cell_area_um2=14246 wire_length_um=8.4282e+05 power_mw=272.25 setup_slack_ns=0.012343 hold_slack_ns=0.007677
  fast_full:    bench_report_latency_cycles=21293 synth_cells=77943 die_area_um2=76168 cell_area_um2=14143 wire_length_um=7.2634e+05 power_mw=291.1 setup_slack_ns=0.020078 hold_slack_ns=0.009315

Sign-off's ``rtl`` check left 21 (standard grade), 19 (compact) and 15 (grade) of 60,854 compare points on 20,000 random cycles, all in lane accumulators; the own equivalence check proves each final netlist.
The mutants check caught 28 of 30 and 17 of 20 mutants in each run. The five survivors are the five of the testbench's list of known weaknesses (a lane clock gate's test enable and reset term, the clear after the sweep, an extra channel-state read, a link acknowledge after a register reset), none in revision 1.2's logic.

Timing figures for the hand-off read-backs
------------------------------------------

The hand-offs read their SDCs back against sign-off's worst setup and hold slacks and untimed endpoint counts in runs/signoff_timing_std.csv, signoff_timing_compact.csv and signoff_timing_fast.csv.
They were written from timing-only runs of sign-off (``--only timing``, runs ``std_timing``, ``compact_timing`` and ``fast_timing``), each 8 of 8 checks passed in about 2,050 s, so that the hand-offs could be built while the whole runs went on.
The figures that ``scripts/signoff_timing.py`` takes from ``std_full`` and ``compact_full`` equal them line for line, and so do those of ``fast_full``.

Own checks
----------

``make std-checks`` passed every check and every refusal refused its broken copy (floorplan, pins against release 1.0.1's hand-off abstract, scan shift of 19,042 flops on 16 chains, clock report, cell shares, equivalence, the hand-off and its SDC read-back, the LEF check, and the checks on the patched RTL).
The compact's and the grade's own checks and hand-offs, with their refusals, passed in one make beside the whole runs.
Their log shows each check passed and each refusal refused for the named reason (compact: floorplan, scan, clock report, cell shares, equivalence, hand-off SDC and LEF; grade: the same and its pins).

Rebuild and CI
--------------

In a fresh clone of commit b7f3090 (the same sources) with an empty build folder, ``bash .ci/run`` with an empty HOME passed in 2,236 s (``ci: passed``).
In the same clone, ``make std-flow compact-flow fast-flow`` rebuilt the final DEFs: rebuilt every final DEF byte for byte (standard grade 7f1664f421e9233b85b26db294c8cd4e, compact 42e8d33c7316a40c59a80b8798cd02f2, grade 68b51fac86aec7bb12968fbb1b49ef7b, the grade's synthesized netlist 72053adf98c72211e282fd300c06bd05).
