Integration notes
=================

Zamora-SLM is delivered as one flat hard block, ``zamora_slm``, for each of the modem's two sidelink carriers.
These notes give what the chip needs to place, power, clock and time it.
Figures marked as estimates rest on the fakeram abstracts and their typical-only timing.

Views
-----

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
     - the routed netlist and its parasitics
   * - ``zamora_slm_func_slow.sdc``, ``_func_fast``, ``_shift_slow``, ``_shift_fast``
     - self-standing SDCs, one per mode and corner, written by ``scripts/handoff_sdc.sh``; they source no file
   * - ``zamora_slm_clock_slow.txt``, ``_clock_fast.txt``
     - the clock report of each corner: insertion and skew per sink group, hold slack on flop to SRAM, SRAM to flop and the half-rate crossing

The Liberty views carry setup and hold arcs from ``clk`` (and from ``axil_clk`` for the AXI4-Lite inputs) to each input, clock-to-output arcs to each output, and the forwarded ``axil_clk`` as a clock output of ``clk``.
Their arcs count from the ``clk`` pin, with the block's clock tree inside them; the SDCs instead count the core budgets from the mean arrival at the registers.
The two meet at the figures below: at SS the reference register is clocked 304.2 ps late and 265.9 ps early after the pin, at FF 195.1 and 170.5 ps.
SRAM paths in both views are estimates: the fakeram macros have typical timing only, derated by 10% either way.

The SDCs give the reference as numbers because the sign-off helper chose a different register at each corner.
Read back on the hand-off netlist and SPEF, every port group's worst slack equals that under the sign-off SDCs at both corners (runs, hand-off SDC read-back).
In shift mode OpenSTA passes no edge through the divider's clock gate held open, so an OpenSTA session shows false hold misses of up to 63 ps at ``scan_out``; sign-off times through the gate and passes.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``clk`` (on the east-west midline), ``rst_n``, ``s_re_*``, ``sci_*``
   * - north
     - ``tmr_slot``, ``tmr_tx_mask``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - east
     - ``m_rpt_*``, ``s_axil_*``, ``axil_clk``, ``axil_rst_n``

Signal pins are on M4 (west and east edges) and M5 (north edge).
The block uses M1 to M7 for signals. M8 and M9 inside the outline carry only the block's grid.

Power
-----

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
     - ``grid_full``, whole sign-off, commit a72365a
   * - every 20 um
     - 0.71% (4.48 mV)
     - 0.65% (4.10 mV)
     - ``grid_feed20``, commit a6aa35d

Both are static, at SS, on 0.63 V, with 4 mW for each 256x128 SRAM and 2 mW for each smaller one (estimates: fakeram abstracts).
The block's own drop takes at most 1.7% of the 3% budget; the chip's drop down to the feed points comes on top and must fit in the rest.

Clocks
------

- ``clk`` enters on the west edge. The block's tree reaches its registers 293.5 to 319.7 ps (mean 305.4) after the pin at SS and 185.9 to 206.5 ps (mean 195.0) at FF; the SRAM clock pins up to 325.0 and 209.6 ps (the clock reports in the hand-off, commit a6aa35d).
- The port budgets of the core-clock interfaces (RE stream, SCI, timer, reports) count from the mean clock arrival at the block's registers, not from the pin. The neighbouring registers on these interfaces must therefore be clocked at that arrival within 30 ps, at each corner. This is a requirement on the chip's clock tree.
- ``axil_clk`` is forwarded from the block's divided clock on the east edge. The AXI4-Lite master must be clocked from it, and its budgets count from that pin. It is high for 354 ps in every 1,418 ps, so the master uses its rising edge only.
- In test mode ``axil_clk`` equals ``clk``, so every chain shifts on ``clk``.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous, active low, and synchronized inside the block.
Hold each low for at least 8 ``clk`` cycles with ``clk`` running.
``axil_clk`` stops only while both are low.
The register slave and the core ports hold off while either domain is in reset, and the core ports also during the 256-cycle memory sweep after the core reset (Zamora-SLM interface, section Reset behaviour).

Test
----

The block has 16 scan chains of about 1,190 flops each between ``scan_in[i]`` and ``scan_out[i]``.
The scan flop (SDFHx1) has only an inverting output, so each stage inverts.
Shift runs at 10 ns with ``test_mode`` and ``scan_en`` high.
The shift-mode port budgets are derived in the note Zamora-SLM constraints.
