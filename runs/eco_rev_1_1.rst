Revision 1.1 ECO
================

Revision 1.1 adds ``CONFIG.tx_loopback`` (Zamora-SLM plan, section Revision 1.1: RF loopback) as a functional ECO on the routed database of release 1.0.1.
The frozen flow rebuilt that database byte for byte, and ``flow/eco.tcl`` edited it in the layout tool.
Everything below was run in the working build with the ECO's files as committed in 85ec2de, on the frozen database of commit 4cd8ae2; release 1.0.1's commit f063d8a changes only the hand-off recipe, so it builds the same database.

.. list-table::
   :header-rows: 1

   * - Database
     - Final DEF (MD5)
     - Final netlist (MD5)
   * - release 1.0.1, frozen flow
     - ``119677645d72b352fd05c9fbfd43aa43``
     - ``acca82cd962ed19761046d2d6499ea3c``
   * - ECO
     - ``bbdf6d5c827ce69f3eccfa77fa43762c``
     - ``996e59c361c87a274da401bdfbd90ee8``

Two ECO runs from the same database, in two build folders, gave the same ECO DEF and netlist.

How the cells were found
------------------------

We synthesized the patched copy with the frozen synthesis script (``make eco-synth``, 19 s).
A gate-by-gate comparison with the frozen netlist is of no use: 14,852 of the 19,265 register cones differ, because the mapping of the whole block moves with one changed input.
The equivalence checker, with registers paired by name between the two syntheses, gave the change by function instead:

.. code-block:: text

   diagnosis: points that differ (4): s_axil_rdata[0], s_axil_rdata[1],
              u_regs.s_axil_rdata[0]$_DFFE_PP_:data, u_regs.s_axil_rdata[1]$_DFFE_PP_:data
   registers without partner: candidate u_regs.config_tx_loopback$_DFFE_PP_

So the next state of the read-back flops of ``ID`` bits 0 and 1 changes, and one register is new, whose fan-out (the ``CONFIG`` read-back of bit 16 and the skip decision) carries the rest.
The script finds each cell in the routed database from a register named in the RTL by following pins, and checks its function before it edits it.
Every find agreed with the plan's change table.

Changes
-------

From ``make eco-report`` (the frozen and ECO DEFs compared by name, master, place and wiring) and sign-off's ``frozen`` check on the same layout (run ``eco_frozen``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (plan)
     - ECO
   * - cells added
     - at most 15
     - 10
   * - cells removed
     - at most 2
     - 0
   * - cells resized
     - at most 4
     - 2
   * - cells moved
     - at most 4
     - 0
   * - nets rerouted
     - at most 64
     - 33

- Added: ``u_regs.config_tx_loopback$_DFFE_PP_`` (SDFHx1_R at 313.092, 144.450), the byte-2 write enable and hold (``tx_loopback_strobe`` NOR2x1, ``tx_loopback_hold`` AO21x1, ``tx_loopback_load`` INVx1, ``tx_loopback_write`` AO32x1), ``tx_loopback_invert`` INVx1, ``tx_loopback_buffer`` BUFx4f towards the scheduler, ``config_read_16_gate`` AO31x2 (``CONFIG`` bit 16), ``id_read_1_gate`` OR2x2 (``ID`` bit 1) and ``slot_skip_gate`` AND2x2 (the gated skip, beside ``_136541_``). All are RVT.
- Resized under their names and places: ``_127342_`` AO221x1 to AO22x1 (``ID`` bit 0 drops to 0) and ``remap16239`` AOI21x1 to NAND2x1, both SLVT as before.
- Nets: 10 new, 21 existing nets that gained or lost pins (``clknet_leaf_2_net9336`` among them, which takes the new flop), ``_065940_`` of the remade cell, and one neighbour that the router moved (``_052234_``).
- Fill: 148 fill cells were taken out, 75 of them decap, and 151 put back around the new cells.
- Scan: the new flop joins chain 14 between ``u_regs.config_k_ps[2]`` and ``config_k_ps[1]``. Chains 0 to 7 and 14 hold 1,189 flops, the other seven 1,188, 19,017 in all.

The router ended with 0 violations (one M2 short in its first pass was cleared in the second).
It lists 78 items inside cells that it does not count; a check-only run on the frozen database lists the same 78.

Timing
------

Setup at SS and hold at FF, in ps, from ``make eco-report``: one timing session a netlist and corner, the SPEF extracted from each final DEF, the functional SDC with the tree taken as built.
No timing repair was needed, and none was run.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - worst of the block
     - 14.5
     - 14.5
     - 7.3
     - 7.3
   * - mask mux to ``start_est``
     - 106.6
     - 97.2
     - 109.8
     - 116.1
   * - mask mux to the ``slot_skip`` readers (``tag_count``)
     - 128.6
     - 87.5
     - 105.7
     - 122.6
   * - into ``summary_q[7]``
     - 191.2
     - 191.1
     - 69.9
     - 74.0
   * - summary bits 31:24
     - 257.2
     - 210.4
     - 93.0
     - 116.4
   * - new flop to the scheduler
     - 
     - 120.9
     - 
     - 103.4
   * - new flop to ``start_est``
     - 
     - 134.9
     - 
     - 89.0
   * - into ``s_axil_rdata[16]``, ``[1]``, ``[0]``
     - 283.0, 291.6, 297.2
     - 266.3, 247.9, 277.3
     - 35.3, 49.3, 53.2
     - 35.3, 49.3, 53.2
   * - into the new flop's D
     - 
     - 389.1
     - 
     - 52.4
   * - scan hops around the new flop
     - 
     - 
     - 21.3 (one hop)
     - 24.0 and 27.9

The plan expected +60 to +100 ps on the new flop's longest paths and +75 to +85 on the mux to ``start_est``; both came out better.

Own checks on the ECO
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the ECO netlist with the patched RTL (``make eco-equivalence``)
     - ``Verdict: EQUIVALENT (exit 0)``, with ``scan_en`` and ``test_mode`` at 0, 35 macros compared at their pins
   * - scan shift through every chain (``make eco-scan``)
     - ``SCAN PASS: 16 chains, 19017 flops``
   * - floorplan and scan (``make eco-floorplan``)
     - every item passes, 16 chains of 1,188 to 1,189 flops
   * - four-state reset check on the patched RTL (``make eco-xcheck``)
     - passed, with the revision's reads of ``CONFIG`` and a marked slot
   * - latency bounds (``make eco-latency``)
     - RE bank to lane input at most 4 cycles, state read to write-back at most 7, under workload and same_peer
   * - start and write order (``make race``, ``make race-bad``)
     - 60 race slots in order, starts seen from 4 edges before to 4 after the write's edge; the late-sample fault refused (4 of 60 slots against the order)
   * - clock report (``make eco-clock-report``)
     - skew 33.4 ps at SS and 25.3 at FF, insertion 331.1 and 316.4 ps at SS; hold flop to SRAM 8.9 ps at FF
   * - cell shares (``make eco-cell-shares``)
     - hold buffers 0.85% of cell area, SLVT 15.51% of cells

The clock report's figures equal the frozen database's on the same SPEF extraction, apart from the divided clock's 103rd sink.

What failed on the way
----------------------

- The first ECO run stopped after 8 s on a bracket error in the script.
- In the first working run each new cell went to the centre of its connections. That put the buffer towards the scheduler at x = 306.9 and the skip gate at 295.6, and the paths to the skip readers fell to +52.5 ps. Placed beside their drivers, they came out at +87.5.
- Cell names equal to net names made the SPEF reader warn of missing pins; the cells were renamed and the script now refuses such a clash.
- The testbench first reached inside the design for the start and write order, which the netlist runs of sign-off cannot follow; that check moved to its own wrapper bench (``make race``), and the main bench leaves bit 7 of those beats to it.
- The frozen check first listed the two remade cells under ``except``, which sign-off refused as names that match no change.

Sign-off
--------

The whole sign-off of ``signoff/zamora_slm_eco.toml`` ran on the same build with ``--record`` (run ``eco_full``, 8 jobs, 57 min): **SIGNOFF PASS**, 29 passed; antenna, rebuilt and levels not applicable, and faults not applicable since the configuration had no ``[[fault]]`` yet.
It wrote the ECO's figures to runs/signoff.csv under ``zamora_slm_eco``; the frozen rows stayed as they were.
Its goals items read: cells_added 10 (at most 15), cells_removed 0 (at most 2), cells_resized 2 (at most 4), cells_moved 0 (at most 4), nets_rerouted 33 (at most 64), with die area 76,168 um2 and report latency 21,241 cycles under the locked limits.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 684 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  gatesim      24 of 24 items passed, 1669 s
   PASS  rtl          7 of 7 items passed, 2202 s
   PASS  mutants      2 of 2 items passed, 3071 s
   PASS  drc          3 of 3 items passed, 3107 s
   figures: bench_cycles=51694 bench_report_latency_cycles=21241 synth_cells=79259 die_area_um2=76168 core_area_um2=74957 cell_area_um2=14137 wire_length_um=7.3185e+05 power_mw=273.56 period_ns=0.709 setup_slack_ns=0.014499 hold_slack_ns=0.006853 timed_endpoints=81930 exceptions=7 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS zamora_slm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against the frozen database's run ``record-1.0.1``: worst setup +14.5 ps at SS unchanged; worst hold at FF +6.85 ps against +6.95, on the same ``tmr_tx_mask[6]`` input; 4 more timed endpoints (the new flop's); cell area +1.2 um2; wire length +96 um; power unchanged at 273.56 mW (an estimate).
``synth_cells`` is the resynthesis of the patched RTL (79,259 against 79,075), which ``files.synth`` names; the layout holds the frozen cells and the ECO's ten.

The mutants check drew the same 50 mutants as on the frozen RTL, since the draw follows each expression's text, and none of them falls in the new logic; the same five survive (two in the clock-gate enables, three in control counters and handshakes), none in the revision's logic.
The faults of the ECO's configuration were judged in a run of their own (``eco_faults``, ``--only faults``): 3 of 3 caught.

.. code-block:: text

   loopback_ignored      caught by bench:run/case=tx_loopback: BENCH FAIL report beat 1 mismatch (case tx_loopback, op 97, cycle 2922, last mark 5)
   loopback_no_reset     the command exited with 2 and printed 'case loopback_resets'
   loopback_late_sample  the command exited with 2 and printed 'against the start and write order'

The bench takes twelve runs at most, and release 1.0's eleven cases and ``tx_loopback`` fill them; the cases ``loopback_resets`` and ``start_write`` therefore run only in ``make race``, on the RTL, and not in sign-off's bench or its gate-level runs.
A register reset that leaves ``tx_loopback`` set passes sign-off's bench and is caught only by ``make race`` (``BENCH FAIL read of 04 ... returned 0001331b, expected 0000331b``); the netlist's equivalence with the patched RTL carries that test to the layout.
