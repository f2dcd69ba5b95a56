Zamora-SLM interface
====================

Zamora-SLM (``zamora_slm``) takes the DMRS resource elements (REs) and the decoded SCIs of each received sidelink slot, estimates every claimed channel, keeps per-peer channel state, and sends one report a slot with a hypothetical BLER for each active unicast peer under 16 MCS hypotheses.
This note gives what is seen at the ports and registers.
The algorithms and their fixed-point rules are in the Zamora-SLM plan, section Arithmetic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.41 GHz (709 ps). Everything but the register slave runs on it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous. Synchronized by two flops on ``clk``.
   * - ``axil_clk``
     - out
     - Register clock, ``clk`` divided by 2 (1,418 ps), forwarded for the AXI4-Lite master. It is high for half a ``clk`` period (354 ps) in every 1,418 ps, so the master must use its rising edge only.
   * - ``axil_rst_n``
     - in
     - Register-domain reset, active low, asynchronous.

Both resets must be held for at least 8 ``clk`` cycles with ``clk`` running.
``axil_clk`` stops only while both resets are asserted together.
A reset of either domain alone leaves ``axil_clk`` running.

Slot processing
---------------

A slot is handled in this order:

1. Intake. RE beats are written to the RE banks and SCI words are stored, each as it arrives. The SCI list is closed by its end marker and the RE data by ``s_re_tlast``.
2. Start. Processing of the slot starts once both have arrived, the previous slot has finished, and no link operation is executing.
3. Skip check. If the latest transmit mask marks the slot's tag and ``CONFIG.tx_loopback`` is 0, the slot is skipped and only its summary beat is sent. While ``tx_loopback`` is 1 (revision 1.1), no slot is skipped.
4. Lookup. Each stored claim's (source ID, destination ID) is looked up in the peer-ID table.
5. Collision resolution and estimation. Each (subchannel, DMRS port) pair with exactly one claimant is estimated as a job, if that claimant's link is in the table. Pairs with two or more claimants are dropped for all of them, and each dropped pair of a known peer is counted in that peer's state.
6. State update. Each job result is filtered into the peer's channel-state and peer-state words, in job order.
7. SINR and report. For every active peer in index order the block computes 16 BLER values and sends a record. A summary beat with ``m_rpt_tlast`` ends the slot's report.

The RE stream of the next slot is held off (``s_re_tready`` low) from the current slot's ``s_re_tlast`` until the current slot's estimation has read its last RE, or the slot is skipped.
The SCI link is held off (``sci_ready`` low) from the current slot's end marker until the slot's last job has been dispatched, or the slot is skipped.
A slot's report is complete within 24,000 ``clk`` cycles of its last RE beat when ``m_rpt_tready`` is held high and the slot can start at its last RE beat (the previous slot has finished by then).

RE stream (AXI4-Stream slave)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_re_tdata[127:0]``
     - in
     - Four REs. RE ``j`` of the beat is in bits ``[32j+31:32j]``, with I in the low 16 bits and Q in the high 16 bits, both two's complement from -32,767 to 32,767 (-32,768 is not used).
   * - ``s_re_tvalid``
     - in
     - Beat valid.
   * - ``s_re_tready``
     - out
     - Beat accepted when high together with ``s_re_tvalid``.
   * - ``s_re_tlast``
     - in
     - Last beat of the slot.
   * - ``s_re_tuser``
     - in
     - First beat of the slot.

A slot's RE data is 8 blocks, sent in order of block index ``p = 4 * antenna + symbol`` (antenna 0 to 1, DMRS symbol 0 to 3).
Each block holds the DMRS REs of the configured band in increasing frequency, six a PRB (comb 0 of DMRS type 1), which is ``15 * N_SUBCH`` beats.
DMRS RE ``m`` of a block (m from 0 at the band's lowest subcarrier) is RE ``m mod 4`` of beat ``m / 4``.
A slot is therefore ``120 * N_SUBCH`` beats (3,240 at 27 subchannels).

- The beat with ``s_re_tlast`` ends the slot's RE data.
- A beat with ``s_re_tuser`` restarts the beat count at 0 for a new slot.
- The beat after ``s_re_tlast`` is beat 0 of the next slot, with or without ``s_re_tuser``.
- Beats past ``120 * N_SUBCH`` are accepted and discarded.
- The ingest maps a slot's beats with the ``n_subch`` of its first beat, and processing uses the value at the slot's start, so ``n_subch`` must not change from a slot's first RE beat until the slot starts.
- If ``s_re_tlast`` arrives on a beat other than number ``120 * N_SUBCH - 1``, or ``s_re_tuser`` arrives on a beat other than the first, ``STATUS.re_framing`` is set and the slot's summary beat has its framing flag set. The slot is still processed. Places that the slot did not write hold older data.

SCI link (valid/ready slave)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``sci_data[63:0]``
     - in
     - One SCI word, below.
   * - ``sci_valid``
     - in
     - Word valid.
   * - ``sci_ready``
     - out
     - Word accepted when high together with ``sci_valid``.

.. list-table:: SCI word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``src_id``
     - Source layer-1 ID
   * - 23:8
     - ``dst_id``
     - Destination layer-1 ID
   * - 28:24
     - ``first_subch``
     - First subchannel of the claim
   * - 33:29
     - ``num_subch``
     - Number of subchannels claimed (0 claims nothing)
   * - 35:34
     - ``port_mask``
     - DMRS ports used: bit 0 port 1000, bit 1 port 1001, both for rank 2
   * - 51:36
     - ``n_id``
     - DMRS scrambling identity (PSCCH CRC, 16 bits)
   * - 54:52
     - ``slot_tag``
     - Tag of the slot the word belongs to (slot number modulo 8)
   * - 61:55
     - ``slot_num``
     - Slot number within the frame, used in the DMRS sequence (read from the end marker)
   * - 62
     - reserved
     - Ignored
   * - 63
     - ``end``
     - End marker. Closes the slot's list. Its claim fields are ignored.

- Claims are stored in arrival order, up to 64 a slot. Further claims are discarded, and the slot's summary and ``STATUS.sci_overflow`` flag it.
- At the end marker, stored claims whose ``slot_tag`` differs from the marker's are discarded and counted as stale (``STATUS.sci_stale``, and the summary).
- Subchannels at or above ``N_SUBCH`` are ignored, so a claim is clipped to the configured band.
- A slot with no claims is still closed by its end marker, and its report holds every active peer.

Timer
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tmr_slot``
     - in
     - Slot strobe, one ``clk`` cycle. Loads the transmit mask.
   * - ``tmr_tx_mask[7:0]``
     - in
     - Bit ``t`` is 1 if the UE transmitted in the slot whose tag is ``t``. Sampled when ``tmr_slot`` is high.

The mask register resets to 0.
The skip check reads the mask register and ``CONFIG.tx_loopback`` as they are in the cycle that the slot's processing starts.
A slot whose tag the mask marks is skipped only if ``tx_loopback`` is 0 in that cycle (see Transmit loopback).

Report stream (AXI4-Stream master)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``m_rpt_tdata[63:0]``
     - out
     - Report beat, below.
   * - ``m_rpt_tvalid``
     - out
     - Beat valid. Once high, it stays high with the beat unchanged until accepted.
   * - ``m_rpt_tready``
     - in
     - Beat accepted when high together with ``m_rpt_tvalid``.
   * - ``m_rpt_tlast``
     - out
     - High on the slot's summary beat only.

A slot's report is a record for each active peer in increasing peer index, then one summary beat.
A record is 8 beats: a header beat, four BLER beats, the peer-state correlation words of DMRS ports 1000 and 1001, and a counter beat.
BLER beat ``b`` (0 to 3) holds the values of MCS ``4b`` to ``4b+3``, MCS ``4b`` in bits ``[15:0]``.
The correlation beat of port ``q`` is the peer-state bank 0 word ``{peer, q}`` as the plan defines it (``tr_f``, ``ti_f``, ``fr_f``, ``fi_f`` from bit 0 up).
The counter beat holds, from bit 0 up, ``estimates`` and ``drops`` of port 1000 and then of port 1001, 16 bits each.
A BLER value is the block error rate times 65,535, rounded as the plan gives, or ``0xFFFF`` for a peer that has no valid subchannel.
A skipped slot sends its summary beat alone.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - peer index
   * - 7
     - 0
   * - 12:8
     - number of valid subchannels used (0 to 27)
   * - 15:13
     - slot tag
   * - 59:16
     - 0
   * - 63:60
     - ``0x1``

.. list-table:: Summary beat
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - claims stored (0 to 64), stale ones included
   * - 7
     - slot skipped (transmit slot); 0 for a slot that ``tx_loopback`` let through
   * - 14:8
     - jobs estimated (0 to 54)
   * - 15
     - claims overflowed
   * - 22:16
     - dropped (peer, subchannel, port) claims of known peers, saturating at 127
   * - 23
     - RE framing error
   * - 31:24
     - peers reported (0 to 128)
   * - 34:32
     - slot tag
   * - 41:35
     - slot number
   * - 48:42
     - stale claims discarded
   * - 59:49
     - 0
   * - 63:60
     - ``0xF``

Registers (AXI4-Lite slave on ``axil_clk``)
-------------------------------------------

The ports are ``s_axil_awaddr[7:0]``, ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[7:0]``, ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid`` and ``s_axil_rready``.
AWPROT and ARPROT are not implemented.
Address bits 1:0 are ignored.

- One write and one read are handled at a time. A write address and its data are taken in the same cycle, once both are valid and no write response is waiting. A read address is taken when no read response is waiting.
- A ready rises on the ``axil_clk`` edge that first sees its valid (both valids for a write), and the transfer is taken on the next ``axil_clk`` edge.
- ``s_axil_wstrb`` selects the bytes written. A write to a read-only field or an unmapped address is ignored and answered OKAY. A read of an unmapped address returns 0 with OKAY.
- A write to ``LINK_CMD`` is answered only when its link operation has finished. An operation waits for the current slot's processing to end, up to about 24,000 ``clk`` cycles while ``m_rpt_tready`` is high. A stalled report holds the operation, and every write behind it, for as long as it stalls. Reads go on.
- Every write to ``LINK_CMD`` starts an operation, whatever ``s_axil_wstrb``. The fields of bytes not written keep their last value.
- Reserved bits read 0.
- ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low while either domain is in reset and while the core sweeps its memories.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5A53_4C03
     - Block identity and version: 0x5A53_4C03 in revision 1.2 (0x5A53_4C02 in revision 1.1, 0x5A53_4C01 in revision 1.0)
   * - 0x04
     - ``CONFIG``
     - RW
     - 0x0000_331B
     - [4:0] ``n_subch``, subchannels in the band (values 0 and above 27 act as 27 and read back as written); [10:8] ``k_cs``, channel-state filter shift; [14:12] ``k_ps``, peer-state filter shift; [16] ``tx_loopback``, 1 turns the transmit-slot skip off (revision 1.1; reserved in revision 1.0, read as 0 and written without effect)
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``core_ready`` (RO); [1] ``slot_busy`` (RO); [2] ``link_busy`` (RO); [8] ``insert_refused``; [9] ``re_framing``; [10] ``sci_overflow``; [11] ``sci_stale``; [12] ``link_abandoned``. Bits 8 to 12 are sticky and cleared by writing 1.
   * - 0x0C
     - ``LINK_ID``
     - RW
     - 0
     - [7:0] ``src_id``; [23:8] ``dst_id``
   * - 0x10
     - ``LINK_CMD``
     - RW
     - 0
     - Write: [6:0] ``peer``; [8] ``insert`` (1 insert, 0 remove). Read: the last command's fields, [16] ``done``, [17] ``failed`` (insert refused or remove not found), [31:24] ``place``. ``done``, ``failed`` and ``place`` read 0 from the write until the operation finishes, and ``place`` reads 0 after a failed operation
   * - 0x14
     - ``SLOTS``
     - RO
     - 0
     - [15:0] slots processed and not skipped, those that ``tx_loopback`` let through included; [31:16] slots skipped (both wrap)

``CONFIG`` is sampled when a slot's processing starts, so a write during a slot takes effect from the next slot.
``slot_busy`` is 1 from a slot's start to its summary beat.
``link_busy`` is 1 from a ``LINK_CMD`` write until ``s_axil_bvalid`` rises for it.
The ``SLOTS`` counters are cleared by the core reset.
An event while the register domain is in reset is not recorded in ``STATUS``.
Where a clear and the event that sets a ``STATUS`` bit meet on one ``axil_clk`` edge, the bit stays set.

Transmit loopback (revision 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modem's factory test receives the UE's own transmissions through an RF loopback.
The transmit mask marks the tags of those slots, and revision 1.0 skips every such slot, so it reports nothing in that test.
``CONFIG.tx_loopback`` turns the skip check off.
While it is 0 the block behaves as revision 1.0, apart from the ``ID`` value.

``tx_loopback`` is written with the other ``CONFIG`` fields in a flop of the register slave on ``axil_clk`` and reaches the core as a level, as ``n_subch``, ``k_cs`` and ``k_ps`` do.
It lies in byte 2, so a write changes it only with ``s_axil_wstrb[2]`` high; a write with ``s_axil_wstrb`` 0x3 leaves it as it was.
A slot's start is one ``clk`` cycle, the start cycle; a register changes on the ``axil_clk`` rising edge at which its write is taken (``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wvalid`` and ``s_axil_wready`` high), which is also a ``clk`` rising edge.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Outcome for ``tx_loopback``
   * - A slot's processing starts
     - The skip check reads ``tx_loopback`` as the register holds it in the start cycle, together with the mask register, ``n_subch``, ``k_cs`` and ``k_ps``. With 1, a slot whose tag the mask marks is processed and reported like any other slot: lookup, estimation, a record for each active peer, and a summary beat with bit 7 clear and bits 31:24 giving the peers reported. ``SLOTS[15:0]`` counts it when its summary beat is handed to the report stream, and the RE stream and SCI link are held off as for a processed slot. With 0, the slot is skipped as in revision 1.0. The decision, skipped or processed, holds until the slot's summary beat. While ``m_rpt_tready`` is low, the hand-over (and so the ``SLOTS`` count and the fall of ``STATUS.slot_busy``) can lead the beat at the port by up to two beats.
   * - A ``CONFIG`` write taken in the start cycle
     - The write is taken on the edge that ends the start cycle, so the register still holds the old value during that cycle: the slot uses the old value and the new one applies from the next slot. A slot that starts in the ``clk`` cycle after that edge, or later, uses the new value. Because ``axil_clk`` rises on every other ``clk`` edge, a slot that starts in either ``clk`` cycle of the ``axil_clk`` cycle ending with the write's edge uses the old value.
   * - An AXI4-Lite write during a slot
     - The write is taken and answered as any ``CONFIG`` write. A read taken on the same ``axil_clk`` edge as the write returns the old value, and a read taken on a later edge returns the new one. The slot in progress keeps the decision of its start cycle; the new value applies from the next slot's start. ``STATUS.slot_busy`` tells whether a slot is in progress.
   * - Core reset (``rst_n``) alone
     - ``tx_loopback`` keeps its value, as all register contents do. The slot in progress is lost. The mask register returns to 0, so no slot is skipped until a ``tmr_slot`` strobe after the sweep loads a mask that marks its tag. AXI4-Lite transfers are held off during the reset and the sweep, so the field cannot change then. The first slot after the sweep uses the value kept.
   * - Register-domain reset (``axil_rst_n``) alone
     - ``tx_loopback`` returns to 0 with the other ``CONFIG`` fields at the first ``axil_clk`` rising edge on which the register domain is in reset. The reset passes two synchronizer flops and two delay flops on ``clk``, so that is the fifth or sixth ``clk`` rising edge after ``axil_rst_n`` falls (one more if the synchronizer takes the fall an edge late). The core keeps processing: a slot whose start cycle ends at or before that edge keeps the old value, and one whose start cycle begins at or after it uses 0, in reset or after it, so transmit slots are skipped again until ``tx_loopback`` is written to 1.
   * - Both resets together
     - ``tx_loopback`` is 0 once ``axil_clk`` runs again (the register domain sees at least 4 of its edges in reset), before the sweep ends, so no slot uses a value from before the reset. At power-up it is 0.
   * - First access after the core reset
     - The AXI4-Lite ports accept again when ``STATUS.core_ready`` rises after the sweep. A read of ``CONFIG`` returns ``tx_loopback`` as it was before the reset.
   * - First access after the register-domain reset
     - The register reset ends 10 ``clk`` rising edges after the synchronized release (8 of stretch and 2 of delay), 12 after ``axil_rst_n`` rises. If the core is ready, the first address is then taken on the second ``axil_clk`` edge at the earliest, 15 or 16 ``clk`` edges after ``axil_rst_n`` rises with the ``axil_clk`` phase. A read of ``CONFIG`` returns 0x0000_331B, so ``tx_loopback`` is 0; a write of 1 applies from the first slot whose start cycle begins at or after the write's edge.

Revision 1.0 has no ``tx_loopback``: bit 16 of ``CONFIG`` is reserved, reads 0 and ignores writes, and ``ID`` reads 0x5A53_4C01.
Software tells the revisions apart by ``ID`` and should write 0 to reserved bits, since in revision 1.1 a write of ``CONFIG`` with bit 16 set and ``s_axil_wstrb[2]`` high turns the skip off.

Peer-ID table and link operations
---------------------------------

The table has 256 places.
A link (``src_id``, ``dst_id``) hashes to place ``h = src_id ^ dst_id[7:0] ^ dst_id[15:8]`` and may lie in places ``h`` to ``h + 7`` (modulo 256).

- Insert. If the link is already in its 8 places, its peer index is replaced. Otherwise the lowest free place of the 8 takes it. With no free place the insert is refused: ``failed`` and ``STATUS.insert_refused`` are set and nothing changes. A successful insert clears the peer's channel-state and peer-state words and marks the peer active. ``place`` returns the place used.
- Remove. If the link is found, its place is freed and its peer is marked inactive. Otherwise ``failed`` is set. The ``peer`` field of a remove is not used.
- An insert that replaces a link's peer index marks the new peer active and leaves the old peer's flag as it was.
- The 8 places are probed in order ``h``, ``h + 1`` and so on, wrapping past 255, and "lowest free place" means the first free one in that order.
- A lookup reads the 8 places in order and takes the first valid match.
- The block does not check that peer indices are unique. Two links with one peer index update the same state.

Link operations and lookups never meet on the table, because an operation executes only while no slot is being processed, and a slot does not start while an operation executes.
A ``LINK_CMD`` write taken on an ``axil_clk`` edge goes before a slot whose start cycle begins on the next ``axil_clk`` edge or later. A slot whose start cycle begins earlier goes first, and the operation waits for it.

Reset behaviour
---------------

No port accepts a transfer while the logic behind it is in reset.

Core reset (``rst_n`` low):

- ``rst_n`` passes two synchronizer flops and two delay flops on ``clk``, so the core logic is in reset from the fifth ``clk`` rising edge after ``rst_n`` falls (one edge later if the synchronizer takes the fall an edge late). ``s_re_tready`` and ``sci_ready`` fall on the third edge, so the core ports take nothing from the fourth, and ``m_rpt_tvalid`` falls on the fifth. All three stay low until the sweep ends.
- ``tmr_slot`` is ignored while ``STATUS.core_ready`` is 0.
- After release the core clears all 18 state banks and the peer-ID table, one address a cycle, 256 cycles. ``STATUS.core_ready`` then rises and the core ports accept transfers.
- Any slot in progress is lost. Its report stops where it was, without a summary beat.
- The register domain holds off new AXI4-Lite transfers while the core is in reset or sweeping. A ``LINK_CMD`` write waiting for its operation is answered with SLVERR, including one whose operation had finished but whose response had not been given when the core logic entered reset, and ``STATUS.link_abandoned`` is set. Register contents are kept, ``CONFIG.tx_loopback`` included.

Register-domain reset (``axil_rst_n`` low):

- All AXI4-Lite ready and valid outputs are low, and registers return to their reset values (``CONFIG.tx_loopback`` to 0, see Transmit loopback), except ``SLOTS``, which counts in the core and keeps its value.
- A link operation that the core has started is completed, and its response is discarded. One that it has not started is cancelled.
- The core keeps processing, with the configuration that it sampled at the slot's start.

Both resets together also stop ``axil_clk``. At power-up the register domain is held in reset for at least 4 ``axil_clk`` edges after ``axil_clk`` starts.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``test_mode``
     - in
     - 0 in functional mode. 1 in scan shift and capture: ``axil_clk`` then runs at the ``clk`` rate, so every chain shifts on ``clk``.
   * - ``scan_en``
     - in
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs. They are driven low until the chains are stitched in layout.
