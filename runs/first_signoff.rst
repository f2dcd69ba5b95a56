First whole sign-off
====================

The sign-off command ran whole on the first layout (commit 7a2b62c, run ``full1``, 59 minutes on 8 cores).
27 checks passed.
Two failed, and both were configuration, not design:

::

   FAIL  structure    6 of 7 items passed, 123 s
           fail listed: 1 [[allow]] names that match no finding: constant_output s_axil_bresp[0]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zamora_slm: run once with --record, and commit it
   SIGNOFF FAIL zamora_slm (not signed off): 27 passed; failed: structure, record

- ``s_axil_bresp[0]`` comes from a register in the netlist, so it is not a constant output. We took it off the list.
- The figures were then recorded by a run of the checks that give them (``--record``), and runs/signoff.csv is committed.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +19.0 ps
   * - hold slack, func, fast corner
     - +7.8 ps
   * - setup slack, shift, slow corner
     - +346 ps
   * - clock latency (mean arrival at the registers, slow)
     - 260 ps on clk, 266 ps on clk_div2
   * - clock skew at port registers
     - 27.5 ps
   * - clock slew at the typical corner
     - 28 ps
   * - static drop, worst rail
     - 1.52% (9.56 mV)
   * - power at the workload (estimate, fakeram views)
     - 273.7 mW, of which 239.4 mW in the macros
   * - cells after synthesis, placed cells
     - 79,075 and 90,499
   * - utilization
     - 66.6%
   * - line and branch coverage
     - 99.7% and 99.2%
   * - mutants caught, all and control
     - 93.3% and 85.0%
   * - DRC markers judged, stock markers
     - 0 and 235,666 in 14 rules

The deck ran on 157 of the die's 782 windows, as the command draws them. The SRAM macros are black boxes in DRC and LVS.
Every path that touches a fakeram is an estimate, since the macros have a typical view only.
Five mutants survive (Zamora-SLM testbench, section Known weaknesses), none of which a test at the ports can show.
