Revision 1.2
============

Revision 1.2 (eco/rev_1_2.patch, commit 23dc38d) mends two faults of revision 1.1 seen at the ports.
Every figure here comes from the project's testbench under the simulator, in two states, on the patched copy's RTL (run ``rev12-bench``), and from the same testbench on revision 1.1's RTL with only ``BLOCK_ID`` set to the new value, so that no run fails on the ``ID`` read alone (run ``rev11-bench``).
The 3-lane figures come from copies of both with ``N_LANES`` set to 3.

Core readies in the reset edge
------------------------------

Revision 1.1 gated ``s_re_tready`` and ``sci_ready`` only by ``core_ready_q``, which the core reset clears.
The core reset reaches its logic through two synchronizer flops and two delay flops, so both readies fell one edge after the logic had been reset, and the RE beat and the SCI word taken on the fifth edge after ``rst_n`` fell were lost.
The register slave already dropped its readies two cycles ahead from ``transfer_hold``.
Revision 1.2 gates both readies by the synchronized core reset (``core_hold``), and both stay registered, so the last transfer is taken on the third edge.

The new case ``reset_held`` keeps RE beats and SCI words on their ports across a core reset, and the testbench refuses any transfer from the fourth edge through the sweep.
On revision 1.1::

  run 8 (+case=reset_held,core_reset): BENCH FAIL RE beat and SCI word taken on edge 4 of a core reset (case reset_held, op 75, cycle 9104, last mark 2)
  run 6 (+case=backpressure,tx_loopback ...): BENCH FAIL s_re_tready high on edge 4 of a core reset (case tx_loopback, op 60, cycle 9109, last mark 3)
  run 12 (+case=tx_loopback,loopback_resets,start_write): BENCH FAIL s_re_tready high on edge 4 of a core reset (case loopback_resets, op 162, cycle 37065, last mark 13)

Runs 6 and 12 fail on the tightened ready check at resets with nothing waiting; with the edge set back to 6 in a scratch copy they pass.

Drops and the report bound
--------------------------

Each dropped (peer, subchannel, port) was one update of the peer's counter word.
The state update takes one update at a time, and each drop of a claim touches the same one or two words, so each waited for the previous write-back to that word, and the walk stayed on the claim until its last drop had left.
Revision 1.2 counts a claim's drops on each port and sends one update with their number, and the state update adds it, saturating.
The reports are unchanged, since drops may be applied in any order.

The workload case now ends with a slot of 53 jobs and 11 drops and the two slots of colliding claims, and the testbench fails a run when a bound slot takes more than 24,000 cycles.
Cycles from the last RE beat to the summary beat:

.. list-table::
   :header-rows: 1

   * - Workload slot
     - Revision 1.1, 4 lanes
     - Revision 1.1, 3 lanes
     - Revision 1.2, 4 lanes
     - Revision 1.2, 3 lanes
   * - 1, 54 jobs
     - 21,241
     - 23,350
     - 21,241
     - 23,350
   * - 2, 54 jobs, back to back
     - 21,206
     - 23,352
     - 21,206
     - 23,352
   * - 3, 53 jobs, 11 drops
     - 21,293
     - 23,395
     - 21,293
     - 23,395
   * - 4, no job, 3,456 drops
     - 26,036
     - 26,036
     - 14,433
     - 14,433
   * - 5, 27 jobs, 1,701 drops
     - 29,248
     - 30,288
     - 17,600
     - 18,640

The 11 drops of slot 3 go to 11 different words, so revision 1.1 takes no longer on that slot. On revision 1.1::

  run 1 (+case=workload): BENCH FAIL report bound exceeded: workload slot 4 (tag 5, slot number 13) 26036 cycles, workload slot 5 (tag 6, slot number 14) 29248 cycles (case workload, op 546, cycle 138122, last mark 5)

On revision 1.2 all twelve runs pass, with ``FIGURE report_latency_cycles 21293`` for the workload.
``make bench-four-state``, ``make bench-random``, ``make eco-xcheck``, ``make eco-latency``, ``make race`` and the refusals ``xcheck-bad``, ``latency-bad`` and ``race-bad`` pass on it.

Synthesis
---------

Synthesis reports 79,939 cells and 19,042 registers for the patched copy (``make eco-synth``). Sign-off's count of the same netlist is 79,192 cells, against 79,259 for revision 1.1's, and revision 1.1 has 19,017 registers.

Not checked
-----------

- The summary's drop count is compared only up to its saturation at 127, and no slot reaches the peer counters' saturation at 65,535.
- The testbench judges "the previous slot has finished" by the previous summary beat's hand-over at the port. Workload slot 2 has 637 cycles to spare on it.
- Only the workload's slots are held to the bound. ``reset_held`` keeps no register access waiting through its reset.
- The testbench does not check how many state words a drop writes.
