Release 1.0.1
=============

Release 1.0.1 is commit f063d8a.
It changes no RTL and no layout against release 1.0: the shift-mode constraints, the hand-off SPEF and its read-back, and the power statement of the release record and the integration notes.
We cloned it into an empty folder, with no build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` (run ``release-1.0.1``).
It rebuilt synthesis and every layout stage, the extraction, the views and the picture, ran every own check and the hand-off, and then the sign-off command with the release bars.

A first attempt on commit 4cd8ae2 stopped in the hand-off: with only ``final.odb`` marked old, the hand-off's sub-makes extracted the SPEF a second time, whose date line differs, and the hand-off's closing sum check refused it (``handoff: the routed database changed during the hand-off``).
Commit f063d8a marks ``final.spef`` old as well, and nothing that the flow builds changed.

Sign-off
--------

The whole ``make signoff`` took 1 h 44 min; the sign-off command's step 3,336 s of it.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 108 s
   PASS  slack        36 of 36 items passed, 728 s
   PASS  lvs          7 of 7 items passed, 896 s
   PASS  ir           2 of 2 items passed, 1885 s
   PASS  clocks       16 of 16 items passed, 2085 s
   PASS  routing      6 of 6 items passed, 2467 s
   PASS  mutants      2 of 2 items passed, 3160 s
   PASS  drc          3 of 3 items passed, 3336 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 84 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=51694 bench_report_latency_cycles=21241 synth_cells=79075 die_area_um2=76168 core_area_um2=74957 cell_area_um2=14136 wire_length_um=7.3175e+05 power_mw=273.56 period_ns=0.709 setup_slack_ns=0.014499 hold_slack_ns=0.006953 timed_endpoints=81926 exceptions=7 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS zamora_slm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lines left out above are the other 19 checks, each PASS.
The release bars applied, the record check compared every figure with runs/signoff.csv, and nothing was open: signoff/pending is empty.
From its report.json: setup +14.5 ps at SS and hold +7.0 ps at FF in the functional mode, +352.2 ps and +7.0 ps in shift mode; clock skew at the port registers 9.5 ps; static drop 1.69% (10.7 mV) on the worse rail.

Own checks
----------

All ran in the same ``make signoff``, and each bad-input target refused its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan (``check-floorplan``)
     - every item passes; 16 chains of 1,188 to 1,189 flops, all 19,016 flops stitched
   * - clock report, SS
     - skew 33.4 ps over ``clk`` flops and SRAM clock pins; insertion 331.1 ps on ``clk`` and 316.1 ps on ``clk_div2``; hold flop to SRAM +84.2, SRAM to flop +153.8, half-rate crossing +37.9 and +43.6 ps
   * - clock report, FF
     - skew 25.3 ps; insertion 216.1 and 202.8 ps; hold flop to SRAM +8.9, SRAM to flop +163.4, half-rate crossing +12.7 and +10.0 ps
   * - cell shares
     - hold buffers 0.85% of cell area; SLVT 15.52% of cells
   * - scan shift
     - ``SCAN PASS: 16 chains, 19016 flops``
   * - four-state reset check
     - passed
   * - latency bounds
     - RE bank to lane input at most 4 cycles (51,840 REs in ``workload``, 77,760 in ``same_peer``); state read to write-back at most 7 cycles (324 and 486 write-backs)
   * - equivalence of the final netlist with the RTL
     - proved (exit 0), 35 macros compared at their pins
   * - hand-off SDCs read back
     - every port group within 0.01 ps of the sign-off SDC; no endpoint untimed in either mode at either corner; worst setup and hold equal sign-off's to 0.00 ps (runs/handoff_sdc.rst)
   * - the release 1.0 shift SDCs (``handoff-sdc-bad``)
     - refused: 14,521 endpoints untimed at each corner
   * - hand-off LEF
     - the fixed outline, 410 signal pins each on its edge and layer, VDD and VSS on M9

The clock report's figures are 6 to 7 ps above release 1.0's (insertion 325.0 ps then), because it now reads the SPEF extracted as sign-off extracts instead of the router's.

Repeatability
-------------

The final DEF (MD5 119677645d72b352fd05c9fbfd43aa43) and netlist (acca82cd962ed19761046d2d6499ea3c) equal release 1.0's byte for byte, so the layout did not move.
The shift constraints are no input of the flow, which times its single functional SDC with ``scan_en`` and ``test_mode`` freed.

Record of figures and CI
------------------------

A whole run with ``--record`` on the same layout (run ``record-1.0.1``, in the working build of commit 9b5bedd's flow, SIGNOFF PASS, 29 passed) renewed runs/signoff.csv in commit 4cd8ae2.
Two figures had moved: ``timed_endpoints`` from 81,920 to 81,926 (the gating checks of the test ports in shift mode) and ``exceptions`` from 8 to 7 (one case analysis on the scan flops' pins in place of two on the ports).

CI (``.ci/run``, which runs ``make ci``) passed in 1,514 s (25 min 14 s) in a fresh clone of commit 4cd8ae2 with an empty HOME, alone on the machine; commit f063d8a changes only the hand-off recipe, which CI does not run.
With the revision 1.1 checks added (commit 573f44a) it passed in 1,501 s, beside the release run.

Power
-----

Sign-off's power is 273.6 mW at SS on the workload (an estimate). Its per-instance report gives 34.1 mW for the standard cells and 239.4 mW for the 35 SRAMs: 102.0 mW of stated power (16 macros of 256x128 at 4 mW, 19 of 256x64 or 256x32 at 2 mW), which sign-off adds to each instance, and 137.4 mW from the fakeram Liberty, 3.93 mW an instance whatever its size, nearly all internal power on the clock pin.

Not run or not judged
---------------------

- The DRC deck ran on a sample of the die's windows, as the command draws them.
- The SRAMs are black boxes in DRC and LVS, and their timing and power are the fakeram views' figures.
- Capture-mode timing is no sign-off mode, no ATPG was run, and the drop is static only.
