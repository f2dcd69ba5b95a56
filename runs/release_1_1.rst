Release 1.1
===========

Release 1.1 is commit 13fe166: revision 1.1 of the RTL (``CONFIG.tx_loopback``, ``ID`` 0x5A53_4C02) as a functional ECO on the routed database of release 1.0.1 (runs, Revision 1.1 ECO).
We cloned it into an empty folder, with no build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` (run ``release-1.1``).
It rebuilt synthesis and every stage of the frozen flow, applied the patch to a copy of the sources, resynthesized that copy, ran the ECO on the routed database, extracted it, ran every own check of the ECO and the hand-off from the ECO's database, wrote the picture, and then ran the sign-off command with the release bars on signoff/zamora_slm_eco.toml.

What failed on the way
----------------------

- A first release run on commit 357d5b3 was stopped in its clock-tree stage: in the working build, the refusal target of the hand-off read-back had compared with release 1.0.1's sign-off figures, so one column of its output showed the frozen database's hold (6.95 ps) beside the ECO's (6.85 ps). Commit e006e95 makes release 1.1's figures the default and passes release 1.0.1's only to ``make signoff-1.0.1``.
- The run on commit e006e95 stopped in the hand-off after 36 min: ``handoff: the routed database changed during the hand-off``, with ``final.spef`` and ``final.gds`` of the ECO refused. The hand-off's sub-make for the views had judged the ECO's database out of date and run the ECO and its extraction again after the sums were taken. The DEF, netlist and database came out byte for byte the same, but the SPEF and GDS carry their dates. Commit 13fe166 writes the views and the clock reports by their commands inside the hand-off recipe, with no sub-make that has the database among its prerequisites, after ``make handoff`` has brought the ECO's database up to date. Why that sub-make judged the database old was not found; the same target in the working build did not.
- ``make handoff-1.0.1``, which shares the recipe, passed in the working build on commit 13fe166's recipe after the release run: the frozen database's views, read-back against runs/signoff_timing.csv (every figure within 1.0 ps, no endpoint untimed), clock reports, and LEF check.

Sign-off
--------

The whole ``make signoff`` took 5,130 s (1 h 26 min); the sign-off command's step about 3,100 s of it.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 514 s
   PASS  clocks       16 of 16 items passed, 1686 s
   PASS  ir           2 of 2 items passed, 1708 s
   PASS  gatesim      24 of 24 items passed, 1713 s
   PASS  rtl          7 of 7 items passed, 1718 s
   PASS  routing      6 of 6 items passed, 2295 s
   PASS  mutants      2 of 2 items passed, 2934 s
   PASS  drc          3 of 3 items passed, 2995 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 99 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=51694 bench_report_latency_cycles=21241 synth_cells=79259 die_area_um2=76168 core_area_um2=74957 cell_area_um2=14137 wire_length_um=7.3185e+05 power_mw=273.56 period_ns=0.709 setup_slack_ns=0.014499 hold_slack_ns=0.006853 timed_endpoints=81930 exceptions=7 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS zamora_slm_eco: 31 passed; not applicable: antenna, rebuilt, levels

The lines left out above are the other 20 checks, each PASS.
The release bars applied, ``frozen`` was judged against release 1.0.1's final DEF, the goals held (cells added 10 of at most 15, removed 0 of 2, resized 2 of 4, moved 0 of 4, nets rerouted 33 of 64), the record check compared every figure with runs/signoff.csv, and nothing was open: signoff/pending is empty.
From its report: setup +14.5 ps at SS and hold +6.85 ps at FF in the functional mode, +352.2 ps and +6.85 ps in shift mode; port-register skew 9.5 ps; static drop 1.69% (10.7 mV) on the worse rail; power 273.6 mW at SS (an estimate).

Own checks
----------

All ran in the same ``make signoff`` on the ECO's results, before the sign-off command.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the ECO's netlist with the patched RTL (``eco-equivalence``)
     - ``Verdict: EQUIVALENT (exit 0)``, with ``scan_en`` and ``test_mode`` at 0, 35 macros compared at their pins
   * - scan shift (``eco-scan``)
     - ``SCAN PASS: 16 chains, 19017 flops``
   * - floorplan and scan (``eco-floorplan``)
     - every item passes; 16 chains of 1,188 to 1,189 flops, all 19,017 flops stitched; placed 66.7%
   * - four-state reset check on the patched RTL (``eco-xcheck``)
     - passed
   * - latency bounds (``eco-latency``)
     - RE bank to lane input at most 4 cycles (51,840 REs in ``workload``, 77,760 in ``same_peer``); state read to write-back at most 7 cycles (324 and 486 write-backs)
   * - start and write order (``race``, ``race-bad``)
     - 60 race slots in order in ``start_write``, starts from 4 edges before to 4 after the write's edge; ``loopback_resets`` passes; the late-sample fault refused (4 of 60 slots against the order)
   * - cell shares (``eco-cell-shares``)
     - hold buffers 0.85% of cell area; SLVT 15.51% of cells; 90,630 standard cells without fill, tap and decap
   * - clock report, SS (in ``handoff``)
     - skew 33.4 ps over ``clk`` flops and SRAM clock pins; insertion 331.1 ps on ``clk`` and 316.4 ps on ``clk_div2``
   * - clock report, FF (in ``handoff``)
     - skew 25.3 ps; insertion 216.1 and 202.8 ps
   * - hand-off SDCs read back (in ``handoff``)
     - every port group within 0.01 ps of the sign-off SDC; no endpoint untimed in either mode at either corner; worst setup and hold equal those of the ECO's sign-off run ``eco_full`` to 0.00 ps (runs/handoff_sdc.rst)
   * - refusals (``handoff-sdc-bad``, ``check-lef-bad``)
     - the late, the sourcing and the release 1.0 shift SDCs refused (14,521 endpoints untimed at each corner); the moved outline and pin refused
   * - hand-off LEF
     - the fixed outline 337.446 x 225.720 um, 410 signal pins each on its edge and layer, VDD and VSS on M9

The bad-input targets of the clock report, cell shares, scan shift, four-state check, latency bounds and equivalence ran on the frozen database in release 1.0.1's run and in CI; ``make signoff`` does not repeat them on the ECO.

Repeatability
-------------

From the build of this run:

.. list-table::
   :header-rows: 1

   * - Database
     - Final DEF (MD5)
     - Final netlist (MD5)
   * - release 1.0.1, frozen flow
     - ``119677645d72b352fd05c9fbfd43aa43``
     - ``acca82cd962ed19761046d2d6499ea3c``
   * - release 1.1, ECO
     - ``bbdf6d5c827ce69f3eccfa77fa43762c``
     - ``996e59c361c87a274da401bdfbd90ee8``

The frozen flow rebuilt release 1.0.1's database byte for byte, and the ECO gave the same DEF and netlist as in the working build and in the stopped run on e006e95.

Record of figures and CI
------------------------

runs/signoff.csv holds the ECO's figures under ``zamora_slm_eco``, written by a whole run with ``--record`` on the same layout (run ``eco_full``, SIGNOFF PASS, 29 passed), and the release bars compared every figure with it.
CI (``.ci/run``, which runs ``make ci``) passed in 1,520 s (25 min 20 s) in a fresh clone of commit 13fe166 with an empty HOME, beside the release run; on e006e95, which differs only in the hand-off recipe that CI does not run, it passed in 1,580 s.

Not run or not judged
---------------------

- The DRC deck ran on a sample of the die's windows, as the command draws them.
- The SRAMs are black boxes in DRC and LVS, and their timing and power are the fakeram views' figures (estimates).
- Capture-mode timing is no sign-off mode, no ATPG was run, and the drop is static only.
- Sign-off's bench takes twelve runs; ``loopback_resets`` and ``start_write`` run only in ``make race``, on the RTL, and ``tx_loopback`` with report stalls in no make target. The ECO's fault ``loopback_no_reset`` passes sign-off's bench and is caught by ``make race``.
- None of the 50 mutants that sign-off drew lies in the revision's logic; its faults are the three planted ones.
- The race bench starts its flops at zero (two-state), since random starts fire the RTL's assertions before reset; the four-state run of the main bench fails at power-up on release 1.0's RTL as well, so only two-state runs of it are used.
