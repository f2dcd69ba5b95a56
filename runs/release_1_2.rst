Release 1.2
===========

Release 1.2 is commit c64dd51. It adds the compact derivative ``zamora_slm_compact`` (Zamora-SLM plan, Compact derivative; runs, Compact layout).
We cloned it into an empty folder, with no build folder, and ran ``make signoff-compact SIGNOFF_FLAGS=--release`` (run ``release-1.2``, 5,592 s).
Sign-off ran with the release bars, and its record check compared every figure with the compact's rows of runs/signoff.csv, written by run ``compact-record``.

Layout
------

The compact's stages took 5 s (floorplan), 53 s (place), 82 s (tree), 58 s (route), 23 s (finish) and 65 s (extraction), after 18 s of synthesis of the patched copy.
The databases are those of ``compact-record``, byte for byte:

.. code-block:: text

   a9fbbcddb67ea035d9d7248d08dbb0c4  build/eco/synth/zamora_slm.v
   285dad4276d9e03cf2f2b6165d1e4308  build/compact/flow/final.def
   f09d977fd0c932fa6d1002a289b05cff  build/compact/flow/final.v

Own checks
----------

All ran in the same ``make signoff-compact``, before the sign-off command, and each refusal run refused its broken copy.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``compact-floorplan``
     - placed and final DEF: die 315.630 x 211.140 um (66,642.1 um2), core 313.470 x 208.980 um, aspect 1.5000, starting utilization 72.10%; keep-out empty and blocked; every port on its edge, ``clk`` on the midline; 35 macros inside the core on their channels; 16 chains of 1,188 to 1,189 flops; no wire along the die margin outside the pins' windows; nothing above M7
   * - ``compact-floorplan-bad``
     - an outline grown by 20 rows and a mirrored macro refused on die area, aspect and the macro
   * - ``compact-scan``, ``compact-scan-bad``
     - 16 chains, 19,017 flops shifted; chains 3 and 4 crossed refused on those chains alone
   * - ``compact-clock-report``, ``-bad``
     - skew 42.2 ps at SS and 34.8 ps at FF, insertion 301.7 ps on ``clk`` and 277.1 ps on ``clk_div2`` at SS; a slow SRAM clock net refused on skew (217.1 ps)
   * - ``compact-cell-shares``, ``-bad``
     - hold buffers 0.88% of cell area, SLVT 12.21% of cells; a copy full of hold buffers refused
   * - ``compact-equivalence``, ``-bad``
     - the routed netlist equal to revision 1.1's patched RTL; an altered netlist refused
   * - ``eco-latency``, ``latency-bad``, ``eco-xcheck``, ``xcheck-bad``, ``race``, ``race-bad``, ``bench-four-state``, ``bench-random``
     - revision 1.1's RTL checks, as in release 1.1.1; each fault refused
   * - ``handoff-compact``
     - views in build/handoff_compact; every port group and endpoint figure of the read-back within 1.0 ps of the sign-off SDC and of runs/signoff_timing_compact.csv, no endpoint untimed; LEF check passed
   * - ``compact-handoff-sdc-bad``, ``compact-check-lef-bad``
     - the late, sourcing and release 1.0 shift SDCs refused; a LEF with a moved outline and pin refused

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 573 s
   PASS  ir           2 of 2 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 2186 s
   PASS  clocks       16 of 16 items passed, 2294 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 169 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=51694 bench_report_latency_cycles=21241 synth_cells=79259 die_area_um2=66642 core_area_um2=65509 cell_area_um2=14217 wire_length_um=7.8349e+05 power_mw=273.31 period_ns=0.709 setup_slack_ns=0.016405 hold_slack_ns=0.007022 timed_endpoints=81930 exceptions=7 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS zamora_slm_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lines left out are the other 23 checks, each PASS.
The goals held: die area 66,642 um2 against at most 66,800 um2 and 76,200 um2, and report latency 21,241 cycles against 24,000.

CI
--

CI (``.ci/run``) passed in a fresh clone of commit a4843e1 (release 1.2 with the review rows updated) with an empty HOME, in 1,542 s beside this run's own checks.
Its new part, ``ci-compact``, placed the compact, passed its floorplan check and gave SIGNOFF PARTIAL (5 passed) in the early run on the placed DEF.

Release 1.1.1 in the same build
-------------------------------

Once the compact's sign-off command had started, ``make signoff SIGNOFF_FLAGS=--release`` ran in the same build (4,844 s, its sign-off command beside the compact's).
It rebuilt release 1.0.1's database and release 1.1's ECO with the same MD5s as release 1.1.1, passed every own check of the ECO and its hand-off, and gave ``SIGNOFF PASS zamora_slm_eco: 31 passed; not applicable: antenna, rebuilt, levels``, with ``frozen``, the goals and the record judged.

.. code-block:: text

   119677645d72b352fd05c9fbfd43aa43  build/flow/final.def
   acca82cd962ed19761046d2d6499ea3c  build/flow/final.v
   bbdf6d5c827ce69f3eccfa77fa43762c  build/eco/flow/final.def
   996e59c361c87a274da401bdfbd90ee8  build/eco/flow/final.v

``make signoff-1.0.1`` was not run in this build; release 1.0.1's database is the frozen one above, byte for byte.
