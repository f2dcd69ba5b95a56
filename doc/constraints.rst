Zamora-SLM constraints
======================

The block is timed in two modes, each with its own SDC: ``func`` (constraints/func.sdc) and ``shift`` (constraints/shift.sdc).
Both are in ps and fF, the units of the ASAP7 libraries.
The sign-off configuration holds each mode's port budgets, and the specification's limits bind the functional ones.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 709 ps
     - 10,000 ps
   * - ``clk_div2``
     - ``u_clocks.u_div_gate.u_icg/GCLK``, generated from ``clk``
     - ``-edges {1 2 5}``, 1,418 ps, high from 0 to 354.5 ps
     - ``-divide_by 1``, equal to ``clk``
   * - ``axil_clk``
     - port ``axil_clk``, generated from ``clk_div2``
     - ``-divide_by 1``, 1,418 ps
     - ``-divide_by 1``, 10,000 ps

- The divider is a clock gate whose enable toggles every ``clk`` cycle, so ``clk_div2`` passes the high phase of every second ``clk`` cycle. Its duty cycle is therefore 25%, and the generated clock states exactly that waveform.
- The generated clock sits on the gate's output pin, after the divider register, because the tree builder fails on a clock created on a register output. The gate has no arc from its enable to ``GCLK``, so the latency of ``clk_div2`` is traced through the clock pin alone.
- ``axil_clk`` is a generated clock on its output port, so the AXI4-Lite budgets count from the clock as the register master receives it.
- The names are those of the flat netlist, whose levels are joined with a dot. Every name is a port or a leaf pin.
- Uncertainty is 25 ps for setup and 8 ps for hold on every clock. After the tree is built (``::clock_tree_built`` set when the flow sources the SDC again), all clocks are propagated.

Paths between ``clk`` and ``clk_div2`` are timed as they stand, with no exception.
A path from ``clk`` to ``clk_div2`` is launched at 709 ps and captured at 1,418 ps, and a path back is launched at 0 and captured at 709 ps, so both have one ``clk`` period.
Hold is checked on the common edge at 0.
Because ``clk_div2`` reaches its registers later than ``clk`` (insertion up to 450 ps against 380 ps), the hold requirement of a core-to-register path grows by the difference, which hold repair must cover.

Derates
~~~~~~~

- 5% early and late on every cell and net delay.
- 10% early and late on the cell delays of the three SRAM masters (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_256x32``), set on the library cells, because each has only a typical view.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Reason
   * - ``scan_en``
     - 0 at the port
     - 1 at the ``SE`` pin of every scan flop
     - selects the functional or the chain input of every scan flop; in shift it also opens every clock gate
   * - ``test_mode``
     - 0 at the port
     - no constant
     - holds the divider gate open in shift, so that ``clk_div2`` equals ``clk`` and every chain shifts on one clock without lockup latches

In ``func`` both ports are held at their pins and take no port delay.
In ``shift`` the constant on ``scan_en`` is set on the scan flops' ``SE`` pins instead, and ``test_mode`` has none, because of the clock gates.
The gate's Liberty (``ICGx1_ASAP7_75t_R``) has an unconditional ``CLK`` to ``GCLK`` arc that passes both edges and a conditional one, ``ENA+(!ENA*SE)``, that passes only the falling edge.
When case analysis makes that condition true (``SE`` held at 1), OpenSTA takes the conditional arc and disables the unconditional one, so no rising edge leaves the gate. With the constants on the ports, as in release 1.0, 14,521 endpoints were untimed at each corner and ``clk_div2`` had no source latency.
With ``ENA`` and ``SE`` of every gate left free, all six gates pass both edges, ``clk_div2`` is ``clk`` through the open divider gate with its latency propagated, and the generated clock states the waveform that ``test_mode`` gives.

In ``shift`` the tester drives ``scan_en`` and ``test_mode`` like a scan input, so both take the scan budget below, and their paths to the gates' ``SE`` pins are timed as clock-gating checks.
Each port is held at a different value in the two modes, or free in one, so neither is constant over all of sign-off.

OpenSTA's ``check_setup -unconstrained_endpoints`` lists three endpoints in both modes: the ``axil_clk`` port, which carries the forwarded clock and ends no data path, and the first stages of the two reset synchronizers, whose only paths start at an asynchronous reset and are bound by ``set_max_delay`` alone (section Exceptions).
The hand-off read-back sorts these out and requires every other endpoint to be timed.

Port budgets
------------

A budget is the share of the cycle used outside the block.
An input delay of ``-max B`` leaves the block the rest of the period, and an output delay of ``-max B`` is the setup time that the receiver needs.
The minimum is 0 in both directions, so the block itself holds every port path for hold.
Core budgets count from the mean arrival of ``clk`` at the block's registers (``at_mean_arrival clk``, read after clocks, case analysis, derates and loads).
Before the tree this is the ideal clock, and after it a reference pin at the register nearest the mean, so the insertion delay comes out of neither share.
Every input has a ``BUFx4_ASAP7_75t_R`` driver and every output a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - RE stream
     - ``s_re_tdata[127:0]``, ``s_re_tvalid``, ``s_re_tlast``, ``s_re_tuser`` in, ``s_re_tready`` out
     - ``clk``
     - 320 ps
     - 320 ps
   * - SCI
     - ``sci_data[63:0]``, ``sci_valid`` in, ``sci_ready`` out
     - ``clk``
     - 280 ps
     - 280 ps
   * - timer
     - ``tmr_slot``, ``tmr_tx_mask[7:0]`` in
     - ``clk``
     - 355 ps
     - 355 ps
   * - reports
     - ``m_rpt_tdata[63:0]``, ``m_rpt_tvalid``, ``m_rpt_tlast`` out, ``m_rpt_tready`` in
     - ``clk``
     - 285 ps
     - 285 ps
   * - AXI4-Lite
     - every ``s_axil_*`` port, both directions
     - ``axil_clk``
     - 640 ps
     - 640 ps
   * - scan
     - ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - ``clk``
     - 355 ps
     - 7,000 ps
   * - test controls
     - ``scan_en``, ``test_mode`` in
     - ``clk``
     - held by case analysis
     - 7,000 ps

The functional budgets are the specification's.
In shift the functional ports keep them, since their neighbours do not change with the mode, and at 10 ns they cost nothing.

Scan budgets
~~~~~~~~~~~~

In shift the tester drives ``scan_in`` and strobes ``scan_out`` once every 10,000 ps cycle.
The block's share of a scan port path is its clock-to-output or setup, the uncertainty and the port buffers and wire between the pin and the end of a chain:

- clock-to-output of ``SDFHx1``, about 95 ps at the slow corner, or setup at ``SI``, about 40 ps
- setup uncertainty, 25 ps
- the port buffer and wire. Chains are stitched by location and begin and end near their pins on the north edge, but a chain end may lie anywhere in the core. The farthest register is about 400 um of wire from the north edge (the full core height and half its width). With the flow's signal wire estimate of 32 ohm and 0.17 fF per um, that wire has an Elmore delay of about 450 ps unbuffered and about 200 ps with a buffer every 100 um.

The worst scan port path is therefore about 350 ps.
We reserve 3,000 ps for the block, so that stitching needs no timing care.
The tester then has 7,000 ps in each direction:

- ``scan_in`` may change as late as 7,000 ps after the clock edge, for example from a tester that drives on the falling edge at 5,000 ps with 2,000 ps of skew and board delay.
- ``scan_out`` is valid 3,000 ps after the edge and stays so until the next edge, so the tester may strobe anywhere in the last 7,000 ps of the cycle.
- Both minimums are 0. The tester may change ``scan_in`` at the clock edge and strobe ``scan_out`` right after it, and hold at the first and last register of each chain is closed inside the block.

In ``func`` the chains are idle, but sign-off times every port in every mode and needs a budget above zero.
We give the scan ports half the period each way (355 ps, the budget of the timer on the same edge), with a minimum of 0.
That leaves 230 ps (outputs) to 290 ps (inputs) for the port buffer and wire, which covers the farthest register with buffers.

Exceptions
----------

Two asynchronous inputs carry exceptions, in both modes:

.. list-table::
   :header-rows: 1

   * - Constraint
     - Ports
     - Reason
   * - ``set_max_delay -ignore_clock_latency 709``
     - ``rst_n``, ``axil_rst_n``
     - Each reset goes only to the first stage of a two-flop synchronizer on ``clk`` in ``u_clocks``. The bound of one ``clk`` period, from the pin to that stage's data input, means that a change at the pin is synchronized within three cycles wherever the pins are placed.
   * - ``set_false_path -hold``
     - ``rst_n``, ``axil_rst_n``
     - The raw resets change at any time, so a hold check against ``clk`` has no meaning. The synchronizer takes care of a change close to the edge.

The resets have no input delay, so sign-off treats them as asynchronous inputs.
The sign-off configuration lists both as crossings of the scheme ``reset``.
``axil_rst_n`` is synchronized on ``clk`` as well, and the register-domain reset is made from it in the ``clk`` domain, so it enters ``clk_div2`` as an ordinary synchronous path.

There are no other exceptions, and in particular no false or multicycle path, no clock group and no disabled arc.
The case analysis of the two test ports is listed under Modes.

Checks
------

Each SDC is checked with ``signoff run --early`` on a netlist: every input and output has a delay, no endpoint is unconstrained, every register clock pin has a clock, every exception has a reason and matches a path, and the periods, uncertainty, derates, drivers, loads and port budgets are no easier than the specification's.
Both SDCs pass these checks on a netlist of the current RTL, with the chains not yet stitched.
Whether the budgets count from the mean arrival after the tree, and the slack in both modes, are judged only by a full sign-off run on the routed layout, which has not been made yet.
