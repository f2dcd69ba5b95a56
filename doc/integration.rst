Integration notes
=================

Zamora-SLM is delivered as one flat hard block, ``zamora_slm``, for each of the modem's two sidelink carriers.
These notes give what the chip needs to place, power, clock and time it.
Figures marked as estimates rest on the fakeram abstracts and their typical-only timing.

Views
-----

``make handoff`` gathers the hand-off views in ``build/handoff/``: the GDS, the LEF abstract, Liberty models at the slow (SS) and fast (FF) corners, the final netlist, the SPEF and the SDC of each mode.
The SDCs count the core-clock port budgets from the mean clock arrival with the sign-off command's own helper (``at_mean_arrival``), which the chip's timing session must source too.
The Liberty views are written in one session for each corner, from an SDC without the port driving cells, so that the fast view does not take the slow clock-to-output.
The views hold the SRAM macros as black boxes.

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

The block's supply pins are its M9 straps.
The chip must place its bumps for each rail on a 20 um grid over the block, with the other rail's grid offset by 10 um in both directions, as signoff/bumps.toml lists them.
The block's own static drop is held within 3% of 0.63 V on each rail at the slow corner, taking 4 mW for each 256x128 macro and 2 mW for each smaller macro.
The chip's own drop from the bumps outward comes on top, so the chip's budget for the block's supply must leave this 3%.

Clocks
------

- ``clk`` enters on the west edge. The block's tree reaches its registers about 290 ps (slow corner) and 165 ps (fast corner) after the pin (runs/, clock report).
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
