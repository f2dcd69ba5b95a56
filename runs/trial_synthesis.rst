Trial synthesis
===============

The lane count sets the size, so we synthesized the full RTL at the slow corner with 4 and 5 lanes (commit db50868, scan-ready flops, registers kept).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Worst slack, ideal clocks
   * - 4
     - 78,838
     - 18,884
     - -128 ps
   * - 5
     - 88,031
     - 20,845
     - -282 ps

Four lanes come nearest the estimate of 82,000 cells (3,162 below, against 6,031 above for five), and the workload run reports in 21,241 cycles at 4 lanes, within the 24,000-cycle bound.
We set ``N_LANES = 4``.

The worst path at 4 lanes ran from ``m_rpt_tready`` (285 ps of outside delay) through the record-beat selection into the 64 report data flops, 128 ps short:

::

   285.0000   285.0000   input delay and latency
   129.5416   549.7783 v     63    56.6094   232.3397  _090422_/A -> Y (INVx2_ASAP7_75t_L) _026136_
   ...
              798.5803   arrival at u_report.m_rpt_tdata[31]$_DFFE_PP_/D
             -128.1262   slack (violated)

We added an output and a skid register to the report unit, so that ``m_rpt_tready`` enables only those two registers (commit 4afa74c).
At 5 lanes the worst path was a lane's accumulator select, which the lane's own pipeline later took off.
