First layout
============

The flow ran from synthesis to GDS on the full RTL (commit cea9970, flow 7a2b62c), 4 lanes, in 7 minutes on 8 threads.
Three earlier attempts on the same floorplan decided settings that the flow now holds:

- The stock strap density with 40 um bumps gave 8 to 9.5% static drop. We doubled the M5 and M6 straps (2.7 um pitch) and M7 (5.4 um) and set the bump pitch to 20 um, which gave 1.83% on VDD and 1.96% on VSS in the flow's own analysis.
- With LVT clock buffers the SRAM clock pins arrived at about 395 ps, over the 380 ps target. The tree now uses SLVT buffers, and the SRAM clock pins arrive at 283 to 311 ps.
- Stacked channel-state banks that touched left 8 router markers at their corner pins. They now stand 1.08 um apart.
- Hold repair without a restriction to missed paths added about 4,500 hold cells on paths that already met. With it, 1,739 hold cells are 0.83% of cell area.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Fast hold WNS
     - Cells
   * - placement (ideal clocks)
     - +7.3 ps
     - -6.9 ps
     - 79,110 after synthesis
   * - routed and extracted
     - +14.5 ps
     - +10.1 ps
     - 89,715

The worst setup endpoints after placement (slow corner, ideal clocks) and after routing (extracted) were all in the lanes' squarer and accumulator sums:

::

   placed
   g_lane[0].u_lane.sum_square[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  641.95  634.63    7.32 (MET)
   g_lane[1].u_lane.total[1][39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  641.06  631.18    9.88 (MET)
   routed
   g_lane[0].u_lane.sum_imaginary[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  932.27  917.80   14.47 (MET)
   g_lane[0].u_lane.h_i[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  933.94  919.35   14.59 (MET)

The global router ended 36 tracks over the adjusted capacity on 34 gcell edges, all with free tracks, and the tightest place (108%) is at the west side of the keep-out.
Detailed routing left no marker.
The clock reached flops at 262 to 295 ps and SRAM clock pins at 283 to 311 ps at the slow corner, 48 ps of skew over all of them.

Not checked in this run: sign-off's own timing, drop and DRC, which the next run covers.
