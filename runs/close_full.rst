Whole sign-off on the fresh build: run close_full
==================================================

`signoff run signoff/zamora_slm.toml -j 8 --out build/signoff/close_full` on the working tree at commit 068b277, whose build was made from empty on this machine today (flow as in commit a72365a), feed every 40 um per rail. Excerpt of its output:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  electrical   13 of 13 items passed, 228 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  corners      11 of 11 items passed, 244 s
   PASS  crossings    4 of 4 items passed, 246 s
   PASS  bench        14 of 14 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  macros       15 of 15 items passed, 405 s
   PASS  rtl          7 of 7 items passed, 634 s
   PASS  exceptions   3 of 3 items passed, 821 s
   PASS  constrained  19 of 19 items passed, 821 s
   PASS  clocks       16 of 16 items passed, 822 s
   PASS  sdc          20 of 20 items passed, 822 s
   PASS  power        3 of 3 items passed, 860 s
   PASS  gatesim      22 of 22 items passed, 862 s
   PASS  routing      6 of 6 items passed, 913 s
   PASS  ir           2 of 2 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1397 s
   PASS  mutants      2 of 2 items passed, 1437 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 45 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=51694 bench_report_latency_cycles=21241 synth_cells=79075 die_area_um2=76168 core_area_um2=74957 cell_area_um2=14136 wire_length_um=7.3175e+05 power_mw=273.56 period_ns=0.709 setup_slack_ns=0.014499 hold_slack_ns=0.006953 timed_endpoints=81920 exceptions=8 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS zamora_slm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

runs/signoff.csv was not renewed with --record from this run; it still holds run release2's figures.

From its report.json: goals ``bench_report_latency_cycles`` 21241 (at most 24000) and ``die_area_um2`` 76168 (at most 76200); IR drop VDD 1.1251% (7.09 mV), VSS 1.6932% (10.7 mV) with 54 VDD and 40 VSS feed points; setup +14.5 ps (func, SS), hold +21.5 ps (func, SS). These equal run ``grid_full``'s.
