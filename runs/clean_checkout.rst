Sign-off from a clean checkout, before release 1.0
==================================================

``make signoff`` ran in a fresh clone of commit 5014f38 with an empty build folder (run ``release``).
It rebuilt synthesis and every layout stage, the views and the picture, ran the project's own checks, and then the sign-off command.
The final DEF and netlist came out identical to those of the first layout and of the CI run.

Own checks, all passed, each with its bad-input run refused:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - skew 48.2 ps (SS) and 32.2 ps (FF) over flops and SRAM clock pins, insertion 310.6 ps on ``clk`` and 286.1 ps on ``clk_div2``
   * - cell shares
     - hold buffers 0.84% of cell area, SLVT 12.52% of cells
   * - scan shift
     - 16 chains of 1,188 to 1,189 flops, every flop on a chain, a marker and 255 random bits through each
   * - four-state reset check
     - no unknown control output after reset
   * - equivalence of the final netlist with the RTL
     - proved, 35 macros compared at their pins

The sign-off command passed 29 checks and failed one:

::

   ERROR record ...
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL zamora_slm (not signed off): 29 passed; failed: record

The record of figures had been written by a run of only the checks that give the area, power, slack and bench figures, so the four timing-coverage figures were missing.
A run of the constraint and exception checks with ``--record`` added them (commit 960f444), and the command was run again on the same build (run ``release2``).

The second run passed every check:

::

   PASS  faults       2 of 2 items passed, 95 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zamora_slm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not applicable: frozen (no ECO), antenna (the kit has no antenna rules), rebuilt (no committed view is compared) and levels (one flat level).
The SRAM macros are black boxes in DRC and LVS, and every figure on an SRAM path or of power is an estimate from their typical-only views.
