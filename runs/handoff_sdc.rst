Hand-off SDC read-back
======================

``make handoff`` on commit a6aa35d, in the working tree's build, whose flow is that of commit a72365a (the same settings and scripts).
``scripts/handoff_sdc.sh`` resolved each mean-arrival reference of constraints/func.sdc and constraints/shift.sdc in one OpenROAD timing session a corner on the hand-off netlist and SPEF.
The helper picked a different register at each corner, so the hand-off has one SDC per mode and corner, with the reference's arrival as numbers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register clock pin
     - Late arrival (ps)
     - Early arrival (ps)
   * - SS
     - ``g_lane[1].u_lane.n_id[13]$_DFFE_PP_/CLK``
     - 304.172
     - 265.880
   * - FF
     - ``u_sched.active_q[17]$_DFFE_PP_/CLK``
     - 195.100
     - 170.482

Each hand-off SDC was then read back into a fresh session (netlist, SPEF, SDC, nothing sourced).
Worst slack of each port group (ps), sign-off SDC (so) against hand-off SDC (ho); diff is the larger of the two differences:

.. code-block:: text

   mode  corner group            dir  setup so  setup ho   hold so   hold ho   diff
   func  slow RE stream        in      85.20     85.20     38.35     38.35   0.00
   func  slow RE stream        out    164.14    164.14    164.15    164.15   0.00
   func  slow SCI              in     104.65    104.65     50.70     50.70   0.00
   func  slow SCI              out    144.50    144.50    213.70    213.70   0.00
   func  slow timer            in      67.89     67.89     33.54     33.54   0.00
   func  slow reports          in      93.50     93.50     84.97     84.97   0.00
   func  slow reports          out    221.93    221.93    102.05    102.05   0.00
   func  slow AXI4-Lite        in     218.16    218.16     89.29     89.29   0.00
   func  slow AXI4-Lite        out    526.48    526.48    106.66    106.66   0.00
   func  slow scan             in      59.62     59.62     50.69     50.69   0.00
   func  slow scan             out    103.34    103.34    139.78    139.78   0.00
   func  slow forwarded clock  out         -         -         -         -   0.00
   func  slow resets           in     345.82    345.82         -         -   0.00
   func  fast RE stream        in     194.70    194.70     12.21     12.21   0.00
   func  fast RE stream        out    246.75    246.75     94.88     94.88   0.00
   func  fast SCI              in     227.84    227.84     24.67     24.67   0.00
   func  fast SCI              out    256.17    256.17    118.15    118.15   0.00
   func  fast timer            in     182.91    182.91      7.94      7.94   0.00
   func  fast reports          in     224.67    224.67     33.66     33.66   0.00
   func  fast reports          out    318.23    318.23     47.18     47.18   0.00
   func  fast AXI4-Lite        in     497.31    497.31     40.09     40.09   0.00
   func  fast AXI4-Lite        out    651.41    651.41     43.27     43.27   0.00
   func  fast scan             in     201.07    201.07     11.15     11.15   0.00
   func  fast scan             out    210.79    210.79     62.98     62.98   0.00
   func  fast forwarded clock  out         -         -         -         -   0.00
   func  fast resets           in     517.46    517.46         -         -   0.00
   shift slow RE stream        in    9377.19   9377.19     36.62     36.62   0.00
   shift slow RE stream        out   9454.15   9454.15    165.88    165.88   0.00
   shift slow SCI              in    9396.65   9396.65     48.98     48.98   0.00
   shift slow SCI              out   9434.51   9434.51    215.43    215.43   0.00
   shift slow timer            in    9359.88   9359.88     31.82     31.82   0.00
   shift slow reports          in    9385.49   9385.49     83.24     83.24   0.00
   shift slow reports          out   9511.94   9511.94    103.78    103.78   0.00
   shift slow AXI4-Lite        in    8800.16   8800.16     89.29     89.29   0.00
   shift slow AXI4-Lite        out   9108.49   9108.49    106.66    106.66   0.00
   shift slow scan             in    2706.61   2706.61     48.96     48.96   0.00
   shift slow scan             out   2748.34   2748.34    -49.78    -49.78   0.00
   shift slow forwarded clock  out         -         -         -         -   0.00
   shift slow resets           in     345.82    345.82         -         -   0.00
   shift fast RE stream        in    9485.82   9485.82     13.42     13.42   0.00
   shift fast RE stream        out   9537.64   9537.64     93.66     93.66   0.00
   shift fast SCI              in    9518.95   9518.95     25.89     25.89   0.00
   shift fast SCI              out   9547.06   9547.06    116.93    116.93   0.00
   shift fast timer            in    9474.02   9474.02      9.16      9.16   0.00
   shift fast reports          in    9515.78   9515.78     34.88     34.88   0.00
   shift fast reports          out   9609.12   9609.12     45.96     45.96   0.00
   shift fast AXI4-Lite        in    9079.31   9079.31     40.09     40.09   0.00
   shift fast AXI4-Lite        out   9233.41   9233.41     43.27     43.27   0.00
   shift fast scan             in    2853.11   2853.11     12.37     12.37   0.00
   shift fast scan             out   2856.68   2856.68    -62.96    -62.96   0.00
   shift fast forwarded clock  out         -         -         -         -   0.00
   shift fast resets           in     517.46    517.46         -         -   0.00
   handoff sdc check: every port group within 1.0 ps of the sign-off SDC

Every port group matches to 0.00 ps, at both corners and in both modes.
The forwarded clock has no timed path of its own (it is a clock), and the resets have no hold check by their false path.

Shift-mode figures in this table are OpenSTA's, not sign-off's.
OpenSTA passes no rising edge through the divider's clock gate while its ``SE`` is held at 1 (constraints note, section Modes), so ``clk_div2`` gets no source latency there and the ``scan_out`` hold slacks read -49.78 ps (SS) and -62.96 ps (FF) under both SDCs.
The path is ``u_regs.s_axil_rdata[24]`` to ``scan_out[15]``, launched at 31.7 ps of ``clk_div2`` latency where the tree gives it about 195 ps at FF.
The sign-off command times through the gate; its slack check passed shift mode on run ``grid_full`` (commit a72365a).
A chip team that times the shift SDC in OpenSTA sees the same false misses; doc/integration.rst says so.

``make handoff-sdc-bad`` fed the check a copy whose reference is 50 ps late and a copy that sources the helper; it refused both (slack differences of 50 ps on every core group, and the source line).
``make check-lef-bad`` fed the LEF check an outline one site wider and ``clk`` moved 20 um off the west edge; it refused both.
