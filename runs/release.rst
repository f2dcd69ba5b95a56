Release 1.0
===========

Release 1.0 is commit 07ce9cd.
We cloned it into an empty folder, with no build folder, and ran ``make signoff SIGNOFF_FLAGS="--release --record"`` (run ``release-1.0``, 1,958 s up to the sign-off command).
It rebuilt synthesis and every layout stage, the views and the picture, and ran every own check and the hand-off.
The sign-off command then refused the two flags together:

.. code-block:: text

   signoff run signoff/zamora_slm.toml -j 8 --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the command's step of the recipe ran again alone on the same build, as ``signoff run signoff/zamora_slm.toml -j 8 --release`` (3,304 s), and the record was written by a later whole run of its own (below).
The Makefile's note on release runs was corrected after the release (commit d948493); nothing that it builds changed.

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 105 s
   PASS  slack        36 of 36 items passed, 724 s
   PASS  lvs          7 of 7 items passed, 784 s
   PASS  ir           2 of 2 items passed, 2070 s
   PASS  clocks       16 of 16 items passed, 2195 s
   PASS  routing      6 of 6 items passed, 2344 s
   PASS  mutants      2 of 2 items passed, 3041 s
   PASS  drc          3 of 3 items passed, 3192 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 92 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=51694 bench_report_latency_cycles=21241 synth_cells=79075 die_area_um2=76168 core_area_um2=74957 cell_area_um2=14136 wire_length_um=7.3175e+05 power_mw=273.56 period_ns=0.709 setup_slack_ns=0.014499 hold_slack_ns=0.006953 timed_endpoints=81920 exceptions=8 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS zamora_slm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lines left out above are the other 19 checks, each PASS.
Not applicable: frozen (no ECO), antenna (the kit has no antenna rules), rebuilt (no committed view is compared) and levels (one flat level).
The release bars applied, and nothing was open: signoff/pending is empty.

From its report.json:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func
     - +14.5 ps at SS, +143.6 at TT, +183.8 at FF
   * - hold, func
     - +21.5 ps at SS, +7.0 at FF (``tmr_tx_mask[6]`` to its register)
   * - setup, shift
     - +352.2 ps at SS
   * - port skew at port registers
     - 9.5 ps at FF (at most 35.5)
   * - static IR drop, feed every 40 um per rail
     - VDD 1.1251% (7.09 mV), VSS 1.6932% (10.7 mV)
   * - goals
     - ``bench_report_latency_cycles`` 21241 (at most 24000), ``die_area_um2`` 76168 (at most 76200)
   * - DRC
     - 0 judged; 305,143 markers in 15 rules that stock blocks break too; the deck ran on 157 of the die's 782 windows
   * - LVS
     - 0 shorts, 0 of 98,523 nets open; the SRAMs are black boxes taken as their LEF pins
   * - mutants, coverage
     - 28 of 30 caught (control 17 of 20); lines 99.7%, branches 99.2%
   * - power
     - 273.6 mW at SS on the workload (estimate), of which the 35 SRAMs take 239.4 mW (see below)

Every figure on an SRAM path, and the power and drop figures, are estimates from the fakeram views, which have typical timing only and a generic power table.

This record first gave the 239.4 mW as the SRAMs' stated figure, which is wrong.
The stated figures add up to 102.0 mW (16 macros of 256x128 at 4 mW, 19 of 256x64 or 256x32 at 2 mW), and sign-off adds each macro's to that instance's own power.
The rest, 137.4 mW, is what the fakeram Liberty gives the 35 instances on the workload: 3.93 mW each whatever its size, of which 3.80 mW is internal power on the clock pin and 0.13 mW leakage.
The per-instance power report of the run (``power/instances.tsv``) gives these, and 34.1 mW for the standard cells.

Own checks
----------

All ran in the same ``make signoff``, and each bad-input target refused its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan (``check-floorplan``)
     - fixed core of 828 rows by 6,209 sites, die 337.446 x 225.720 um, starting utilization 63.0%; keep-out empty and blocked; every port on its edge; 16 chains of 1,188 to 1,189 flops; no signal wire above M7
   * - clock report, SS
     - skew 31.4 ps over ``clk`` flops and SRAM clock pins; insertion 325.0 ps on ``clk`` and 309.6 ps on ``clk_div2``; hold flop to SRAM +86.7, SRAM to flop +151.3, half-rate crossing +38.1 and +43.4 ps
   * - clock report, FF
     - skew 23.7 ps; insertion 209.6 and 196.1 ps; hold flop to SRAM +11.5, SRAM to flop +162.8, half-rate crossing +13.2 and +10.7 ps
   * - cell shares
     - hold buffers 0.85% of cell area; SLVT 15.52% of cells (12.2% of cell area)
   * - scan shift
     - 16 chains, 19,016 flops, a marker and 255 bits out of each after exactly its length in shifts
   * - four-state reset check
     - no unknown control output after reset
   * - latency bounds
     - RE bank to lane input at most 4 cycles (51,840 REs in ``workload``, 77,760 in ``same_peer``); state read to write-back at most 7 cycles (324 and 486 write-backs)
   * - equivalence of the final netlist with the RTL
     - proved, 35 macros compared at their pins
   * - hand-off SDCs read back
     - every port group within 0.00 ps of the sign-off SDC at both corners and modes
   * - hand-off LEF
     - the fixed outline, 410 signal pins each on its edge and layer, VDD and VSS on M9

Hand-off folder
---------------

``build/handoff`` held, all from the one routed database whose sums were taken first and checked last:

.. code-block:: text

   database.md5
   zamora_slm.gds                 133,748,386 bytes
   zamora_slm.lef                      70,735
   zamora_slm.spef                112,948,782
   zamora_slm.v                    11,792,459
   zamora_slm_slow.lib              1,092,054
   zamora_slm_fast.lib              1,053,232
   zamora_slm_func_slow.sdc             4,659
   zamora_slm_func_fast.sdc             4,654
   zamora_slm_shift_slow.sdc            4,612
   zamora_slm_shift_fast.sdc            4,616
   zamora_slm_clock_slow.txt            1,391
   zamora_slm_clock_fast.txt            1,367

Repeatability
-------------

The final DEF (MD5 119677645d72b352fd05c9fbfd43aa43) and netlist (acca82cd962ed19761046d2d6499ea3c) equal those of the CI run in a fresh clone of commit a6aa35d (runs/closure_pass.rst) and of the working build on this machine, byte for byte.
The GDS differs in its bytes, since the stream carries the time it was written.

Record of figures
-----------------

A whole run with ``--record`` and no other flag followed on the same build (run ``record-1.0``, ``signoff run signoff/zamora_slm.toml -j 8 --record --out build/signoff/record``, 3,280 s).
It renewed runs/signoff.csv, which until then held run ``release2``'s figures (commit 960f444):

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zamora_slm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal those of run ``release-1.0``. Against the old record the setup slack had moved from +19.0 to +14.5 ps and the hold slack from +7.8 to +7.0 ps (the layout of the fixed outline and the new grid), both within the record check's 2% of the period, which ``release-1.0`` passed.

Not run or not judged
---------------------

- The DRC deck ran on 157 of the die's 782 windows, as the command samples them.
  Two more draws on the same build, ``signoff run signoff/zamora_slm.toml -j 4 --only drc --seed 2`` and ``--seed 3`` (runs ``drc-seed2`` and ``drc-seed3``, 3,315 and 3,328 s side by side), each passed on 157 windows with 0 judged violations (307,385 and 305,889 stock markers in the same 15 rules).
  The windows that no draw reached were not checked, and how far the three draws overlap was not counted.
- The SRAMs are black boxes in DRC and LVS, and their timing and power are the fakeram views' typical figures.
- In shift mode an OpenSTA session shows false hold misses at ``scan_out`` (runs, hand-off SDC read-back); sign-off times through the divider's clock gate and passes.
- CI was not run from this clone; the landing of the release commit runs it.
