Design review
=============

The plan was reviewed against the requirements before design work started, and again later by a second reading.
Each finding below was worked as a concrete case.
The fix is in the specification (Zamora-SLM plan and Zamora-SLM interface), and the last column names the testbench run or flow run that covers it.
Testbench runs are named by their case (``+case=NAME``), as the note Test cases lists them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - One peer on 6 subchannels finishes 6 jobs together. Their peer-state updates issue a cycle apart, and each reads the word before the previous one has written it, so 5 of 6 updates are lost. A rank-2 peer's two port jobs meet on one channel-state word the same way.
     - Results are applied in job order, and an update waits at the pipeline entry until every earlier update to a word it touches has written back (see R2-1). A write-back has priority on a bank.
     - ``same_peer``, checked against the model; assertions in ``zslm_state_update`` on the 7-cycle bound and the hazard rule
   * - DR-2
     - high
     - After power-up the state banks and the peer-ID table hold X, so report data, and through the term count also ``tvalid`` and ``tlast``, are unknown. A core reset in mid-slot leaves half-updated words.
     - The core reset sweeps all 18 state banks and the table (256 cycles) before the core's ports accept. A link insert clears the peer's state words.
     - four-state reset simulation (``make xcheck``); ``core_reset``
   * - DR-3
     - medium
     - ``rst_n`` is low for 20 cycles while the host writes a link entry. The register slave accepts the write while the logic behind it is in reset. A divider reset by the core reset would also stop ``axil_clk`` in mid-handshake.
     - The register slave holds ``awready``, ``wready`` and ``arready`` low while the core is in reset or sweeping, and answers a waiting link write with SLVERR. The divider stops only while both resets are asserted.
     - ``core_reset``, ``axil_reset``
   * - DR-4
     - medium
     - A (port 1000, subchannels 4 to 7), B (port 1001, 6 to 9) and C (port 1000, 7 to 10). A pairwise rule estimates A against B but drops A against C, and C then corrupts A's word.
     - Claims are resolved per subchannel and port over all claimants. One claimant is estimated, two or more are all dropped and counted. At most 54 jobs a slot.
     - ``collisions``
   * - DR-5
     - high
     - Two unicast links share source ID 0x3A with different destination IDs. A table indexed by source ID holds only one, and among 128 random source IDs about 27 peers cannot be entered.
     - The table is hashed on (source ID, destination ID) with an 8-place linear probe. An insert with no free place is refused and flagged.
     - ``links``
   * - DR-6
     - medium
     - The first stage budget of 560 ps left out the 5% OCV, so stages sized to it miss by 45 to 70 ps between distant flops.
     - Budgets of 490 ps between distant flops, 515 ps within one branch of the tree and 380 ps after an SRAM output.
     - placed timing at the slow corner with OCV (runs/)
   * - DR-7
     - medium
     - The worst case fits the 24,000-cycle bound at 3 or more lanes but not at 2, which the requirements accept.
     - A floor of 3 lanes. ``N_LANES`` is set from the synthesized cell count.
     - ``workload`` (``report_latency_cycles``)
   * - DR-8
     - high
     - A job on subchannel 26 starts 4,720 Gold-sequence steps from ``c_init`` for each of 4 DMRS symbols. Stepping one bit a cycle adds about 28,000 cycles a lane, and the slot misses the bound.
     - Each lane's generator jumps ahead with constant GF(2) step matrices (1600 steps, then 120 steps per subchannel) for all four symbols at once, within 32 cycles of set-up.
     - ``high_subch``, checked against the model; ``workload``
   * - R2-1
     - high
     - Update A to a word enters at cycle 0 and writes at cycle 6. Update B to the same word enters at cycle 4, which the rule of 3 cycles with forwarding from stage 4 allowed. B reads the old word and its write erases A's result.
     - Forwarding is removed. An update waits until the previous update to the same word has written back.
     - ``same_peer``; assertion in ``zslm_state_update``
   * - R2-2
     - high
     - Both resets are released together at power-up. The divider was stopped while both were asserted, so the register domain's synchronizer keeps its random power-up value and the register slave is never reset.
     - The register-domain reset is made in the ``clk`` domain and held for 8 ``clk`` cycles after the divider starts.
     - four-state reset simulation (``make xcheck``); ``axil_reset``
   * - R2-3
     - high
     - Nothing closes a slot's SCI list. A's SCI arrives before the last RE and B's 300 cycles after it, on the same port. A is estimated as the only claimant and B is counted in the next slot.
     - Every SCI word carries a slot tag, and an end marker closes the list. Estimation starts on the last RE and the end marker. Words with another tag are discarded as stale.
     - ``errors`` (stale tags), ``collisions``
   * - R2-4
     - high
     - The host gives peer index 5 to another vehicle while a job for the old vehicle runs. The clear happens, then the old job writes its result to index 5.
     - Lookups happen at the slot's start, and a link operation runs only while no slot is being processed. A ``LINK_CMD`` write is answered when its operation has finished.
     - ``reg_during_slot``
   * - R2-5
     - medium
     - The core-clock port budgets had no reference edge. Counted from the ``clk`` pin, 380 ps of insertion delay leaves the report outputs 76 ps short.
     - Budgets count from the mean clock arrival at the block's registers. The integration notes give that latency as a requirement on the neighbours' clock.
     - sign-off timing (``sdc`` and ``clocks`` checks); Integration notes, section Clocks

Every testbench run named above passes on the frozen RTL (commit cea9970), in the sign-off bench, gate-level and mutant checks of the first whole sign-off run (run record First whole sign-off).
The assertions named above are in the RTL and hold in those runs.
The four-state reset check (``make xcheck``) passes, and fails as it should on the planted fault ``tests/faults/report_tvalid_reset.patch``.
The planted faults ``state_spacing_three.patch`` (the rule that R2-1 broke) and ``collision_pairwise.patch`` (the pairwise rule of DR-4) each fail the bench in sign-off's fault check.
DR-6 is closed by the routed layout: slow-corner setup slack is +19.0 ps with OCV and uncertainty in sign-off.
DR-7 is closed at 4 lanes with 21,241 cycles of 24,000. The requirements accept 2 lanes, which cannot meet the bound; this conflict stays recorded here.
