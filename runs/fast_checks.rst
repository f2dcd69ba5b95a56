1.50 GHz grade's own checks
===========================

The grade ``zamora_slm_fast`` now has the own checks of the compact, each with a refusal run on a broken copy, and two of its own: the pins against release 1.1.1's hand-off abstract, and a floorplan refusal built for release 1.1.1's fixed outline (Makefile, section 1.50 GHz grade checks).
We ran them on the layout of record, ``fast-try4`` (runs, 1.50 GHz layout), rebuilt by ``make fast-flow`` in one working build.
The checks of the layout ran there on commit e134bed with these checks added, and the pins, the hand-off and their refusals on commit ce5e357:

.. code-block:: text

   d0e52f21dbc20e82cda000b428e54ee7  build/fast/synth/zamora_slm.v
   e9cfddcbcff81e7a3487dc2f29763ccc  build/fast/flow/final.def
   2a140c453bc7e7a2353687a73017b3ef  build/fast/flow/final.v

The same build held release 1.1.1's databases, rebuilt by ``make flow eco eco-synth`` with their released MD5s (final DEFs 119677645d72b352fd05c9fbfd43aa43 and bbdf6d5c827ce69f3eccfa77fa43762c), and its hand-off from ``make handoff``, whose abstract is the pin reference.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Result on the grade
   * - ``fast-floorplan``
     - placed and final DEF: die 337.446 x 225.720 um, core 335.286 x 223.560 um, starting utilization 62.98%, placed 66.6%; keep-out empty and blocked; every port on its edge, ``clk`` on the midline; 35 macros inside the core on their channels; 16 chains, all 19,017 flops stitched; nothing above M7
   * - ``fast-pins``
     - 410 signal pins with release 1.1.1's direction, layers and shapes, and its outline
   * - ``fast-scan``
     - ``SCAN PASS: 16 chains, 19017 flops``
   * - ``fast-clock-report``
     - skew 41.5 ps at SS and 34.1 ps at FF, insertion 322.0 ps on ``clk`` and 302.3 ps on ``clk_div2`` at SS; worst hold flop to SRAM 8.1 ps at FF
   * - ``fast-cell-shares``
     - hold buffers 0.89% of cell area, SLVT 12.25% of cells
   * - ``fast-equivalence``
     - ``EQUIVALENT (exit 0)`` against revision 1.1's patched RTL, hinted by ``build/fast/synth/stages``, in 42 s
   * - ``eco-latency``
     - at most 4 cycles from RE bank to lane input and 7 from state read to write-back, in the workload and same-peer cases
   * - ``handoff-fast``
     - views in ``build/handoff_fast``; every port group and endpoint figure of the read-back within 1.0 ps of the grade's SDCs and of ``runs/signoff_timing_fast.csv`` (setup +18.63 ps at SS, hold +8.07 ps at FF), no endpoint untimed; LEF check passed

``ci-fast`` passed the floorplan check on the placed DEF, and the early run gave SIGNOFF PARTIAL with placement, constrained and sdc passed (lock not applicable outside a checkout beside the shared folder), in 459 s.
``fast-picture`` wrote ``runs/zamora_slm_fast.png``, which stays out of the repository until the grade's layout of record is final.

Before the record run's figures were committed, ``make handoff-fast`` stopped at once with ``handoff-fast: no runs/signoff_timing_fast.csv to read the hand-off SDCs back against``.
We also wrote the figures from a run of our own, ``signoff run signoff/zamora_slm_fast.toml --only slack,constrained`` (SIGNOFF PARTIAL, slack and constrained passed), and they equal the committed file line for line.

Refusal runs
------------

Each refusal target passes only when its check fails as expected.
We ran each once as committed, and once with its break undone in a copy of the Makefile and its includes, where the check then passed and the target failed.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken copy
     - What the check printed
     - With the break undone
   * - ``fast-floorplan-bad``
     - final DEF with the die 54 nm wider and ``g_bank[10]`` lifted by one row
     - ``FAIL: die is 337.500 x 225.720 um, not 337.446 x 225.720`` and ``FAIL: u_re_read.g_bank[10].u_ram.u_macro reaches past the core to 224.886 um``, and nothing else
     - ``the check passed a broken DEF``; with the bank left in place, ``the check did not fail on exactly the die and u_re_read.g_bank[10].u_ram.u_macro (1 failures)``
   * - ``fast-pins-bad``
     - the grade's abstract with ``tmr_slot`` 48 nm east
     - ``FAIL: pin tmr_slot: shapes {M5 272.688 225.636 272.712 225.72}, not the reference's {M5 272.64 225.636 272.664 225.72}``, alone
     - ``the check passed a LEF with tmr_slot moved``
   * - ``fast-scan-bad``
     - final netlist with chains 3 and 4 crossed
     - chains 3 and 4 broken in the trace, ``SCAN FAIL: 2 faults``
     - ``the shift passed the broken netlist``
   * - ``fast-clock-report-bad``
     - SPEF with ``macro_clock_0`` at 100 times its resistance
     - ``FAIL: skew across clk flops and SRAMs 179.8 ps, target <= 60``
     - ``the report passed a late SRAM clock``
   * - ``fast-cell-shares-bad``
     - DEF with every synthesized cell named as a hold buffer
     - ``FAIL: hold buffers 44.02% of cell area, target < 7%``
     - ``the check passed a layout full of hold buffers``
   * - ``fast-equivalence-bad``
     - final netlist with ``m_rpt_tvalid`` tied high at its port buffer
     - ``NOT-EQUIVALENT (exit 1)``, the first difference at ``m_rpt_tvalid``
     - ``no difference proven on the altered netlist`` (the copy proved equivalent)
   * - ``latency-bad``
     - the two fault patches of revision 1.1's RTL
     - ``LATENCY FAIL 74340 of 77760 lane inputs`` and ``162 of 162 write-backs over their bounds``
     - not undone (an older target)
   * - ``fast-handoff-sdc-bad``
     - the grade's hand-off SDC with its clock reference 50 ps late, the same with a source line, and the grade's shift SDC with the release 1.0 port constants
     - ``FAIL: func slow RE stream in: setup slack -2.16 ps against 47.84 ps under the sign-off SDC``, ``FAIL: zamora_slm_func_slow.sdc:2 sources a file or calls the helper``, ``FAIL: shift slow: 14521 endpoints are untimed under the hand-off SDC``
     - with the reference left in place, ``the check passed the late SDC``
   * - ``fast-check-lef-bad``
     - the grade's hand-off abstract one site wider, with ``clk`` 20 um inside the west edge
     - ``FAIL: outline 337.500 x 225.720 um, not the fixed 337.446 x 225.720 um`` and ``FAIL: pin clk: ...``, with 167 east pins that the wider outline leaves off their edge
     - ``the check passed a LEF with a moved outline and pin``

What was not run
----------------

- No whole sign-off of the grade (``make signoff-fast``), and no CI run.
- The compact's checks now come from the shared recipes and template. We compared the commands of ``make -n`` for every compact check target before and after (the same but for the resolved equivalence folder in one message and the picture's error message) and did not run them.
- The shared LEF refusal still fails 169 lines on its copy, the outline, ``clk`` and every east pin, so it does not hold its failures to an exact list as the floorplan and pin refusals do.
- ``eco-xcheck``, ``xcheck-bad``, ``race``, ``race-bad``, ``bench-four-state`` and ``bench-random`` are in the grade's list as in the compact's, but run on revision 1.1's RTL alone and were not run here.
- The grade's floorplan check and clock report do not yet hold the new items of review rows RF-1 to RF-3 (wire from each ``rd_out`` pin, hold into the SRAMs of at least 15 ps, mean clock arrival against release 1.1.1's). The clock report's worst hold into an SRAM at FF is 8.1 ps, under the 15 ps that RF-2 asks for.
