Clock report
============

``make clock-report`` on the layout that ``make signoff`` rebuilt from commit 5014f38 (the same layout as the first sign-off, byte for byte).
Each corner is read in a session of its own, with the extracted SPEF and the propagated clocks that the SDC sets after the tree.
Latency is the late arrival from the ``clk`` pin, with the derates of the SDC.
Paths into and out of the SRAMs are estimates, since the fakeram views are typical only.

Slow corner (SS, 0.63 V, 100 C):

::

   clock latency at the slow corner (ps)
   group                   sinks      min     mean      max     skew
   flops on clk            18914    262.3    279.9    294.7     32.4
   flops on clk_div2         102    283.6    284.9    286.1      2.5
   fakeram_256x128            16    283.0    294.7    310.6     27.6
   fakeram_256x64             18    288.1    294.0    297.8      9.7
   fakeram7_256x32             1    282.8    282.8    282.8      0.0
   clk flops and SRAMs     18949    262.3    280.0    310.6     48.2

   worst hold slack at the slow corner (ps)
   paths               slack  start -> end
   flop to SRAM         75.3  u_state.cs_wdata[10]$_DFF_P_/QN -> u_state.g_cs[5].u_ram.u_macro/wd_in[10]
   SRAM to flop        154.8  u_re_read.g_bank[9].u_ram.u_macro/rd_out[7] -> u_re_read.channel[1159]$_DFF_P_/D
   clk to clk_div2      34.2  u_sinr.remaining[4]$_DFFE_PP_/QN -> u_regs.s_axil_bresp[1]$_DFFE_PP_/SI
   clk_div2 to clk      51.1  u_regs.link_fail$_DFFE_PP_/QN -> u_sched.slots_skipped_q[3]$_DFFE_PP_/SI

   PASS: skew across clk flops and SRAMs 48.2 ps (<= 60)
   PASS: skew across clk_div2 flops 2.5 ps (<= 60)
   PASS: insertion on clk 310.6 ps (<= 380)
   PASS: insertion on clk_div2 286.1 ps (<= 450)
   PASS: hold flop to SRAM 75.3 ps (>= 0)

Fast corner (FF):

::

   clock latency at the fast corner (ps)
   group                   sinks      min     mean      max     skew
   flops on clk            18914    169.2    181.4    192.7     23.5
   flops on clk_div2         102    183.6    184.9    185.9      2.3
   fakeram_256x128            16    182.0    189.2    201.4     19.3
   fakeram_256x64             18    182.3    190.4    195.0     12.7
   fakeram7_256x32             1    182.0    182.0    182.0      0.0
   clk flops and SRAMs     18949    169.2    181.4    201.4     32.2

   worst hold slack at the fast corner (ps)
   paths               slack  start -> end
   flop to SRAM         10.6  u_state.cs_wdata[2]$_DFF_P_/QN -> u_state.g_cs[5].u_ram.u_macro/wd_in[2]
   SRAM to flop        166.0  u_re_read.g_bank[9].u_ram.u_macro/rd_out[7] -> u_re_read.channel[1159]$_DFF_P_/D
   clk to clk_div2      11.9  u_sched.slots_skipped_q[12]$_DFFE_PP_/QN -> u_regs.link_result_place[0]$_DFFE_PP_/SI
   clk_div2 to clk      11.9  u_regs.link_fail$_DFFE_PP_/QN -> u_sched.slots_skipped_q[3]$_DFFE_PP_/SI

The SRAM clock pins were taken off the tree before it was built and hung on the register tree after, so they arrive within the flops' spread instead of on a macro tree of their own.
The crossings' worst hold paths at the fast corner end on scan inputs, which the functional mode does not use, and still meet with 11.9 ps.
Flop-to-SRAM hold at the fast corner is the smallest margin, 10.6 ps, on the shared channel-state write data.
