Design review
=============

The plan was reviewed against the requirements before design work started, and again later by a second reading.
Each finding below was worked as a concrete case.
The fix is in the specification (Zamora-SLM plan and Zamora-SLM interface), and the last column names the testbench run or flow run that covers it.
Testbench runs are named by their case (``+case=NAME``), as the note Test cases lists them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - One peer on 6 subchannels finishes 6 jobs together. Their peer-state updates issue a cycle apart, and each reads the word before the previous one has written it, so 5 of 6 updates are lost. A rank-2 peer's two port jobs meet on one channel-state word the same way.
     - Results are applied in job order, and an update waits at the pipeline entry until every earlier update to a word it touches has written back (see R2-1). A write-back has priority on a bank.
     - ``same_peer``, checked against the model; assertions in ``zslm_state_update`` on the 7-cycle bound and the hazard rule
   * - DR-2
     - high
     - After power-up the state banks and the peer-ID table hold X, so report data, and through the term count also ``tvalid`` and ``tlast``, are unknown. A core reset in mid-slot leaves half-updated words.
     - The core reset sweeps all 18 state banks and the table (256 cycles) before the core's ports accept. A link insert clears the peer's state words.
     - four-state reset simulation (``make xcheck``); ``core_reset``
   * - DR-3
     - medium
     - ``rst_n`` is low for 20 cycles while the host writes a link entry. The register slave accepts the write while the logic behind it is in reset. A divider reset by the core reset would also stop ``axil_clk`` in mid-handshake.
     - The register slave holds ``awready``, ``wready`` and ``arready`` low while the core is in reset or sweeping, and answers a waiting link write with SLVERR. The divider stops only while both resets are asserted.
     - ``core_reset``, ``axil_reset``
   * - DR-4
     - medium
     - A (port 1000, subchannels 4 to 7), B (port 1001, 6 to 9) and C (port 1000, 7 to 10). A pairwise rule estimates A against B but drops A against C, and C then corrupts A's word.
     - Claims are resolved per subchannel and port over all claimants. One claimant is estimated, two or more are all dropped and counted. At most 54 jobs a slot.
     - ``collisions``
   * - DR-5
     - high
     - Two unicast links share source ID 0x3A with different destination IDs. A table indexed by source ID holds only one, and among 128 random source IDs about 27 peers cannot be entered.
     - The table is hashed on (source ID, destination ID) with an 8-place linear probe. An insert with no free place is refused and flagged.
     - ``links``
   * - DR-6
     - medium
     - The first stage budget of 560 ps left out the 5% OCV, so stages sized to it miss by 45 to 70 ps between distant flops.
     - Budgets of 490 ps between distant flops, 515 ps within one branch of the tree and 380 ps after an SRAM output.
     - placed timing at the slow corner with OCV (runs/)
   * - DR-7
     - medium
     - The worst case fits the 24,000-cycle bound at 3 or more lanes but not at 2, which the requirements accept.
     - A floor of 3 lanes. ``N_LANES`` is set from the synthesized cell count.
     - ``workload`` (``report_latency_cycles``)
   * - DR-8
     - high
     - A job on subchannel 26 starts 4,720 Gold-sequence steps from ``c_init`` for each of 4 DMRS symbols. Stepping one bit a cycle adds about 28,000 cycles a lane, and the slot misses the bound.
     - Each lane's generator jumps ahead with constant GF(2) step matrices (1600 steps, then 120 steps per subchannel) for all four symbols at once, within 32 cycles of set-up.
     - ``high_subch``, checked against the model; ``workload``
   * - R2-1
     - high
     - Update A to a word enters at cycle 0 and writes at cycle 6. Update B to the same word enters at cycle 4, which the rule of 3 cycles with forwarding from stage 4 allowed. B reads the old word and its write erases A's result.
     - Forwarding is removed. An update waits until the previous update to the same word has written back.
     - ``same_peer``; assertion in ``zslm_state_update``
   * - R2-2
     - high
     - Both resets are released together at power-up. The divider was stopped while both were asserted, so the register domain's synchronizer keeps its random power-up value and the register slave is never reset.
     - The register-domain reset is made in the ``clk`` domain and held for 8 ``clk`` cycles after the divider starts.
     - four-state reset simulation (``make xcheck``); ``axil_reset``
   * - R2-3
     - high
     - Nothing closes a slot's SCI list. A's SCI arrives before the last RE and B's 300 cycles after it, on the same port. A is estimated as the only claimant and B is counted in the next slot.
     - Every SCI word carries a slot tag, and an end marker closes the list. Estimation starts on the last RE and the end marker. Words with another tag are discarded as stale.
     - ``errors`` (stale tags), ``collisions``
   * - R2-4
     - high
     - The host gives peer index 5 to another vehicle while a job for the old vehicle runs. The clear happens, then the old job writes its result to index 5.
     - Lookups happen at the slot's start, and a link operation runs only while no slot is being processed. A ``LINK_CMD`` write is answered when its operation has finished.
     - ``reg_during_slot``
   * - R2-5
     - medium
     - The core-clock port budgets had no reference edge. Counted from the ``clk`` pin, 380 ps of insertion delay leaves the report outputs 76 ps short.
     - Budgets count from the mean clock arrival at the block's registers. The integration notes give that latency as a requirement on the neighbours' clock.
     - sign-off timing (``sdc`` and ``clocks`` checks); Integration notes, section Clocks

Every testbench run named above passes on the frozen RTL (commit cea9970), in the sign-off bench, gate-level and mutant checks of the first whole sign-off run (run record First whole sign-off).
The assertions named above are in the RTL and hold in those runs.
The four-state reset check (``make xcheck``) passes, and fails as it should on the planted fault ``tests/faults/report_tvalid_reset.patch``.
The planted faults ``state_spacing_three.patch`` (the rule that R2-1 broke) and ``collision_pairwise.patch`` (the pairwise rule of DR-4) each fail the bench in sign-off's fault check.
DR-6 is closed by the routed layout: slow-corner setup slack is +19.0 ps with OCV and uncertainty in sign-off.
DR-7 is closed at 4 lanes with 21,724 cycles of 24,000 on the workload run of each delivered layout's sign-off (runs, Report latency). Its slots include the worst case that the plan derives (54 jobs behind claims that make no job, in the longest order found), the worst case with drops and slots whose claims all collide (Zamora-SLM plan, Latency). With ``N_LANES`` set to 3 the same run gives 23,817 cycles. The requirements accept 2 lanes, which cannot meet the bound; this conflict stays recorded here.

Revision 1.1
------------

Before the revision's RTL change was written, the requirements, the plan (section Revision 1.1: RF loopback) and the interface (section Transmit loopback) were reviewed once more, by a reader who had no part in them, for faults at mode changes, resets and register writes.
The planned change itself held: every reader of ``slot_skip`` is qualified by ``start_slot``, so the scheduler needs no new flop, and the field reaches every reader through one cone.
The findings are in the specification, the test plan and the ECO plan.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1.1-1
     - ambiguity
     - A ``CONFIG`` write (bit 16 set) and a ``CONFIG`` read presented together are taken on one ``axil_clk`` edge. The read value is combinational from the old flops, so it returns the old value, where the interface said a read returns the new value at once.
     - Interface: a read taken on the write's edge returns the old value, a read on a later edge the new one.
     - ``tx_loopback`` (write-and-read op)
   * - R1.1-2
     - fault
     - The interface says a write with ``s_axil_wstrb`` 0x3 leaves the field alone, but the ops word had no strobe field and the model's register write no strobes, so no case could drive it.
     - Write ops carry a strobe (0 means 0xF, so the release 1.0 cases are unchanged), and the model writes only the strobed bytes.
     - ``tx_loopback`` (strobes 0x4, 0x3, 0xF with junk, 0xB)
   * - R1.1-3
     - fault
     - "A write in a start cycle" cannot be placed by the ops, which are ordered by waits, not cycles, and the start cycle depends on when the end marker and the last RE meet.
     - A case that holds a ``CONFIG`` write while the end marker arrives over a range of cycles, in both ``axil_clk`` phases and both directions, and a wrapper bench that decides each slot's value from the observed order of the start and the write.
     - ``start_write`` with the race bench (``make race``); ``start_write`` in sign-off's run ``tx_loopback,loopback_resets,start_write`` for every bit but bit 7 of the racing summaries; the ECO sign-off's fault ``loopback_late_sample``, which ``make race`` refuses on the order
   * - R1.1-4
     - fault
     - Three release 1.0 cases expect ``ID`` 0x5A53_4C01 and fail on the revised RTL; regenerated in place, the frozen release would no longer pass its own bench.
     - The ECO's patch carries the model change and the regenerated cases; the frozen tree keeps its own. The plan says "same reports and registers, apart from ``ID``".
     - ``axil_reset``, ``core_reset``, ``reg_during_slot`` on both trees
   * - R1.1-5
     - fault
     - The plan named the routed database of release 1.0.1 as the ECO's start before that release existed.
     - The ECO starts from the final DEF and database that make rebuilds for release 1.0.1; the ECO's record gives their MD5s.
     - ``[frozen]`` start of the ECO's sign-off
   * - R1.1-6
     - ambiguity
     - After the register reset alone, "a slot that starts at that edge" could use either value; and the register reset ends 10 ``clk`` edges after the synchronized release, not 8.
     - Interface: a slot whose start cycle ends at or before the clearing edge keeps the old value, one that begins at or after it uses 0; the release is 10 edges after the synchronized release, 12 after ``axil_rst_n`` rises.
     - ``loopback_resets`` in sign-off's run ``tx_loopback,loopback_resets,start_write``, with each reset alone and a write and a read taken together on the first edge allowed after each; the ECO sign-off's fault ``loopback_no_reset``, which that run catches (``fails = "bench"``); the first-access check of the race bench (``make race``)
   * - R1.1-7
     - ambiguity
     - With ``m_rpt_tready`` low, ``SLOTS`` counts and ``slot_busy`` falls when the summary is handed to the report stream, up to two beats ahead of the port.
     - Interface states the hand-over as the point of counting.
     - ``backpressure``; ``tx_loopback`` with RE and SCI gaps and report stalls in sign-off's run ``backpressure,tx_loopback +re_gap=30 +sci_gap=30 +rpt_stall=40 +seed=3``
   * - R1.1-8
     - note
     - The four-state reset check read only ``STATUS`` and started no slot, so an unreset field would not show.
     - The check reads ``CONFIG`` after both resets (0x0000_331B, no X) and sends a marked empty slot (summary known, bit 7 set).
     - ``make eco-xcheck`` on the patched copy
   * - R1.1-9
     - note
     - The plan's timing table lacked the new flop's longest paths, through the gated skip and back east to the summary and tag counters.
     - Listed in the plan's timing table, with the replacement of ``remap16239`` kept in SLVT.
     - ECO timing report (run record of the ECO)
   * - R1.1-10
     - note
     - The target's margin listed 5 cells but added 6, and the gaps that the two shrunk cells leave were not refilled.
     - Cells added at most 15; the ECO refills every gap and reports the decap that it removes.
     - sign-off goals and placement on the ECO
   * - R1.1-11
     - note
     - The ``[frozen]`` table dropped ``clock_tree`` and ``placement``, and the synthesized netlist for equivalence was not named.
     - Both are kept, with an ``except`` entry for the new flop; the two remade cells keep their names and places and need none (sign-off refused entries that match no change). ``files.synth`` is the synthesis of the patched copy.
     - sign-off ``frozen`` and ``equiv`` on the ECO
   * - R1.1-12
     - note
     - Release 1.0 software that writes ``CONFIG`` with bit 16 set turns the skip off on revision 1.1.
     - The interface asks for 0 in reserved bits; the integration notes of release 1.1 state it as a compatibility change.
     - ``tx_loopback`` (strobe 0xF with junk); integration notes, section Release 1.1 against release 1.0.1

The four-state runs of the main bench failed at power-up on release 1.0 and 1.1. The cause was in the bench, which counted the rises of the stopped divider's unknown output as register clock edges and so judged the register outputs before the register reset had acted. No unreset register reached a control output, so there is no design finding. The bench of the patched copy counts only clean rises (runs, Release 1.1.1).

Compact derivative
------------------

The compact derivative's floorplan plan (Zamora-SLM plan, section Compact derivative) was reviewed before its layout of record, against the requirements, the compact's settings and flow scripts, the second trial layout under ``build/compact/flow`` and the partial sign-off run ``compact_try1`` on it.
Several suspicions did not hold.
The narrowed channels and the band routed with no router violation, the keep-out ring stays at 26% logic after it is removed, every row segment beside a macro ends in a tap and sign-off's placement check passes.
The tree reaches 300.4 ps at most (SRAM clock pins 270.8 to 300.4 ps, flops 261.3 to 296.5 ps at SS), and hold cells take 0.9% of the cell area.
In ``compact_try1`` setup is +26.6 ps at SS and hold +6.8 ps at FF in both modes, the worst hold being into ``u_state.g_ps[0]`` (``addr_in[1]``).
The rows below are what did not hold.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC-1
     - medium
     - The plan scales the flow's VSS estimate by release 1.1's ratio to about 2.1% in the south-west pocket. Sign-off reads otherwise in ``compact_try1``: VDD 1.99% (release 1.1 1.13%) at the north-east corner beside ``u_state.g_ps[1]`` (291.1, 197.4 um), where the ratio predicts 1.05%, and VSS 1.65% at the peer-ID table (5.3, 189.3 um). The pocket reads 0.84%. The 40 um VDD lattice ends 26.5 um short of the east edge and 39 um short of the north edge, and the flush peer-state bank draws its 2 mW there. The flow's estimate gives that corner only 7.7 mV, so it cannot rank the compact's corners.
     - The plan gives sign-off's figure and place for each rail and drops the ratio argument. The integration notes give the compact's feed points (VDD from 12.08, 11.08 um, VSS offset by half a pitch) as what the chip's bumps must give, because the north-east corner's margin depends on them. On the layout of record sign-off reads 2.02% on VDD and 1.65% on VSS.
     - sign-off ``ir`` in run ``compact-record`` (runs, Compact layout)
   * - RC-2
     - medium
     - The south-west pocket, empty in release 1.1 (0 of 1,647 um2), holds 697 of 1,264 um2 (55%) in the compact. These are 4,681 cells of lane 1's multipliers, up to 84 um from the band. The flow's estimate puts its worst VSS drop there, 19.18 mV (3.04%) at ``_132949_`` (FAx1, 7.9, 14.6 um), with 6 cells over the 18.9 mV limit. The plan's region table lumps the pocket with the channels at 50%.
     - The plan lists the pocket as a region of its own (56% on the layout of record). The partial blockage was not made: sign-off, which decides the drop, read 0.84% in the pocket in ``compact_try1``, and the lane's paths through it meet setup at sign-off. The flow's vectorless estimate stays over 3% on VSS there (3.15% on the layout of record), which is listed as open in the run record.
     - ``scripts/floorplan_regions.tcl`` on the compact's placed DEF; sign-off ``ir`` and ``slack`` in run ``compact-record``
   * - RC-3
     - medium
     - The ring moved global routing's last overflow from the keep-out's edges into the 1.08 um die margin (``congestion.rpt``: usage 24 of 22 at 90.63, 0.00 and 23 of 22 at 123.69, 0.00, under RE banks 3 and 4). In the compact's final DEF, 187 nets run wires of 1.5 um or more below the south macro row (7.05 mm on M2, M4 and M6) and 103 above the north row (4.07 mm). Release 1.1 had 10 nets (0.37 mm) and 67 (2.88 mm). The margin has no rails or straps and is not in the plan's track counts. These wires lie within 1.1 um of the block edge.
     - The compact blocks, in the margin along each edge, the layers that would run along it, and leaves 1 um windows at the pins, made after the second global placement places the pins. The layout of record routes with no router violation and no wire along the margin outside the windows. The ring was not changed, and global route still ends with 29 tracks of overflow, all on edges with free tracks (runs, Compact layout).
     - ``make compact-floorplan`` (wires along the margin); route stage; sign-off ``routing`` in run ``compact-record``
   * - RC-4
     - medium
     - The compact has no own checks in the Makefile. There are no ``compact-floorplan``, ``compact-clock-report``, ``compact-scan`` or ``compact-equivalence`` targets, so the figures above come only from the trial's reports. ``signoff/zamora_slm_compact.toml`` includes ``signoff/compact/feed_40um.toml``, which ``make compact-feed-points`` writes into the source tree and which is not committed. A clean checkout cannot read the compact's sign-off configuration. ``scripts/check_floorplan.tcl`` run by hand with ``flow/compact.tcl`` on the placed DEF passes every line (starting utilization 72.10%).
     - The compact has every own check of the ECO, each with a refusal run, in ``make compact-checks``, which ``make signoff-compact`` runs before the sign-off command. The compact's feed-point files are committed under signoff/compact/.
     - ``make compact-floorplan``, ``make compact-clock-report``, ``make compact-scan``, ``make compact-equivalence``; sign-off on a clean checkout
   * - RC-5
     - note
     - Several figures in the plan are wrong. The east edge has 167 ports, not 168. A channel-state stack pair has 491 tracks for 556 pins (12% fewer, not 8%). The north macros stand at 126.072 to 210.072 um, 12 nm above the core's top at 210.060 um, because the macro placement lifts a macro until its pins lie on M4 tracks. The plan also says the targets are unchanged, but the outline's starting utilization is 72.1% against the requirements' 63%. The floorplan check now tests ``start_min 0.720`` in place of ``start_max 0.650``.
     - The figures and the statement of the targets are corrected. The compact's floorplan moves such a bank down by whole M4 pitches, and the floorplan check fails a bank past the core. Release 1.1's north banks stand 24 nm past its core's top edge; its database is kept as released.
     - ``make compact-floorplan`` (macros inside the core)

1.50 GHz grade
--------------

The plan of the 1.50 GHz grade (Zamora-SLM plan, section 1.50 GHz grade) was reviewed before its layout of record, against the requirements, the grade's locked limits, its sign-off configuration and settings, the five trial layouts ``fast-trial`` and ``fast-try1`` to ``fast-try4`` with the flow's own reports, and the partial sign-off runs on them.
Only sign-off's ``slack`` and ``electrical`` checks ran on the trials. No ``ir``, ``power``, ``clocks`` or ``sdc`` check, bench, equivalence or hand-off was run, so the drop and power figures below are scaled from release 1.1.1's.
Own timing sessions in OpenROAD read a trial's sign-off database and SPEF under the grade's functional constraints, and reproduce sign-off's figures (release 1.1.1's +14.5 ps worst setup from its final DEF and SPEF, ``fast-try3``'s +80.3 ps on the peer-ID table's path).
Figures on SRAM paths rest on the fakeram views and their typical-only timing, and are estimates.
Several suspicions did not hold.
Every trial routed with no router violation and met sign-off's slew, capacitance and fanout limits.
The registers on port paths lie within 13.6 ps of the mean clock arrival at every corner, against the 33.3 ps (5% of 666 ps) that the ``clocks`` check allows.
The pads on ``tmr_tx_mask`` work as planned. From ``fast-try3`` on, the timer inputs keep at least +24.6 ps of hold at FF and ``tmr_slot`` at least +42.6 ps of setup at SS.
The rows below are what did not hold. RF-7 and RF-8 record two limits that were checked and need no change.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RF-1
     - high
     - The plan says that the flops which the SRAMs read and write sit beside them in the channels. The peer-ID table's read-data flops (``u_sched.pid_rdata_q``) stand at x 222 to 275 um on the north edge in every trial and in release 1.1.1, over 210 um from the table. In ``fast-try3`` the table's outputs drive this wire with no buffer: bits 0 to 4 have 259 to 262 um of route, and ``rd_out[1]`` drives 54.7 fF and 221 ps of wire into its flop's enable mux. Sign-off gives that path +80.3 ps at SS. The same bit had +126 to +181 ps in the other trials, bits 0 and 1 differ by 63 ps on the same length, and release 1.1.1 had +176.5 ps at 709 ps (own session), so the margin follows the router's layers. The flow's own extraction reads the path at +163.7 ps, 83 ps better than sign-off, so the flow's clock report (+156.8 ps worst out of an SRAM) cannot see it. The fakeram's clock-to-output is 218 ps at any load, where a real macro slows with 55 fF. Channel-state bank 8 is also read by flops 173 um away in the south row (slack +217 ps or more). All of these figures are estimates.
     - Not taken for release 1.3. On the layout of record the path keeps +127.8 ps at SS (``rd_out[1]``, run ``fast-try4``, an estimate), the least of the table's bits. Moving the 32 flops into the table's channel would put the 210 um on their outputs, into the lookup logic, whose paths had +35 to +49 ps in the trials, and would need a new layout of record. The plan's sentence is corrected, and the integration notes give the margin as what a real macro's clock-to-output into 55 fF must stay inside.
     - sign-off ``slack`` on the record run ``fast-record``; the SRAM lines of ``scripts/path_classes.tcl``; Zamora-SLM integration notes, Release 1.3
   * - RF-2
     - medium
     - Hold into the SRAMs at FF is the worst hold of ``fast-try2`` (+8.9 ps, ``u_state.ps0_wdata[46]`` into ``wd_in[46]`` of ``g_ps[0]``) and of ``fast-try4`` (+8.1 ps, ``wd_in[0]``), and lies within 0.01 ps of it in ``fast-try3`` (+8.3 ps, ``wd_in[41]``). In an own session on ``fast-try3`` with sign-off's FF SPEF, 8 SRAM input pins have less than 10 ps and 44 less than 15 ps. The check takes the fakeram's 50 ps hold as it stands. The constraints derate the macros' delays by 10% but not their checks, so a 10% error in the typical-only hold (5 ps) takes more than half of the margin. The worst path has 43.0 ps of clock-to-output and 27.8 ps of inverter and wire against 50 ps of hold and 8 ps of uncertainty. These are estimates.
     - Not taken: the layout of record keeps +8.1 ps of hold into the SRAMs at FF (``fast-try4``, an estimate), which sign-off passes, and a flow margin of its own for the macros' inputs would need a new layout of record. The integration notes state the hold that the layout assumes (the fakeram's 50 ps at FF) and the margin left as a requirement on the real macros.
     - sign-off ``slack`` on the record run; "hold into SRAMs" of the grade's clock report (``make fast-clock-report``)
   * - RF-3
     - medium
     - The plan lets a chip take either grade without a change. The port budgets and the chip's neighbouring registers count from the block's mean clock arrival, and that moves with the tree. Sign-off's reference arrival at SS is 266.3, 261.6, 289.8, 290.5 and 274.9 ps in ``fast-trial`` to ``fast-try4`` (171.8 to 189.5 ps at FF), with 8, 7, 8, 8 and 9 levels of tree. Release 1.1.1's reference, which the integration notes ask the chip's tree to match, lies midway at 290.3 ps at SS and 188.2 ps at FF. In a chip balanced for release 1.1.1, ``fast-trial``'s registers are clocked 24.0 ps before the neighbours expect, and ``tmr_slot`` goes from +9.6 ps to about -14.4 ps.
     - Taken in the documents, not in the tree. The plan says that the outline, pins and feed points are release 1.1.1's and the register clock arrivals the grade's own. The integration notes give the grade's reference arrivals from its hand-off as what the chip's tree must match for the grade. The tree was not tuned to release 1.1.1's arrival.
     - the grade's hand-off clock reports (``make handoff-fast``); Zamora-SLM integration notes, Release 1.3
   * - RF-4
     - medium
     - The plan says that every input and output path has 43 ps less. Sign-off's port slack gives the neighbours less than that, and it spreads from trial to trial. As setup at SS and hold at FF, with release 1.1.1 in brackets, the five trials give the RE stream 38.2 to 58.7 and 0.8 to 23.7 ps (81 and 12), the SCI link 66.9 to 86.2 and 8.7 to 22.2 ps (97 and 25), the timer 5.2 to 66.2 and 3.0 to 27.0 ps (69 and 7), and ``m_rpt_tready`` 32.2 to 88.2 and 5.0 to 30.5 ps (97 and 31). In ``fast-try3`` repair put two hold buffers (101 ps) on the ``m_rpt_tready`` branch that drives 16 of its loads, and none in ``fast-try1``. The outputs keep 48.3 ps for a late neighbour at FF, and 93.7 ps (``s_re_tready``) for an early one at SS, where release 1.1.1 had 145 ps. The integration notes give only release 1.1.1's margins and the compact's.
     - Taken. The integration notes get a section for the grade with its reference arrivals, its port margins from the hand-off read-back, ``axil_clk`` high for 333 ps in 1,332 ps, and its drop and power. The plan sets a floor for every input on ``clk``, 20 ps for a late neighbour at SS and 10 ps for an early one at FF, and the layout of record keeps 39.4 and 14.8 ps.
     - the grade's hand-off read-back (port group slack); sign-off ``slack`` on the record run
   * - RF-5
     - note
     - The plan explains why the flow read input hold at FF 9 ps better than sign-off (``s_re_tdata[110]`` in ``fast-try1``, +10.1 ps in the flow and +0.8 ps at sign-off) by the reference register that the flow takes once for both corners. An own two-corner session on ``fast-try1`` with sign-off's SPEF takes the reference as the flow does, one register for both corners chosen before the parasitics are read. Its register (``u_sched.claim_dst[33][0]``) gives -2.1 ps, 2.9 ps worse than sign-off, so the shared reference does not make the flow optimistic. With 10 ps more asked (``fast-try2`` to ``fast-try4``), sign-off reads the inputs at +14.8 to +30.5 ps at FF where the flow aimed at 20 ps, so the gap is not a fixed 9 ps either.
     - Taken in the plan: it gives the measured gap and leaves the cause open. ``port_hold_margin`` stays. The flow's final report still reads one SPEF for both corners: its script is shared with the released layouts, and the change was left for a later release, so the gap stays open.
     - sign-off ``slack`` on the record run (hold at FF of every input group)
   * - RF-6
     - medium
     - The grade has no own checks. The Makefile gives it ``fast-source``, ``fast-synth``, ``fast-place`` and ``fast-flow`` only. There is no floorplan and scan check, clock report, cell-share report, equivalence, hand-off or sign-off target for it, and no part of ``make ci`` builds it. Its skew, insertion, hold-cell and SLVT figures exist only in the flow's reports of the trials, on the router's extraction, which reads the peer-ID path 83 ps better than sign-off (RF-1). The compact had the same gap before its layout of record (RC-4).
     - Taken: every own check of the compact, each with its refusal run, in ``make fast-checks``, plus a check of every pin against release 1.1.1's hand-off LEF; ``make signoff-fast`` runs them before the sign-off command, and a ``ci-fast`` part runs the floorplan check and the early sign-off run on the grade's placement. The new floorplan items of RF-1 and the arrival check of RF-3 were not made (RF-1 and RF-3 not taken in the layout).
     - ``make fast-checks``, ``make signoff-fast``, ``make ci``
   * - RF-7
     - note
     - No trial was judged for drop or power. Release 1.1.1 signed off 1.13% on VDD and 1.69% on VSS at 273.6 mW (run ``release-1.1.1``), and ``runs/signoff.csv`` records its power but no drop. At 666 ps the cells' 34.1 mW and the fakeram Liberty's 137.4 mW scale with the clock, and the stated macro power rises from 102.0 to 110.6 mW. That is about 293 mW in all (7.2% more) and puts the drop near 1.21% and 1.81%, well inside 3%. The trials end with 12.3 to 17.0% SLVT cells (9.0 to 12.5% of the cell area) against 15.5% (12.2%) in release 1.1.1, so leakage does not grow. The flow's own drop estimate still takes 4.0 and 2.0 mW a macro from ``flow/config.tcl``, because ``flow/fast.tcl`` does not set ``macro_power_mw``. These figures are estimates.
     - None needed for the drop. ``flow/fast.tcl`` sets ``macro_power_mw`` to the limits' 4.3 and 2.2 mW, so that the flow's estimate takes the same macro power as sign-off. The record run's figures replace the scaled estimate.
     - sign-off ``power`` and ``ir`` on the record run
   * - RF-8
     - note
     - The tree stays inside its limits in every trial, on the flow's reports. Insertion is at most 323.5 ps at SS on ``clk`` (380 ps) and 316.5 ps on ``clk_div2`` (450 ps). Skew over flops and SRAM clock pins is 23.9 to 43.5 ps at SS and 21.5 to 28.2 ps at FF (60 ps), the most in ``fast-trial``. In an own session on ``fast-try3`` with sign-off's FF SPEF, flops and SRAM pins span 23.1 ps early and 24.7 ps late. Hold cells take 0.77 to 0.89% of the cell area (7%), and the worst clock-pin slew at TT is 39.4 ps (60 ps).
     - None needed. The figures are the flow's, on the router's extraction, until the grade's own clock report confirms them (RF-6).
     - the grade's clock report and cell shares on the record run; sign-off ``clocks``
   * - RF-9
     - note
     - Several statements of the plan do not match the data. The trial table ends at ``fast-try3``, but ``fast-try4`` (15 ps of setup margin, now in ``flow/fast.tcl``) gave +18.6 ps setup and +8.1 ps hold at sign-off. Its SLVT share fell to 12.4% of cells (flow report), against the plan's 15 to 17% and its reason that the margin sends SLVT to the lanes. The class table gives +57.2 ps for ``scan_out[8]`` in ``fast-trial``, where sign-off's own output item for that path reads +85.9 ps. Its "< 60" and "< +50" columns count the same endpoints (60.0 and 60.3 ps). "The trial met 666 ps at sign-off" rests on the ``slack`` and ``electrical`` checks alone. The grade's generated constraints keep the comment that the scan ports' 355 ps in mode ``func`` is half the period, which at 666 ps is 53%.
     - Taken: the plan adds ``fast-try4`` with its SLVT share and the reason the share fell, keeps one of the two count columns, gives sign-off's figure for the outputs and names the checks that ran. ``scripts/speed_grade.py`` rewrites the comment on the scan ports' budget in the grade's constraints.
     - plan text; sign-off ``sdc`` on the record run

Revision 1.2
------------

Two faults of revision 1.1 were found at the ports after release 1.3. Both are mended in revision 1.2 (Zamora-SLM plan, section Revision 1.2), and each has a testbench check that fails on revision 1.1 and passes after the mend (runs, Revision 1.2).

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1.2-1
     - high
     - RE beats and SCI words wait at their ports as ``rst_n`` falls. The readies fall only with the core reset, so a beat and a word are taken on the fifth edge, which resets the ingest and the intake, and are lost. DR-3's fix held the register slave off ahead of the reset, but not the core ports.
     - Both readies are gated by the synchronized core reset, two cycles ahead of the logic's reset, and stay registered. The interface gives the edges.
     - ``reset_held`` in sign-off's run ``reset_held,core_reset``; the reset-edge check in every run
   * - R1.2-2
     - high
     - 64 known peers each claim the whole band on both ports (3,456 drops), or one peer holds port 1000 and 63 share port 1001 (27 jobs, 1,701 drops). Each drop is a read-modify-write of its own on one counter word, so the slots take 26,036 and 29,248 cycles. The latency budget counted no drops.
     - A claim's drops on a port go as one update with their number, and a slot with drops, which has 53 jobs at most, takes no longer than the worst slot of 54 (Zamora-SLM plan, Latency).
     - ``workload``, whose eight slots are all held to the bound, and sign-off's goal ``bench_report_latency_cycles``

Claim order and the report bound
--------------------------------

After release 1.4, the plan's worst case for the report bound was found to leave out the order of the claims. The logic is unchanged; the finding is answered in the plan and the workload case.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1.2-3
     - medium
     - 62 claims that make no job (links not in the table, or claims that only collide) listed ahead of the job claims hold back the first job by their lookups, 8 cycles a claim, and every lane round starts that much later. The plan counted the lookups as overlapped with the jobs, which holds only when the job claims come first, and gave 23,395 cycles at 3 lanes as the worst; such a slot takes 23,807.
     - No change to the logic. The Latency section derives the worst case with the claim order: up to 63 claims without a job ahead, and the job order that the claim-order search finds longest, 21,724 cycles at 4 lanes and 23,817 at 3.
     - ``workload`` slots 6 to 8, held to the bound; sign-off's goal ``bench_report_latency_cycles``; ``scripts/claim_order.py`` for the order
