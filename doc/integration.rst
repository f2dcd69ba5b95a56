Integration notes
=================

Zamora-SLM is delivered as one flat hard block, ``zamora_slm``, for each of the modem's two sidelink carriers.
These notes give what the chip needs to place, power, clock and time it in release 1.4, which carries revision 1.2 of the RTL in three layouts: the standard grade ``zamora_slm_std`` at 1.41 GHz, the compact derivative ``zamora_slm_compact`` at 1.41 GHz, and the 1.50 GHz grade ``zamora_slm_fast``.
Figures marked as estimates rest on the fakeram abstracts and their typical-only timing.

Release 1.4: revision 1.2
-------------------------

Release 1.4 carries revision 1.2 of the RTL (Zamora-SLM plan, section Revision 1.2) in every delivered layout, each laid out anew from the floorplan on:

.. list-table::
   :header-rows: 1

   * - Layout
     - Core clock, divided clock
     - Outline, layers, keep-out, power grid and feed points
     - Hand-off
   * - ``zamora_slm_std``, standard grade
     - 709 ps (1.41 GHz), 1,418 ps
     - release 1.1.1's
     - ``make handoff``, in ``build/handoff/``
   * - ``zamora_slm_compact``, compact derivative
     - 709 ps, 1,418 ps
     - release 1.2's
     - ``make handoff-compact``, in ``build/handoff_compact/``
   * - ``zamora_slm_fast``, 1.50 GHz grade
     - 666 ps (1.50 GHz), 1,332 ps
     - release 1.1.1's
     - ``make handoff-fast``, in ``build/handoff_fast/``

The standard grade takes the place of release 1.1.1's ECO layout, which carried revision 1.1 and is no longer delivered.
Each hand-off holds the files listed in section Views, from its own layout's routed database.
The two grades keep every signal pin of release 1.1.1 (section Pins), and their grid and feed points are those of section Power.
The compact keeps release 1.2's outline, grid and feed points and its pins' edges and layers, but its pins lie at new places along each edge (table below).

What the chip changes to take revision 1.2:

- ``s_re_tready`` and ``sci_ready`` fall on the third ``clk`` edge after ``rst_n`` falls, so the core ports take nothing from the fourth edge. The core logic is in reset from the fifth edge, on which ``m_rpt_tvalid`` falls (Zamora-SLM interface, section Reset behaviour).
- ``ID`` reads 0x5A53_4C03 (0x5A53_4C02 in revision 1.1), so software can tell the revisions apart.
- The neighbouring registers of the core-clock interfaces are clocked at the mean-arrival reference of the layout taken, and their clocks stay inside its port margins (tables below).
- A chip that takes the compact routes to its new pin places.

Nothing else changes at the pins of the two grades, at the registers or in the port budgets.

The figures below come from each layout's whole sign-off run, which passed, and from its hand-off.

.. list-table::
   :header-rows: 1

   * - 
     - Standard grade
     - Compact
     - 1.50 GHz grade
   * - Die
     - 337.446 by 225.720 um (76,168.3 um2)
     - 315.630 by 211.140 um (66,642.1 um2)
     - 337.446 by 225.720 um (76,168.3 um2)
   * - Worst setup at SS, hold at FF (sign-off)
     - +21.9 ps, +9.1 ps
     - +12.3 ps, +7.7 ps
     - +20.1 ps, +9.3 ps (the hold into an SRAM input, an estimate)
   * - Static drop, VDD and VSS, at 40 um feed points (estimates)
     - 1.29%, 1.68%
     - 1.98%, 1.64%
     - 1.27%, 1.81%
   * - Power at SS, workload case (estimate)
     - 271.0 mW
     - 272.3 mW
     - 291.1 mW
   * - Worst hold from a flop into an SRAM input at FF (estimate)
     - +9.2 ps
     - +9.7 ps
     - +9.3 ps

Power.
The grades are fed at release 1.1.1's points (``signoff/feed_40um.toml``) and the compact at release 1.2's (``signoff/compact/feed_40um.toml``).
The 1.50 GHz grade's drop takes the macro power of section Release 1.3.
The worst VSS drop lies at the peer-ID table in every layout (5.3, 203.8 um in the grades and 5.3, 189.2 um in the compact).
The worst VDD drop lies beside a clock buffer at 230.4, 155.8 um in the standard grade and beside a macro clock buffer at 230.6, 42.9 um in the 1.50 GHz grade.
In the compact it lies at the north-east corner beside the peer-state bank, 306.2, 188.9 um, so a chip whose bumps fall farther from that corner must check the drop there again.

SRAMs.
The hold into the SRAM inputs is taken against the fakeram's 50 ps hold at FF, so a real macro's hold must not exceed that by more than the margin in the table.

Clocks.
Each layout's tree gives these arrivals after the block's ``clk`` pin, from its hand-off clock reports and SDCs:

.. list-table::
   :header-rows: 1

   * - 
     - SS
     - FF
   * - Standard grade: mean-arrival reference, late and early
     - 294.3 and 255.5 ps
     - 192.9 and 167.4 ps
   * - Standard grade: registers on ``clk``, earliest to latest (mean)
     - 281.9 to 305.8 ps (295.1)
     - 181.7 to 203.1 ps (192.6)
   * - Standard grade: SRAM clock pins, latest
     - 322.5 ps
     - 211.3 ps
   * - Compact: mean-arrival reference, late and early
     - 296.7 and 253.2 ps
     - 188.6 and 165.1 ps
   * - Compact: registers on ``clk``, earliest to latest (mean)
     - 281.2 to 312.4 ps (295.1)
     - 179.1 to 205.0 ps (189.0)
   * - Compact: SRAM clock pins, latest
     - 325.4 ps
     - 208.3 ps
   * - 1.50 GHz grade: mean-arrival reference, late and early
     - 295.9 and 256.5 ps
     - 194.4 and 169.7 ps
   * - 1.50 GHz grade: registers on ``clk``, earliest to latest (mean)
     - 280.4 to 316.8 ps (296.6)
     - 179.6 to 221.4 ps (194.7)
   * - 1.50 GHz grade: SRAM clock pins, latest
     - 320.4 ps
     - 217.6 ps

Port margins of each layout, from its hand-off read-back, in ps, with the same meaning as in section Clocks.
Standard grade:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Neighbour may be late by (SS / FF)
     - Neighbour may be early by (SS / FF)
   * - RE stream in
     - 320 ps
     - 64 / 188
     - 57 / 26
   * - SCI in
     - 280 ps
     - 86 / 228
     - 50 / 22
   * - timer in
     - 355 ps
     - 55 / 180
     - 90 / 33
   * - reports in (``m_rpt_tready``)
     - 285 ps
     - 69 / 216
     - 84 / 33
   * - RE, SCI, reports out
     - 320, 280, 285 ps
     - 102 / 52 (reports out the smallest)
     - 115 / 225 (RE out the smallest)

Compact:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Neighbour may be late by (SS / FF)
     - Neighbour may be early by (SS / FF)
   * - RE stream in
     - 320 ps
     - 29 / 176
     - 44 / 10
   * - SCI in
     - 280 ps
     - 89 / 229
     - 53 / 20
   * - timer in
     - 355 ps
     - 42 / 183
     - 79 / 28
   * - reports in (``m_rpt_tready``)
     - 285 ps
     - 29 / 196
     - 60 / 23
   * - RE, SCI, reports out
     - 320, 280, 285 ps
     - 102 / 47 (reports out the smallest)
     - 122 / 225 (RE out the smallest)

1.50 GHz grade:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Neighbour may be late by (SS / FF)
     - Neighbour may be early by (SS / FF)
   * - RE stream in
     - 320 ps
     - 25 / 130
     - 77 / 17
   * - SCI in
     - 280 ps
     - 80 / 188
     - 40 / 16
   * - timer in
     - 355 ps
     - 44 / 153
     - 50 / 17
   * - reports in (``m_rpt_tready``)
     - 285 ps
     - 83 / 197
     - 50 / 22
   * - RE, SCI, reports out
     - 320, 280, 285 ps
     - 100 / 47 (reports out the smallest)
     - 78 / 182 (SCI out at SS and RE out at FF the smallest)

Pins of the compact.
They stay on release 1.2's edges and layers (M4 on the west and east edges, M5 on the north edge), and the west and east pins stay in the band between the SRAM rows, 87.08 to 124.04 um.
Positions are the pin centres in um along the edge, from the compact's hand-off LEF:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span along the edge (um)
   * - west
     - ``clk``
     - 1
     - 105.56, the east-west midline
   * - west
     - ``rst_n``
     - 1
     - 118.96
   * - west
     - ``s_re_*``
     - 132
     - 111.37 to 124.04
   * - west
     - ``sci_*``
     - 66
     - 87.08 to 111.28
   * - north
     - ``tmr_slot``, ``tmr_tx_mask[7:0]``
     - 9
     - 267.18 to 269.87
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - 4.67 to 310.52
   * - north
     - ``scan_en``, ``test_mode``
     - 2
     - 198.54 and 309.32
   * - east
     - ``m_rpt_*``
     - 67
     - 87.08 to 101.39
   * - east
     - ``s_axil_*``
     - 98
     - 90.73 to 124.04
   * - east
     - ``axil_clk``, ``axil_rst_n``
     - 2
     - 118.09 and 116.84

Release 1.3: the 1.50 GHz grade
-------------------------------

This section gives the grade's layout of revision 1.1 as release 1.3 delivered it. ``make handoff-fast`` now gives release 1.4's (section Release 1.4).
Release 1.3 adds ``zamora_slm_fast``, revision 1.1 synthesized and laid out again for a core clock of 666 ps (1.50 GHz) in place of 709 ps.
Its outline, pins, layers, keep-out, power grid and feed points are release 1.1.1's, so a chip can take either grade without a change to its floorplan.
Its function, registers, ``ID`` (0x5A53_4C02), port budgets in ps and scan chains (16 chains, 19,017 flops) are release 1.1.1's as well.
Its hand-off has the same files as release 1.1.1's, from its own database, and its LEF equals release 1.1.1's in outline and in every signal pin.

What the chip changes to take the grade:

- ``clk`` runs at 666 ps and ``axil_clk`` at 1,332 ps, high for one ``clk`` high phase (333 ps) every second ``clk`` cycle.
- The neighbouring registers of the core-clock interfaces are clocked at the grade's mean-arrival reference below, 10 to 16 ps earlier than release 1.1.1's.
- The neighbours' clocks stay inside the grade's port margins below.
- The supply carries the grade's power, and the drop is checked with it.

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1.1
     - 1.50 GHz grade
   * - Core clock, divided clock
     - 709 ps, 1,418 ps
     - 666 ps, 1,332 ps
   * - Worst setup at SS, hold at FF (sign-off)
     - +14.5 ps, +6.9 ps
     - +18.6 ps, +8.1 ps
   * - Static drop, VDD and VSS, at 40 um feed points (estimates)
     - 1.13%, 1.69%
     - 1.42%, 1.81%
   * - Power at SS, workload case (estimate)
     - 273.6 mW
     - 293.6 mW
   * - Macro power for the drop (the limits')
     - 4.0 mW a 256x128 bank, 2.0 mW the others
     - 4.3 mW and 2.2 mW

Power.
The drop was signed off with the chip's grid feeding each rail's M9 straps at release 1.1.1's points (``signoff/feed_40um.toml``).
The worst VDD drop lies beside a macro clock buffer at 230.6, 42.9 um, and the worst VSS drop at the peer-ID table, 5.3, 203.8 um.

Clocks.
The grade's tree gives these arrivals after the block's ``clk`` pin, from its hand-off clock reports and SDCs:

.. list-table::
   :header-rows: 1

   * - 
     - SS
     - FF
   * - 1.50 GHz grade: mean-arrival reference, late and early
     - 294.5 and 255.4 ps
     - 190.9 and 166.9 ps
   * - 1.50 GHz grade: registers on ``clk``, earliest to latest (mean)
     - 280.5 to 315.8 ps (295.0)
     - 178.4 to 205.5 ps (191.2)
   * - 1.50 GHz grade: SRAM clock pins, latest
     - 322.0 ps
     - 212.5 ps
   * - release 1.1.1: mean-arrival reference, late and early
     - 310.2 and 270.3 ps
     - 200.7 and 175.7 ps

Port margins of the grade, from release 1.3's hand-off read-back, in ps, with the same meaning as in section Clocks:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Neighbour may be late by (SS / FF)
     - Neighbour may be early by (SS / FF)
   * - RE stream in
     - 320 ps
     - 48 / 156
     - 65 / 15
   * - SCI in
     - 280 ps
     - 70 / 186
     - 56 / 22
   * - timer in
     - 355 ps
     - 54 / 157
     - 55 / 27
   * - reports in (``m_rpt_tready``)
     - 285 ps
     - 77 / 202
     - 67 / 30
   * - RE, SCI, reports out
     - 320, 280, 285 ps
     - 102 / 48 (reports out the smallest)
     - 97 / 189 (RE out the smallest)

Against release 1.1.1 a late neighbour has less room on every input at SS (RE stream 48 ps against 81, timer 54 against 69), and an early one more at FF (RE stream 15 ps against 12, timer 27 against 7).
Every input on ``clk`` keeps the grade's own floor, 20 ps for a late neighbour at SS and 10 ps for an early one at FF (Zamora-SLM plan, 1.50 GHz grade).

SRAMs.
The grade's SRAM paths rest on the fakeram views and are estimates.
The peer-ID table's read data runs about 260 um to its flops with no buffer, and keeps +127.8 ps at SS with the fakeram's fixed clock-to-output; a real table must keep its clock-to-output into 55 fF within that margin (design review, RF-1).
Hold into the banks' inputs keeps +8.1 ps at FF against the fakeram's 50 ps hold; a real macro's hold at FF must not exceed that by more (design review, RF-2).

Release 1.2: the compact derivative
-----------------------------------

This section gives the compact's layout of revision 1.1 as release 1.2 delivered it. ``make handoff-compact`` now gives release 1.4's, in the same outline (section Release 1.4).
Release 1.2 adds ``zamora_slm_compact``, a second layout of revision 1.1 in a smaller outline, for a carrier where area counts more than the release 1.1 footprint.
Its function, registers, ports, ``ID`` (0x5A53_4C02), constraints, port budgets and scan chains (16 chains, 19,017 flops) are release 1.1.1's.
Only the layout differs, so a chip can take either block for either carrier.
Its hand-off has the same files as release 1.1.1's, from its own database.
Sections Views, Pins, Power and Clocks give release 1.1.1's figures, and the compact's differences are below.

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1.1
     - Compact
   * - Die
     - 337.446 by 225.720 um (76,168.3 um2)
     - 315.630 by 211.140 um (66,642.1 um2)
   * - Core utilization by the synthesized cells and macros
     - 63.0%
     - 72.1%
   * - Worst setup at SS, hold at FF (sign-off)
     - +14.5 ps, +6.9 ps
     - +16.4 ps, +7.0 ps
   * - Static drop, VDD and VSS, at 40 um feed points (estimates)
     - 1.13%, 1.69%
     - 2.02%, 1.65%
   * - Power at SS (estimate)
     - 273.6 mW
     - 273.3 mW

Pins move with the outline. They stay on the same edges and layers, and the west and east pins stay in the band between the SRAM rows, here 87.08 to 124.06 um:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span along the edge (um)
   * - west
     - ``clk``
     - 1
     - 105.56, the east-west midline
   * - west
     - ``rst_n``
     - 1
     - 118.28
   * - west
     - ``s_re_*``
     - 132
     - 107.82 to 124.04
   * - west
     - ``sci_*``
     - 66
     - 87.08 to 120.97
   * - north
     - ``tmr_slot``, ``tmr_tx_mask[7:0]``
     - 9
     - 266.99 to 267.76
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - 4.33 to 310.38
   * - north
     - ``scan_en``, ``test_mode``
     - 2
     - 254.22 and 312.49
   * - east
     - ``m_rpt_*``
     - 67
     - 87.08 to 100.72
   * - east
     - ``s_axil_*``
     - 98
     - 90.83 to 124.04
   * - east
     - ``axil_clk``, ``axil_rst_n``
     - 2
     - 118.19 and 116.65

Power.
The drop was signed off with the chip's grid feeding each rail's M9 straps at the points of ``signoff/compact/feed_40um.toml``: VDD at x 12.08, 48.08, 90.08, 132.08, 168.08, 210.08, 252.08 and 288.08 um by y 11.08, 51.08, 91.08, 131.08 and 171.08 um, VSS at x 33.08, 69.08, 111.08, 153.08, 189.08, 231.08, 273.08 and 309.08 um by y 31.08, 71.08, 111.08, 151.08 and 191.08 um.
The worst VDD drop lies at the north-east corner, beside the peer-state bank, which is 27 um east of and 39 um north of the last VDD point.
A chip whose bumps fall farther from that corner must check the drop there again.

Clocks.
The tree is shorter than release 1.1's, so the mean-arrival reference of the port budgets is earlier, and the chip's tree must clock the neighbouring registers of the core-clock interfaces at these arrivals after the block's ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - 
     - SS, late and early
     - FF, late and early
   * - compact: mean-arrival reference
     - 268.7 and 233.1 ps
     - 174.1 and 151.3 ps
   * - compact: registers on ``clk``, earliest to latest (mean)
     - 259.6 to 288.4 ps (269.9)
     - 161.6 to 193.1 ps (174.2)
   * - compact: SRAM clock pins, latest
     - 301.7 ps
     - 196.3 ps
   * - release 1.1.1: mean-arrival reference
     - 310.2 and 270.3 ps
     - 200.7 and 175.7 ps

Port margins of the compact, from release 1.2's hand-off read-back, in ps, with the same meaning as in section Clocks:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Neighbour may be late by (SS / FF)
     - Neighbour may be early by (SS / FF)
   * - RE stream in
     - 320 ps
     - 62 / 177
     - 38 / 10
   * - SCI in
     - 280 ps
     - 57 / 209
     - 50 / 20
   * - timer in
     - 355 ps
     - 21 / 176
     - 94 / 26
   * - reports in (``m_rpt_tready``)
     - 285 ps
     - 88 / 228
     - 61 / 19
   * - RE, SCI, reports out
     - 320, 280, 285 ps
     - 102 / 52 (reports out the smallest)
     - 123 / 232 (RE out the smallest)

Against release 1.1.1 the timer inputs have less room for a late neighbour at SS (21 ps against 69), and the RE stream has 10 ps for an early neighbour at FF (12 ps before), which the chip's skew between those neighbours and the block's mean arrival must stay inside.

Release 1.1 against release 1.0.1
---------------------------------

This section gives release 1.1's layout, the ECO of revision 1.1 on release 1.0.1's routed database, as delivered then.

- Registers: ``CONFIG`` gets ``tx_loopback`` at bit 16, read-write, reset 0 by the register-domain reset; while it is 1 a slot whose tag the transmit mask marks is processed and reported like any other (Zamora-SLM interface, section Transmit loopback). ``ID`` reads 0x5A53_4C02. Nothing else changes at the ports or registers.
- Compatibility: in release 1.0.1 bit 16 of ``CONFIG`` is reserved and ignored. Software written for it that writes ``CONFIG`` with bit 16 set and ``s_axil_wstrb[2]`` high turns the skip check off on release 1.1, and its transmit slots are then reported. The interface asks for 0 in reserved bits; software that cannot be sure of that should tell the revisions apart by ``ID``.
- Layout: the outline, the pins, the grid, the abstract and the clock tree are those of release 1.0.1. The ECO added 10 cells, resized 2 in place and moved none; 33 nets were rerouted (runs, Revision 1.1 ECO). The new ``CONFIG`` flop joins scan chain 14, so 19,017 flops are on the chains.
- Timing: the worst functional setup is unchanged at +14.5 ps at SS; the worst hold at FF reads +6.9 ps against +7.0 in release 1.0.1, on the same timer input. The figures of sections Views, Pins, Power and Clocks are the ECO's, from its sign-off run and its hand-off.
- Views: release 1.1's views came from the ECO's database, which make no longer builds. ``make handoff-1.0.1`` gives release 1.0.1's views from the frozen database.

Views
-----

This section gives release 1.1.1's hand-off as delivered then, and release 1.4's hand-offs hold the same files, each from its own layout's database.
``make handoff`` gathers the hand-off views in ``build/handoff/``, all from one routed and extracted database (its sums are taken first and checked last):

.. list-table::
   :header-rows: 1

   * - File
     - What it is and how it is made
   * - ``zamora_slm.gds``
     - the merged layout, SRAMs as their abstract cells
   * - ``zamora_slm.lef``
     - the abstract: the fixed outline 337.446 x 225.720 um, signal pins on their edges, VDD and VSS as M9 straps; checked by ``scripts/check_lef.tcl``
   * - ``zamora_slm_slow.lib``, ``zamora_slm_fast.lib``
     - timing models at SS and FF, each written in a session with only its own corner loaded, from the functional SDC without the port driving cells
   * - ``zamora_slm.v``, ``zamora_slm.spef``
     - the routed netlist and its parasitics, extracted from the final DEF as sign-off extracts
   * - ``zamora_slm_func_slow.sdc``, ``_func_fast``, ``_shift_slow``, ``_shift_fast``
     - self-standing SDCs, one per mode and corner, written by ``scripts/handoff_sdc.sh``; they source no file
   * - ``zamora_slm_clock_slow.txt``, ``_clock_fast.txt``
     - the clock report of each corner: insertion and skew per sink group, hold slack on flop to SRAM, SRAM to flop and the half-rate crossing

The Liberty views carry setup and hold arcs from ``clk`` (and from ``axil_clk`` for the AXI4-Lite inputs) to each input, clock-to-output arcs to each output, and the forwarded ``axil_clk`` as a clock output of ``clk``.
Their arcs count from the ``clk`` pin, with the block's clock tree inside them; the SDCs instead count the core budgets from the mean arrival at the registers.
In release 1.1.1 the two meet at these figures: at SS the reference register is clocked 310.2 ps late and 270.3 ps early after the pin, at FF 200.7 and 175.7 ps (309.9, 270.6, 200.6 and 175.8 ps in release 1.0.1, where the helper chose other registers).
SRAM paths in both views are estimates: the fakeram macros have typical timing only, derated by 10% either way.

The SDCs give the reference as numbers because the sign-off helper chose a different register at each corner.
The SPEF is extracted from the final DEF with OpenROAD's extractor and the platform's via resistances, as sign-off extracts, so its parasitics equal those that sign-off timed.
Read back in OpenSTA on the hand-off netlist and SPEF, every port group's worst slack equals that under the sign-off SDCs, and in both modes at both corners every endpoint is timed and the worst setup and hold slack equal sign-off's own (runs, hand-off SDC read-back).
Shift mode is timed with ``scan_en`` held at 1 on the scan flops' ``SE`` pins and the clock gates' enables left free, so that OpenSTA passes both clock edges through every gate and ``clk_div2`` is ``clk`` through the open divider gate. A chip team that sets ``scan_en`` or ``test_mode`` by case analysis at the ports leaves 14,521 endpoints untimed in OpenSTA (note Zamora-SLM constraints, section Modes).

Pins
----

This section gives release 1.1.1's pins as delivered then, and the standard and 1.50 GHz grades of release 1.4 keep every one of them.
All signal pins sit on the edges that the specification gives, on M4 on the west and east edges and on M5 on the north edge; the south edge has none.
Positions are in um from the die's lower-left corner, along the edge (y on west and east, x on north), as written in the hand-off LEF:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (um)
   * - west
     - M4
     - ``clk``
     - 1
     - 112.86, the east-west midline
   * - west
     - M4
     - ``rst_n``
     - 1
     - 135.76
   * - west
     - M4
     - ``s_re_*`` (RE stream)
     - 132
     - 95.24 to 135.95
   * - west
     - M4
     - ``sci_*`` (SCI link)
     - 66
     - 87.08 to 138.06
   * - north
     - M5
     - ``tmr_slot``, ``tmr_tx_mask[7:0]``
     - 9
     - 272.17 to 272.94
   * - north
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - 14.94 to 330.54
   * - north
     - M5
     - ``scan_en``, ``test_mode``
     - 2
     - 229.55 and 334.96
   * - east
     - M4
     - ``m_rpt_*`` (reports)
     - 67
     - 87.56 to 102.06
   * - east
     - M4
     - ``s_axil_*`` (AXI4-Lite)
     - 98
     - 87.08 to 138.64
   * - east
     - M4
     - ``axil_clk``, ``axil_rst_n``
     - 2
     - 134.41 and 132.68

The west and east pins lie in a band of about 51 um across the middle of the edge, between the two rows of SRAMs, so that the chip's wires reach the logic band without crossing the macros.
``scripts/check_lef.tcl`` checks, in ``make handoff``, that each pin stands on its edge and layer and ``clk`` on the midline.
The block uses M1 to M7 for signals; M8 and M9 inside the outline carry only the block's grid, so the chip routes no signal across the block and its wires end at the pins.

Power
-----

This section gives release 1.1.1's grid, drop and power as delivered then. The two grades of release 1.4 keep its straps and feed points, and their drop and power are in section Release 1.4.
The block's supply pins are its M9 straps: VDD and VSS alternate every 3 um, each rail 1.8 um wide at a 6 um pitch, over M8 straps of the same size.
The chip's grid must land on them at points every 40 um along each rail, the VSS points offset from the VDD points by half that pitch.
40 um was chosen as a pitch that a chip's upper grid can give over a block of this size; the straps were widened until that feed met 3%.

.. list-table::
   :header-rows: 1

   * - Feed points per rail
     - VDD drop
     - VSS drop
     - Run
   * - every 40 um (the requirement)
     - 1.13% (7.09 mV)
     - 1.69% (10.7 mV)
     - ``close_full``, whole sign-off on a build made from empty, commit 068b277
   * - every 20 um
     - 0.71% (4.48 mV)
     - 0.65% (4.10 mV)
     - ``grid_feed20``, commit a6aa35d

Both are static, at SS, on 0.63 V, with the power below (estimates: fakeram abstracts).
The block's own drop takes at most 1.7% of the 3% budget; the chip's drop down to the feed points comes on top and must fit in the rest.

The power is sign-off's, at SS on the workload case, from the per-instance report of run ``release-1.0``; the ECO's sign-off run (``eco_full``) gives the same total, 273.6 mW, and the same 239.4 mW for the SRAMs:

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - standard cells, clock tree included
     - 34.1 mW
   * - 35 SRAMs, from the fakeram Liberty (3.93 mW each, nearly all internal power on the clock pin)
     - 137.4 mW
   * - 35 SRAMs, stated power added to each instance (4 mW for each 256x128, 2 mW for each smaller one)
     - 102.0 mW
   * - total
     - 273.6 mW

The fakeram Liberty has one generic power table for every size, so both SRAM rows are estimates until the real macros' views replace them.

Clocks
------

This section gives release 1.1.1's clock arrivals and port margins as delivered then. Each layout of release 1.4 has its own, with the same meaning, in section Release 1.4.
``clk`` enters on the west edge at the midline. The block's tree reaches its sinks, after the ``clk`` pin (clock reports in the hand-off, on the SPEF extracted as sign-off extracts; the ECO's layout, whose tree is release 1.0.1's with the new ``CONFIG`` flop on a leaf of the divided clock):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - registers on ``clk``, earliest to latest (mean)
     - 297.7 to 324.9 ps (310.9)
     - 190.8 to 213.8 ps (200.7)
   * - SRAM clock pins, latest
     - 331.1 ps
     - 216.1 ps
   * - mean-arrival reference of the port budgets, late and early
     - 310.2 and 270.3 ps
     - 200.7 and 175.7 ps

Clock requirement on the neighbours.
The port budgets of the core-clock interfaces (RE stream, SCI, timer, reports) count from the block's mean register arrival, not from the ``clk`` pin, at each corner.
The chip's tree must therefore clock the neighbouring registers of these interfaces at that arrival: about 310 ps after the block's ``clk`` pin at SS and 201 ps at FF.
The budget itself is the neighbour's share: an input must be stable from 0 ps to the budget after that arrival, and an output is sampled no later than the budget before the next one.
Where the neighbour uses its whole budget, the tolerance on its clock is the block's margin beyond the budget: the worst port slack of each interface, in ps, from the hand-off read-back of release 1.1 (runs, hand-off SDC read-back). For inputs a late neighbour spends the setup slack and an early one the hold slack; for outputs the other way round.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Neighbour may be late by (setup, SS / FF)
     - Neighbour may be early by (hold, SS / FF)
   * - RE stream in
     - 320 ps
     - 81 / 192
     - 40 / 12
   * - SCI in
     - 280 ps
     - 97 / 224
     - 50 / 25
   * - timer in
     - 355 ps
     - 69 / 184
     - 32 / 7
   * - reports in (``m_rpt_tready``)
     - 285 ps
     - 97 / 226
     - 81 / 31
   * - RE, SCI, reports out
     - 320, 280, 285 ps
     - 103 / 48 (hold; reports out the smallest)
     - 145 / 247 (setup; SCI out at SS and RE out at FF the smallest)

At FF the timer inputs leave 7 ps and the RE stream 12 ps: the chip's skew between those neighbours and the block's mean arrival must stay inside that, or the neighbour must add delay on its outputs.
The block keeps its own registers on these ports within 5% of the period (35.5 ps) of its mean arrival, a bound of the sign-off clocks check; they lay within 9.5 ps on run ``release-1.0`` (runs, Release 1.0) and on the ECO's run ``eco_full``.

``axil_clk``.
It is forwarded from the block's divided clock on the east edge, a pulse of one ``clk`` high phase every second ``clk`` cycle: high for 354.5 ps in every 1,418 ps (25% duty), rising with every second ``clk`` rise.
The AXI4-Lite master must be clocked from it and use its rising edge only; the 640 ps budgets of ``s_axil_*`` count from the ``axil_clk`` pin, both ways, with hold at 0 ps after it.
It runs whenever either reset is released, and stops (low) only while both ``rst_n`` and ``axil_rst_n`` are low.
In test mode (``test_mode`` high) the divider's gate is held open, so ``axil_clk`` follows ``clk`` and every chain shifts on ``clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Kind
     - Requirement
   * - ``rst_n``
     - core (``clk``)
     - asynchronous, active low; two synchronizer flops and two delay flops on ``clk``, then synchronous reset. The core ports take nothing from the fourth ``clk`` edge after the fall, and the core logic is in reset from the fifth
     - low for at least 8 ``clk`` cycles with ``clk`` running
   * - ``axil_rst_n``
     - register slave (``axil_clk``)
     - asynchronous, active low; two synchronizer flops and two delay flops on ``clk``, stretched so that the register domain sees at least 4 ``axil_clk`` edges of reset
     - low for at least 8 ``clk`` cycles with ``clk`` running

No scan flop of ASAP7 has an asynchronous reset, so the logic behind the synchronizers resets synchronously. The constraints bound each reset input to its synchronizer at one ``clk`` period, and check no hold on it, since it may change at any time.
While a domain is in reset its ports accept nothing: the core ports also hold off during the 256-cycle memory sweep after the core reset, and the register slave while the core is in reset or sweeping (Zamora-SLM interface, section Reset behaviour).
Either reset alone leaves ``axil_clk`` running.

Test
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``, stitched by location after the first global placement
   * - length
     - 1,191 flops on chains 0 and 1 and 1,190 on the others; all 19,042 flops are on a chain, in each of the three layouts (floorplan and scan checks ``make std-floorplan``, ``make compact-floorplan`` and ``make fast-floorplan``)
   * - inversion
     - the scan flop (SDFHx1) has only an inverting output, so each stage inverts; a chain inverts when its length is odd
   * - shift
     - ``test_mode`` = 1 and ``scan_en`` = 1, ``clk`` at 10 ns (100 MHz); one clock, no lockup latch. The shift SDCs hold ``scan_en`` on the scan flops' ``SE`` pins and give both ports the scan budget, so every register, gate and port is timed in OpenSTA
   * - clock gates
     - every gate's test enable is ``scan_en``, so all gated registers shift
   * - SRAMs
     - outside the chains; every SRAM input comes from a chain flop and every output goes to one

``make std-scan``, ``make compact-scan`` and ``make fast-scan`` shift patterns through every chain of each layout's routed netlist and check length and inversion (``make scan-sim`` does so on release 1.0.1's).
The shift-mode port budgets are derived in the note Zamora-SLM constraints.

What was not checked
--------------------

- The SRAMs are fakeram abstracts: black boxes in DRC and LVS, with typical-only timing derated by 10% either way. Every figure on an SRAM path (clock-to-output, hold at the macro, their power) is an estimate until the real macros' views replace them.
- Capture (``test_mode`` high, ``scan_en`` low) is no sign-off mode of its own; sign-off times the functional mode and the shift mode only.
- No ATPG was run, so the hand-off gives no fault coverage figure.
- The drop figures are static; no dynamic (vectored) drop analysis was run.
