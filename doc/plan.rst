Zamora-SLM plan
===============

Zamora-SLM is the sidelink channel-quality monitor of an NR V2X modem, one flat level ``zamora_slm`` in ASAP7 at 1.41 GHz (709 ps).
It holds 35 SRAM macros and about 82,000 standard cells.
There are no hardened partitions, so sign-off timing is already flat and needs no script of our own.
This note is the specification: units, memories, arithmetic, clocks, modes, floorplan and budgets.
The RTL is frozen at commit cea9970, after the first layout and sign-off run asked for no RTL change. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.
The ports, registers and ordering rules are in the Zamora-SLM interface note.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_clocks``
     - ``zslm_clocks``
     - divider clock gate, forwarded clock, reset synchronizers, register-domain reset stretch
   * - ``u_regs``
     - ``zslm_regs``
     - AXI4-Lite slave and registers on ``clk_div2``, link-operation handshake
   * - ``u_sched``
     - ``zslm_scheduler``
     - SCI intake, peer-ID table (``u_pid_ram``), link operations, transmit-slot skip, collision resolution, job dispatch, phase sequencing, reset sweep
   * - ``u_ingest``
     - ``zslm_ingest``
     - RE stream, bank write addressing, framing checks
   * - ``u_re_read``
     - ``zslm_re_read``
     - the 16 RE banks, rotating read schedule, RE select and crossbar into the lanes
   * - ``u_lane[i]``
     - ``zslm_lane``, ``zslm_dmrs_gen``
     - despread, smoothing, powers and correlations; one DMRS generator a lane with jump-ahead
   * - ``u_state``
     - ``zslm_state_update``
     - the 18 state banks, read, update and write-back in job order, clears and sweep
   * - ``u_sinr``
     - ``zslm_sinr``
     - 4 engine lanes, exponential, logarithm and BLER tables
   * - ``u_report``
     - ``zslm_report``
     - record and summary beats on the report stream

SRAMs, clock gates and synchronizers are reached only through wrappers: ``zslm_sram_256x128``, ``zslm_sram_256x64``, ``zslm_sram_256x32``, ``zslm_clock_gate`` and ``zslm_sync``.
Every SRAM input comes straight from a flop and every SRAM output goes straight into a flop, so macro paths stay short and their hold can be fixed in the pin channel.

The lane count ``N_LANES`` is a parameter of ``zamora_slm``, from 3 to 8.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Word
     - Organization
   * - RE banks
     - ``fakeram_256x128``
     - 16
     - 4 REs
     - bank ``2p + half``, with ``p = 4 * antenna + symbol``; quad ``q`` of block ``p`` is in half ``q / 256`` at address ``q mod 256``
   * - peer-ID table
     - ``fakeram7_256x32``
     - 1
     - link entry
     - place from the hash; entry = [31] valid, [30:23] src_id, [22:7] dst_id, [6:0] peer
   * - channel-state banks
     - ``fakeram_256x64``
     - 16
     - one peer and subchannel
     - bank ``subch[3:0]``, address ``{peer, subch[4]}``
   * - peer-state banks
     - ``fakeram_256x64``
     - 2
     - one peer and DMRS port
     - address ``{peer, port}``; bank 0 holds correlations, bank 1 counters

Every macro is single-port, so the sharing rules are fixed here.

- RE banks. Ingest writes and lanes read in different phases of a slot (interface, Slot processing).
- Lane reads. A free-running 3-bit count ``t`` is shared by all lanes. Lane ``i`` reads block ``(t + i) mod 8`` at cycle ``t``, so no two lanes read one bank in a cycle for up to 8 lanes.
- State banks. The state update owns them during estimation, the SINR engine during its phase, and the scheduler's clears and the sweep otherwise. The phases never overlap.
- Same-address updates. An update is held at the pipeline entry until every earlier update to any word it touches has written back. There is no forwarding. A write-back has priority on a bank, and a read that meets it waits a cycle.
- Peer-ID table. Link operations and lookups never overlap (interface, Peer-ID table).
- Initial contents. SRAMs hold no defined value after power-up. The core reset sweep writes zero to every address of the 18 state banks and the table.

Arithmetic
----------

This section is the reference for the RTL and for the model.
Integers are exact, ``>>`` on a signed value is an arithmetic shift (floor), and ``clamp(x, lo, hi)`` limits ``x`` to the range.

Log function
~~~~~~~~~~~~

``L(x)`` for an unsigned ``x`` gives ``16 * log2(x)`` in 1/16 units.
``L(0) = 0``.
Otherwise ``e`` is the position of the leading one, ``f`` the 4 bits below it (zeros shifted in where ``e < 4``), and ``L(x) = 16 * e + LT[f]``.

``LT = [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15]``, which is ``round(16 * log2(1 + f / 16))``.

DMRS sequence
~~~~~~~~~~~~~

A job's DMRS uses the Gold sequence of 3GPP TS 38.211 (section 5.2.1) with ``Nc = 1600``, one sequence for each DMRS symbol ``s`` (0 to 3) at slot symbol ``l = [1, 4, 7, 10][s]``:

- ``P = ((14 * slot_num + l + 1) * (2 * n_id + 1)) mod 2**14``
- ``c_init = P * 2**17 + 2 * n_id``
- ``x1`` starts at 1 followed by 30 zeros, ``x2`` at the bits of ``c_init`` (bit ``i`` is ``x2(i)``)
- ``c(n) = x1(n + 1600) ^ x2(n + 1600)``

DMRS RE ``m`` of the band uses ``c(2m)`` and ``c(2m + 1)``.
A job on subchannel ``sc`` starts at ``m = 60 * sc``, so its generator starts 1600 + 120 sc steps from the initial states.
Each lane's generator jumps there with constant GF(2) step matrices (one for 1600 steps, one for 120 steps applied ``sc`` times), for all four symbols at once, so set-up takes at most 32 cycles against 480 for the job.

Lane
~~~~

A job is one peer on one subchannel ``sc`` and one DMRS port ``port``.
For each block ``p = 4a + s`` and each ``k`` from 0 to 59, with ``m = 60 * sc + k`` and ``y`` the RE (I, Q):

- ``A = 1 - 2 c(2m)`` and ``B = 1 - 2 c(2m + 1)``, from symbol ``s``'s sequence
- ``zr = A * yI + B * yQ`` and ``zi = A * yQ - B * yI`` (17 bits)
- for port 1 (1001) and odd ``k``, ``zr`` and ``zi`` are negated (frequency OCC)

Smoothing sums each pair of REs, ``j`` from 0 to 29:

- ``hr[p][j] = (zr[2j] + zr[2j+1]) >> 2`` and ``hi`` alike (16 bits signed)

The job's sums run over all ``p`` and ``j``:

- ``S = sum(hr**2 + hi**2)`` (40 bits unsigned)
- for ``j >= 1``: ``dr = (hr[p][j] - hr[p][j-1]) >> 1``, ``di`` alike, and ``N = sum(dr**2 + di**2)``
- for ``j >= 1``: ``Tr = sum(hr[p][j] * hr[p][j-1] + hi[p][j] * hi[p][j-1])`` and ``Ti = sum(hi[p][j] * hr[p][j-1] - hr[p][j] * hi[p][j-1])``
- for ``s >= 1``: ``Fr = sum(hr[p][j] * hr[p-1][j] + hi[p][j] * hi[p-1][j])`` and ``Fi = sum(hi[p][j] * hr[p-1][j] - hr[p][j] * hi[p-1][j])``

``Tr``, ``Ti``, ``Fr`` and ``Fi`` are 40 bits signed.
No sum can overflow.
The order in which a lane forms the terms is free.

State update
~~~~~~~~~~~~

A job result updates its channel-state word (peer, sc) and its peer-state words (peer, port) in both banks.

.. list-table:: Channel-state word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``sig_f``, filtered ``16 * L(S)``
   * - 31:16
     - ``noise_f``, filtered ``16 * L(N)``
   * - 62:32
     - 0
   * - 63
     - ``valid``

- If ``valid`` is 0: ``sig_f = 16 * L(S)``, ``noise_f = 16 * L(N)`` and ``valid = 1``.
- Otherwise: ``sig_f += (16 * L(S) - sig_f) >> k_cs`` and ``noise_f`` alike.
- The number of estimates is kept per peer and port in the peer-state words, not per subchannel.

.. list-table:: Peer-state words
   :header-rows: 1

   * - Bank
     - Bits
     - Field
   * - 0
     - 15:0, 31:16
     - ``tr_f``, ``ti_f``, filtered timing correlation
   * - 0
     - 47:32, 63:48
     - ``fr_f``, ``fi_f``, filtered frequency-offset correlation
   * - 1
     - 15:0
     - ``estimates``, saturating at 65,535
   * - 1
     - 31:16
     - ``drops``, saturating at 65,535
   * - 1
     - 63:32
     - 0

``norm16(a, b)`` scales a complex value to 16 bits: with ``e`` the bit length of ``max(|a|, |b|)`` (0 for 0), ``sh = max(0, e - 15)`` and the result is ``(a >> sh, b >> sh)``.

- A job: ``(tr, ti) = norm16(Tr, Ti)`` and ``(fr, fi) = norm16(Fr, Fi)``. If ``estimates`` is 0 the four fields take these values, otherwise ``tr_f += (tr - tr_f) >> k_ps`` and the others alike. ``estimates`` counts up.
- A drop update adds its number of dropped pairs to ``drops``, saturating. A drop touches only bank 1.

Job results are applied in job order, because the filters do not commute.
Drops may be applied in any order.

SINR engine
~~~~~~~~~~~

For an active peer and each MCS ``mc`` (0 to 15), over the valid channel-state words of subchannels 0 to ``n_subch - 1``:

- ``snr = (sig_f - noise_f) >> 4``
- ``x = clamp(snr - LB[mc], -128, 127)``
- ``term = E[x + 128]``, with ``E[i] = min(65535, floor(65536 * exp(-2 ** ((i - 128) / 16)) + 0.5))``
- ``acc`` is the sum of terms and ``n`` their number

If ``n`` is 0, the BLER is ``0xFFFF``. Otherwise:

- ``avg = clamp((acc * RC[n]) >> 16, 1, 65535)``, with ``RC[n] = floor(65536 / n + 0.5)``
- ``u = 256 - L(avg)``
- ``lsnr = LB[mc] + L(u) - 72``, the effective SINR as ``16 * log2`` (EESM)
- ``d = clamp(lsnr - C50[mc], -32, 31)``
- ``BLER = BT[d + 32]``, with ``BT[i] = floor(65535 / (1 + exp((i - 32) / 4)) + 0.5)``

``LB = [9, 11, 12, 14, 16, 29, 35, 39, 43, 47, 53, 59, 64, 68, 71, 74]`` is ``16 * log2(beta)`` for the EESM factors 1.5 to 25.
``C50 = [-32, -24, -16, -8, 0, 11, 19, 27, 35, 43, 53, 61, 69, 77, 85, 93]`` is the 50% point of each MCS, -6 dB to 17.5 dB, in the same units.
The tables ``E`` and ``BT`` are generated from these formulas by ``model/zslm_tables.py``, which writes ``rtl/zslm_tables.svh``.

The engine's 4 lanes take MCS ``4g`` to ``4g + 3`` of one peer in pass ``g``, one subchannel word a cycle, so a peer takes ``4 * n_subch`` cycles.
The engine also reads the peer's four peer-state words for its record while the passes run.

Job order and collisions
~~~~~~~~~~~~~~~~~~~~~~~~

- Claims are the slot's stored SCI words that survive the tag check, in arrival order.
- A claim covers subchannels ``first_subch`` to ``first_subch + num_subch - 1`` below ``n_subch`` on each port of its mask.
- ``owners[sc][port]`` counts the claims that cover (sc, port).
- Jobs are made for each claim whose link is in the table, for each subchannel of it in increasing order, and for port 0 before port 1, wherever ``owners`` is 1. This is the job order.
- A drop is counted for each such claim, subchannel and port where ``owners`` is 2 or more. A claim's drops on one port go to the state update as one update with their number, since they all count in the same word.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk``
     - port ``clk``, west edge
     - 709 ps (func), 10 ns (shift)
     - everything but the register domain, all 35 SRAMs
   * - ``clk_div2``
     - output of the divider clock gate in ``u_clocks``
     - 1,418 ps
     - ``u_regs``
   * - ``axil_clk``
     - ``clk_div2`` forwarded on port ``axil_clk``, east edge
     - 1,418 ps
     - the register master outside

- The divider is an ICG whose enable toggles every ``clk`` cycle, so ``clk_div2`` rises on every other ``clk`` edge and is high for the high phase of that ``clk`` cycle (354 ps). Its test enable is ``test_mode``, which makes ``clk_div2`` equal to ``clk`` for scan without a clock multiplexer.
- The clocks are related and none is asynchronous. Paths between ``clk`` and ``clk_div2`` are timed at the fast period with no exception.
- ``rst_n`` and ``axil_rst_n`` are each synchronized by two flops on ``clk``, and two more delay each reset to its logic. The logic behind uses synchronous reset, since no ASAP7 scan flop has an asynchronous reset.
- The readies of every port fall from the synchronized reset, two cycles before the logic behind them is reset, so that no port takes a transfer on the edge that resets its logic.
- The divider toggle is held only while both synchronized resets are asserted. The register-domain reset is made in the ``clk`` domain from the synchronized ``axil_rst_n`` and held for 8 ``clk`` cycles after the divider starts, so the register domain always sees at least 4 ``clk_div2`` edges of reset.
- Mode ``func``: ``scan_en = 0`` and ``test_mode = 0`` by case analysis. Mode ``shift``: ``scan_en = 1``, ``test_mode = 1`` and ``clk`` at 10 ns.
- Clock gates. Each lane and the SINR engine sit behind a ``zslm_clock_gate`` (ICG) whose test enable is ``scan_en``.
- Scan. 16 chains, balanced, stitched by location after the first global placement. SDFHx1 has only QN, so chains invert.

Size
----

The lane count sets the size.
A trial synthesis at the slow corner with the scan-ready flops gave these counts (runs/, trial synthesis):

.. list-table::
   :header-rows: 1

   * - ``N_LANES``
     - Cells
     - Registers
   * - 4
     - 78,838
     - 18,884
   * - 5
     - 88,031
     - 20,845

A lane with its DMRS generator is about 9,200 cells, most of it the four 16 by 16 multipliers, the two squarers and the 240 result bits.
The claim store of the scheduler (64 claims of 55 bits) is about 9,500 cells.
We set ``N_LANES = 4``, nearest the estimate of 82,000 cells, and it keeps the worst-case slot within the latency bound (see Latency).

Latency
-------

The bound is 24,000 cycles from a slot's last RE beat to its summary beat, for a slot that can start at its last RE beat: its SCI list and end marker are in, the previous slot has finished and no link operation waits.
The slot's processing starts at that beat, so none of its lookups is done earlier.
A slot's time is the sum of its phases:

- lookup: every claim of the slot's tag reads the 8 places of its key, 8 cycles, one claim after another in list order; a claim of another tag takes 1 cycle. The lookups run at most 4 claims ahead of the job walk, and the walk's first pass over the claims (collision resolution, one cycle a claim) runs beside them
- job walk: a claim's jobs leave, lowest (subchannel, port) first, only after its lookup, so claims that make no job (links not in the table, claims of no subchannel, claims whose pairs all collide) hold back the first job by 8 cycles each when they come first. Behind the first job, the lookups run while the lanes are busy
- estimation: ``J`` jobs on ``N_LANES`` lanes take ``ceil(J / N_LANES)`` rounds. A job is 480 read cycles plus set-up (9 + subchannel cycles) and its drain, about 500 + subchannel cycles from its pulse to its result. The state update takes the results in job order, 2 cycles apart, or 6 when a result touches a word of the one before, and a lane is free again only once its result is taken, so a long job listed ahead of shorter ones holds their lanes. 54 jobs on 4 lanes is 14 rounds, about 7,300 cycles
- drops: a claim's drops on one port are one update of one counter word, so a slot makes at most 128 drop updates. The walk emits them beside the claim's jobs, and each holds the state update's entry for about 2 cycles, so together they cost tens of cycles and no lane round
- state update: pipelined behind the lanes, a few tens of cycles after the last result
- SINR and report: 128 peers at 108 cycles is 13,824 cycles, whatever the jobs, and the 8-beat records leave the report stream idle most of the time

What the claims change is the number of rounds, the wait ahead of the first job and the order of the jobs:

- Rounds. With 27 subchannels of 10 PRBs there are at most 54 jobs, one for each (subchannel, port) pair with one claimant. A slot with drops has at most 53, which take as many rounds as 54 at 4 lanes and at 3.
- Wait ahead of the first job. A slot has at most 64 claims and needs one job claim at least, so up to 63 claims without a job come first: 504 cycles and the first job claim's own lookup. Each further job claim takes the place of one of them and shortens the wait by 8 cycles. Colliding claims ahead of the jobs wait as claims of unknown links do and take a job away.
- Order of the jobs. With the jobs fixed, the order moves the figure by a few cycles, through the results taken in job order and the 6-cycle spacing of results on one word. ``scripts/claim_order.py`` is a cycle model of the lookups, the walk, the lanes and the result intake as described above; on workload slots 6 and 8 it differs from the testbench by one constant for each lane count. Its search over the layouts of one peer's 54 pairs (claims split, joined and reordered, claims of unknown links moved among them; 100 starts for each of two seeds, at 3 and at 4 lanes) found none more than 12 cycles longer at 4 lanes, and 10 at 3, than one claim on both ports behind 63 unknown links. The longest it found is 59 unknown links, then one peer's claims on port 1001 at subchannel 26, on port 1001 at 0 to 25, on port 1000 at 0 and 1, on port 1000 at 26 and on port 1000 at 2 to 25: each port's longest job goes ahead of shorter ones. The search is not a proof that no longer order exists.

So the worst case is 54 jobs behind 59 to 63 claims that make no job, in the order that the search found, with 128 active peers. A slot with drops has at most 53 jobs behind the same wait and is not slower.
A slot whose claims collide on every pair has few jobs and finishes sooner, whatever its number of drops.

The workload run (bench run ``+case=workload``) carries these slots (runs, Report latency). Measured from the last RE beat to the summary beat, at 4 lanes and with ``N_LANES`` set to 3 in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Workload slot
     - 4 lanes
     - 3 lanes
   * - 1 and 2, 54 jobs, back to back, job claims only
     - 21,241 and 21,206
     - 23,350 and 23,352
   * - 3, 53 jobs behind 11 claims on the last pair (11 drops)
     - 21,293
     - 23,395
   * - 4, 64 claims on both ports of every subchannel: no job, 3,456 drops
     - 14,433
     - 14,433
   * - 5, 27 jobs on port 1000, 63 claims on port 1001: 1,701 drops
     - 17,600
     - 18,640
   * - 6, 54 jobs from two claims behind 62 unknown links
     - 21,710
     - 23,807
   * - 7, 53 jobs from two claims behind 62 claims on the last pair (62 drops)
     - 21,694
     - 23,783
   * - 8, 54 jobs in the longest order found, behind 59 unknown links
     - 21,724
     - 23,817

At 4 lanes the worst slot leaves 2,276 cycles of the bound, and at 3 lanes 183, so 3 stays the floor.
The margin at 3 lanes is less than half a lane round, and much more than the spread that the search found between orders.

Timing plan
-----------

At the slow corner a stage has 709 ps less 25 ps of uncertainty, the clock-to-Q of a flop (about 95 ps) and its setup (about 32 ps), with 5% OCV on the data path and on the unshared clock path.
That leaves about 490 ps of logic and wire between distant flops and about 515 ps within one branch of the tree.
After an SRAM output it leaves about 380 ps, because the fakeram clock-to-output of 218 ps carries 10% OCV (its only view is typical).

- Every SRAM input is driven by a flop in the macro's pin channel and every SRAM output is captured by one. The RE select and the crossbar each take a stage of their own.
- RE bank to lane input is 4 cycles: bank address flop (0), channel flop (1), crossbar flop (2), lane input register (3).
- Channel-state read, update and write-back is 7 cycles: read address (0), read data flop (1), update (2 to 4), write-data flop (5), write (6).
- Multipliers are 16 by 16 Booth trees kept in carry-save form across a register, and squarers alike.
- ``m_rpt_tready`` arrives 285 ps into the cycle, so it enables only the report's output and skid registers.
- The port budgets count from the mean clock arrival at the block's registers (Zamora-SLM constraints). The integration notes give that arrival as a requirement on the neighbours' clocks.

Floorplan
---------

The outline is fixed at RTL freeze, in the floorplan settings; the macro places follow from it and the LEF sizes.

- Core. The frozen netlist's cells (11,750.6 um2 after synthesis) and macros (35,463.1 um2) at 63% give 74,957 um2, a 3:2 rectangle that the site grid rounds to 828 rows of 6,209 sites: 335.286 by 223.560 um, long side east-west. With 1.08 um of margin on each side the die is 337.446 by 225.720 um (76,168.3 um2). A later netlist (a synthesis version, an ECO) changes the utilization, which the floorplan check reports, not the outline.
- Macro rows. The 16 RE banks (16.72 by 84 um) take the west part of the north and south rows, 8 a row. A fakeram has all its pins on its west edge (M4), so each pair of banks faces a 12 um pin channel, one of the two mirrored. The channel-state banks (16.72 by 42 um) stand two high in the east part of both rows, with a 1.08 um gap so that the router reaches their corner pins, and the two peer-state banks close the rows at the east end. The peer-ID table is at the north-west corner, next to the SCI pins. The north row is flipped so that its pins face the band.
- Band. The logic lies in the east-west band between the rows, in data-flow order: ingest and scheduler at the west pins, crossbar and lanes in the west half, the state update between the channel-state banks, the SINR engine and report at the east edge.
- Keep-out. 20 by 20 um centred a third of the core width from the west edge on the midline (102.8 to 122.8 um by 102.9 to 122.9 um in the last run), as a placement blockage and an M1 to M4 routing blockage. The clock enters at the west edge on the midline and its trunk passes over the keep-out on M5 and above.
- Pins. ``clk``, ``rst_n``, the RE stream and the SCI link on the west edge; the timer and the test ports on the north edge; the report stream, the AXI4-Lite ports, ``axil_clk`` and ``axil_rst_n`` on the east edge.
- Layers. Signals route on M2 to M7. M8 and M9 carry only the grid.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps every 2.7 um over cells and macros (the macros' supply pins are M4 stripes), M7 straps every 5.4 um, and M8 and M9 straps 1.8 um wide at a 6 um pitch for each rail, VDD and VSS alternating every 3 um.
The chip's grid lands on the M9 straps at feed points every 40 um along each rail, the VSS points offset from the VDD points by half a pitch (signoff/feed_40um.toml, generated by ``make feed-points``); sign-off feeds each rail there only, not over every strap.
The macros count 4 mW for each 256x128 and 2 mW for each smaller macro.
With 1.6 um straps at a 10 um pitch, the 40 um feed dropped 3.6% on VDD; the wider and denser straps bring it to 1.1% (VDD) and 1.7% (VSS).
M8 and M9 carry no signals, so the denser straps take no signal track.
The block's own drop must stay within 3% of 0.63 V on each rail.

Hierarchy
---------

The block is one flat level with no hardened partitions, so sign-off timing is flat and no timing of our own across levels is needed.

Revision 1.1: RF loopback
-------------------------

Request
~~~~~~~

The modem's factory test receives the UE's own transmissions through an RF loopback.
The block skips every slot whose tag the transmit mask marks, so it reports nothing in that test.
Revision 1.1 adds ``CONFIG.tx_loopback`` at bit 16, read-write, reset 0.
While it is 1 the skip check is off: a marked slot is processed, reported and counted in ``SLOTS`` like any other slot, and its summary beat has bit 7 clear.
It is read with the other ``CONFIG`` fields when a slot's processing starts, so a write during a slot takes effect from the next slot.
While it is 0 the block behaves as release 1.0. ``ID`` reads 0x5A53_4C02 whatever the field holds, and nothing else changes at the ports or registers.
The Zamora-SLM interface, section Transmit loopback (revision 1.1), gives the outcome at a slot start, at a write in the start cycle or during a slot, and at each reset.

The change is made as a functional ECO on the routed database of release 1.0.1.
The frozen RTL and scripts stay as they are, so that make still rebuilds that database.
The RTL and test changes are a patch that make applies to a copy, and the ECO is a script on the database, with a sign-off configuration of its own: the same limits, a ``[frozen]`` table and the targets below.

RTL change
~~~~~~~~~~

- ``zslm_regs``: one flop ``config_tx_loopback`` on ``clk_div2``, set to 0 by the register-domain reset and written from ``s_axil_wdata[16]`` by a ``CONFIG`` write with ``s_axil_wstrb[2]`` high, as ``config_k_cs`` and ``config_k_ps`` are written with byte 1. It leaves the module as ``cfg_tx_loopback``. The ``CONFIG`` read value carries it at bit 16. ``BLOCK_ID`` becomes 0x5A53_4C02, which changes read-back bits 0 and 1 of ``ID`` only.
- ``zamora_slm``: the wire ``cfg_tx_loopback`` from ``u_regs`` to ``u_sched``.
- ``zslm_scheduler``: the input ``cfg_tx_loopback``, and ``slot_skip = tx_mask_q[marker_tag] && !cfg_tx_loopback``. This gates the skip check and nothing else.
- The scheduler samples the field as it samples the others: combinationally, in the cycle of ``start_slot``, from the register flop. ``n_subch``, ``k_cs`` and ``k_ps`` are copied into ``slot_n_subch``, ``slot_k_cs_q`` and ``slot_k_ps_q`` because the slot uses them to its end. ``slot_skip`` is used only in the start cycle, and the flops that take it there keep the decision: ``slot_state`` (summary or estimation), ``summary_q[7]`` and ``summary_q[31:24]``, ``summary_valid_q``, ``re_release_q``, ``buffer_released``, and everything that ``start_est`` starts. So the scheduler needs no new flop.
- The ``SLOTS`` counters choose by ``summary_q[7]`` at the summary beat and need no change: a slot let through has bit 7 clear and counts as processed.
- ``s_axil_wdata[16]`` and ``s_axil_wstrb[2]`` are read already (``LINK_ID``), so the sign-off configuration's unread-input allowances stay as they are. The block gets one register more: 19,017 scan flops.
- The patch also gives the reference model the field and write strobes, regenerates the three cases that read ``ID``, and adds cases with marked slots and the field set, a write in a start cycle and during a slot, each reset alone, and partial strobes. Every existing case runs with the field at 0 and must give the same reports and registers as release 1.0, apart from ``ID``. The frozen tree keeps its own cases, so release 1.0.1 still passes its own bench.

ECO plan
~~~~~~~~

What follows was found by query on the release database: its DEF read into OpenROAD (OpenROAD 26Q2 here cannot read the layout tool's database, schema 0.139 against 0.129; the DEF gave the same placement before and after its finish stage was run again), the routed netlist, the chain tracer of the scan check, and a timing session on the routed netlist with its SPEF under the functional SDC, with the tree taken as built.
That session gives setup +14.5 ps at SS and hold +7.0 ps at FF as worst slacks, the sign-off figures.
Places are lower-left corners in um.

.. list-table:: Logic the ECO touches, today
   :header-rows: 1
   :widths: 22 38 40

   * - Function
     - Instances (cell)
     - Place and connections
   * - ``CONFIG`` flops
     - ``u_regs.config_k_ps[2]``, ``config_k_ps[1]`` and the other nine (SDFHx1)
     - 312.8 to 317.4, 138.2 to 143.6; ``config_k_ps[2]`` at 312.768, 142.560. Clock leaf ``clknet_leaf_2_net9336`` (BUFx8 at 311.580, 144.180, 19 sinks), scan enable ``net6609``
   * - byte-1 write enable of ``CONFIG``
     - ``_114973_`` (OR2x2), ``_114974_`` (INVx1), ``_115014_`` (AO21x1), ``_115015_`` (INVx1); not-a-``CONFIG``-write ``_115006_`` (OR4x1), net ``_052367_``
     - 313.3 to 314.4, 140.7 to 144.5; ``_115006_`` at 328.752, 139.860
   * - read decode
     - ``_100367_`` (word 0, ``ID``), ``_100368_`` (word 1, ``CONFIG``), both AND4x1
     - 315.900, 141.750 and 315.738, 141.480; nets ``_036658_`` (5 readers) and ``_036659_`` (11 readers)
   * - read-back bit 16
     - ``_114897_`` (AO221x1), ``_114898_`` (AO332x1), ``u_regs.s_axil_rdata[16]``
     - 310.068, 153.090; 312.228, 155.790; 312.768, 156.600. Pin C of ``_114897_`` is the ``ID`` term ``_052257_`` from ``_114896_`` (AND2x2, word 0 and not in reset), shared by the 8 ``ID`` bits above 15 that are 1
   * - read-back bit 0
     - ``_127342_`` (AO221x1), then ``_127343_``, ``_127344_``, ``_127345_``, ``u_regs.s_axil_rdata[0]``
     - 312.714, 145.260; the flop at 334.908, 144.990. Pin C of ``_127342_`` is word 0, the ``ID`` bit 0 that becomes 0
   * - read-back bit 1
     - ``_127563_`` (AO332x1), ``_127564_`` (AO221x1), ``_127565_`` (AO32x1), ``u_regs.s_axil_rdata[1]``
     - 313.254, 143.370; 314.928, 143.640; the flop at 334.476, 144.180. No ``ID`` term today
   * - transmit mask
     - ``u_sched.tx_mask_q[0]`` to ``[7]`` (SDFHx1), each QN into an INVx1
     - 271.5 to 274.3, 140.9 to 144.2
   * - marker tag mux
     - ``_114849_``, ``_114850_`` (AO32x1), ``_114851_``, ``_114852_`` (AO22x1), ``_127753_`` (AO22x2), ``_114853_`` (AO33x2); selects ``u_sched.marker_tag[0]`` to ``[2]``
     - 273.6 to 275.1, 126.9 to 129.9; the tag flops at 274.7 to 277.0, 126.6 to 128.0
   * - ``slot_skip``
     - ``_136541_`` (AO21x2), net ``_075922_``
     - 274.806, 126.090. Readers: ``_136867_`` (AO32x1, 313.254, 120.420) into ``u_sched.summary_q[7]`` (312.552, 120.150); ``_136868_`` (AND2x4, 312.930, 126.090), start and skip, into ``slot_state``, ``summary_valid_q`` and the intake; ``_139666_`` (NOR2x1, 313.146, 118.800) into summary bits 31:24; ``remap11665`` (AO211x2, 273.510, 111.780), the buffer release
   * - not ``slot_skip``, ``start_est``
     - ``remap16239`` (AOI21x1), a copy of the last mux stage, net ``net14656``; ``remap16240`` (AND2x4) gives ``start_est``
     - 284.904, 122.580 and 294.462, 118.800; ``remap16240`` drives 7 loads
   * - ``SLOTS`` counters
     - ``u_sched.slots_processed_q`` and ``slots_skipped_q`` (32 SDFHx1)
     - 307.9 to 314.1, 147.7 to 159.0; unchanged

Near each of these places, a 10 um square window is 59 to 61% logic and 39 to 41% fill, with 20 to 30 runs of fill a scan flop wide, so every new cell goes into a fill run beside the cells it joins and no cell moves.

.. list-table:: Change
   :header-rows: 1
   :widths: 6 30 24 40

   * - #
     - Cell
     - Place (row y, x)
     - Function and connections
   * - 1
     - ``u_regs.config_tx_loopback$_DFFE_PP_``, SDFHx1_ASAP7_75t_R, added
     - 142.830, 314.982 (run of 1.674 um beside ``config_k_ps[1]``)
     - CLK ``clknet_leaf_2_net9336``, SE ``net6609``; QN is ``not tx_loopback``, net T
   * - 2 to 5
     - NOR2x1, AO21x1, INVx1, AO32x1, added
     - 140.670, from 314.442 (run of 2.754 um beside ``_115014_``)
     - byte-2 write enable and D, as the byte-1 cells: NOR2 of reset (``net136``) and ``s_axil_wstrb[2]`` (``net9120``); AO21 hold of not-reset (``net8798``) and ``_052367_`` or the NOR2; its inverse; AO32 of write, not-reset and ``s_axil_wdata[16]`` (``net9101``), or ``tx_loopback`` and hold
   * - 6
     - INVx1, added
     - same run
     - ``tx_loopback`` from T, for the hold term and the read-back
   * - 7
     - BUFx4f, added
     - 142.020, 314.928 (run of 1.080 um)
     - drives T to the scheduler, so that the flop's QN keeps a short load
   * - 8
     - AO31x2, added
     - 153.090, 310.608 (run of 0.972 um beside ``_114897_``)
     - word 1 and ``tx_loopback`` and not-reset (``net137``), or ``_052257_``; drives pin C of ``_114897_``: ``CONFIG`` bit 16
   * - 9
     - OR2x2, added
     - 143.640, 315.468 (run of 0.594 um beside ``_127564_``)
     - ``_066163_`` or word 0; drives pin C of ``_127564_``: ``ID`` bit 1 becomes 1
   * - 10
     - AND2x2, added
     - 126.090, 274.482 (run of 0.324 um beside ``_136541_``)
     - ``_075922_`` and T; takes the 4 readers of ``_075922_``: the gated ``slot_skip``
   * - 11
     - ``_127342_``, AO221x1 to AO22x1, same name and origin
     - 145.260, 312.714
     - pin C (word 0) dropped: ``ID`` bit 0 becomes 0
   * - 12
     - ``remap16239``, AOI21x1 to NAND2x1, same name and origin
     - 122.580, 284.904
     - NAND of ``_075922_`` and T into ``net14656``, so ``start_est`` is ``start_slot`` and not the gated ``slot_skip``; its three old inputs are freed. It stays in SLVT (NAND2x1_ASAP7_75t_SL), as the AOI21x1 it replaces

Nothing is removed or moved.
The fill under each new cell is taken out and the rest of its run filled again, and so are the gaps of 0.054 and 0.108 um that cells 11 and 12 leave as they shrink (AO221x1 0.540 to AO22x1 0.486 um, AOI21x1 0.432 to NAND2x1 0.324 um); the runs are mostly decap, so the ECO removes some decap, which the script reports. The sign-off tool leaves fill out of its cell figures.
Made anew under their old names at their old origins, cells 11 and 12 count as resized, not as added and removed.
The logic in the mux, ``_136541_``, the ``tx_mask_q`` flops and their D side, ``start_slot`` and the counters stay as they are.

Scan.
The 16 chains of the routed netlist, traced as the scan check does, hold 1,189 flops each on chains 0 to 7 and 1,188 on chains 8 to 15, 19,016 in all.
The new flop joins chain 14, which runs through the ``CONFIG`` flops, between ``u_regs.config_k_ps[2]`` (flop 1,112 from ``scan_in[14]``) and ``config_k_ps[1]``: QN of ``config_k_ps[2]`` (net ``_000123_``) to SI of the new flop, and its QN (T, before the buffer) to SI of ``config_k_ps[1]``.
Chain 14 then has 1,189 flops, so nine chains have 1,189 and seven 1,188, within one flop; on any of chains 0 to 7 it would make 1,190, two over the shortest.
Chain 14's inversions become odd (1,247), which the chain record gives the scan shift bench.

Nets.
About 32 nets are routed anew.
22 existing nets gain or lose pins: ``clknet_leaf_2_net9336``, ``net6609``, ``_000123_``, ``net136``, ``net9120``, ``net8798``, ``_052367_``, ``net9101``, ``_036659_``, ``net137``, ``_052257_``, ``_036658_``, ``_066163_``, the other four nets of ``_127342_`` (``net2418``, ``_027974_``, ``_036657_``, ``_065940_``), whose pins move with the new cell, and in the scheduler ``_075922_``, ``_066374_``, ``net12258``, ``_052214_`` and ``net14656``.
10 nets are new: T before and after the buffer, the flop's D, the three write-enable nets, ``tx_loopback``, the outputs of cells 8 and 9, and the gated ``slot_skip``.
The longest is T after the buffer, about 60 um of half-perimeter from 315, 142 to 274.5, 126 and 285, 122.6; the gated ``slot_skip`` takes over the route of ``_075922_``, which shrinks to two short branches.
Existing nets keep their names, and the grid is not rebuilt, since the sign-off tool counts a net as rerouted by name and shape.

Timing.
Slack today (timing session above, SS setup and FF hold, ps) and the expected slack after the ECO:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Path
     - Setup
     - Hold
     - After the ECO (setup)
   * - mux to ``start_est``: ``tx_mask_q[6]``, ``remap16239``, ``remap16240`` to ``gen_state[0]``
     - +106.6
     - +90.3
     - about +75 to +85: ``_136541_`` and the NAND2 replace the AOI21x1 (20.0 ps), about 30 ps more
   * - mux to the ``slot_skip`` readers: ``tx_mask_q[6]``, ``_136541_``, ``remap11665`` to ``tag_count[4][0]``
     - +128.6
     - +69.9
     - about +100 to +115: the AND2x2 (about 40 ps on the long net) less the lighter load of ``_136541_`` (52.6 ps today)
   * - into ``summary_q[7]``; into summary bits 31:24; through ``_136868_``
     - +191.2; +257.2; +204.8
     - +69.9; +93.0; +87.9
     - each about 20 to 30 ps less
   * - ``start_slot`` to ``start_est`` (``list_closed`` to ``gen_state[0]``)
     - +105.5
     - 
     - unchanged
   * - new: the new flop on ``clk_div2`` to the scheduler on ``clk``, one ``clk`` period
     - 
     - 
     - about +110 to +140: ``u_regs.link_req``, on the same clock beside it, reaches ``gen_state[0]`` through ``remap16240`` with +119.8 today
   * - new: the new flop through cell 10 (274.5) back east to ``_136868_``, ``_136867_`` and ``_139666_`` (313), and through ``remap11665`` to ``tag_count``
     - 
     - 
     - the longest new paths, about 80 um of wire each way, launched at the later ``clk_div2`` latency; from the mask the last leg has +128.6 today. Estimate +60 to +100, to be read by name on the ECO's timing
   * - into ``s_axil_rdata[16]``
     - +283.0
     - +35.3
     - about +270 for the new word-1 term (one AO31x2 stage)
   * - into ``s_axil_rdata[1]``; ``s_axil_rdata[0]``
     - +291.6; +297.2
     - +49.3; +53.2
     - about +265 (the OR2x2 lies on the worst path); bit 0 unchanged or better
   * - new: into the new flop's D
     - 
     - 
     - as into ``config_k_ps[2]``, +322.1 today (+418.2 from ``s_axil_wstrb[1]``)
   * - scan hop ``config_k_ps[2]`` to ``config_k_ps[1]``
     - 
     - +21.3
     - split into two hops of about the same length and slack

The worst setup (+14.5 ps, lane 2 from ``input_data[18]`` to ``h_r[15]``) and hold (+7.0 ps) stay where they are.
In the session the worst hold path runs from ``tmr_tx_mask[6]`` into the D of ``tx_mask_q[6]``; the ECO reads that flop's output but leaves its D side alone.
No touched setup path comes within 60 ps of the worst setup slack. The touched functional paths have +35 ps of hold or more today, and the ECO only adds stages to them. So the ECO should need no timing repair; a hold buffer on a new scan hop is the most it may need.

Targets.
These become goals of the ECO's sign-off configuration, for the figures of the frozen comparison, before its first run:

- cells added at most 15: the estimate is 10 (cells 1 to 10); 5 more cover a second buffer on T, hold buffers on the two new scan hops, and cells 11 and 12 if the script gives them new names.
- cells removed at most 2: the estimate is 0; 2 cover cells 11 and 12 made under new names. No other cell goes.
- cells resized at most 4: the estimate is 2 (cells 11 and 12); 2 more cover upsizing a driver of a new load.
- cells moved at most 4: the estimate is 0, since every new cell goes into a fill run; 4 allow an incremental legalization to shift neighbours where a planned run cannot take its cell.
- nets rerouted at most 64: the estimate is 32; twice that, because the router's ECO pass also reroutes neighbouring nets around new pins in windows that are 60% logic. More than that means the change is no longer local and is looked at before sign-off.

The ``[frozen]`` table starts from the final DEF that make rebuilds for release 1.0.1, not from its database: the sign-off tool reads a start database with OpenROAD, and the OpenROAD here (26Q2) cannot read the layout tool's schema. The record of the ECO gives that DEF's MD5.
It keeps ``ports``, ``pins``, ``pin_order`` and ``outline``, which the ECO does not change, and ``placement`` and ``clock_tree``, with ``except`` entries for the new flop (a new sink on ``clknet_leaf_2_net9336``) and any cell that the ECO resizes, adds beside a start cell or has to move, each with its reason.
It cannot keep ``logic`` or ``netlist`` (a functional change) or ``base_layers`` (new cells and fill).
The ECO configuration's synthesized netlist (``files.synth``) is a synthesis of the patched copy with the frozen synthesis script, so that equivalence compares the ECO's netlist with the revised RTL.

Compact derivative
------------------

The block is built twice into the modem, and its 35 SRAMs fill 47% of release 1.1's core, so release 1.2 adds a derivative with a smaller outline, ``zamora_slm_compact``.
It takes revision 1.1's RTL, testbench and constraints unchanged, and lays out revision 1.1's synthesized netlist again from the floorplan on.
Every target of the specification holds for it but the outline's: its core is filled to at least 72.0% in place of 63%, and its die area is at most 66,800 um2.
The floorplan check holds it to those bounds in place of release 1.1's fixed outline.
Its settings are those of the released flow with the values in ``flow/compact.tcl`` read last, and it builds under ``build/compact``.
Its sign-off configuration adds a goal of at most 66,800 um2 of die area.

Outline
~~~~~~~

Revision 1.1's synthesized cells (11,767.4 um2, as the floorplan stage reads them) and the macros (35,463.1 um2) must fill at least 72.0% of a 3:2 core, so the core can be at most 65,598 um2.
The site grid (0.054 by 0.270 um) rounds a 3:2 core of that size down to 774 rows of 5,805 sites.

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1
     - Compact
   * - Rows by sites
     - 828 by 6,209
     - 774 by 5,805
   * - Core
     - 335.286 by 223.560 um (74,956.5 um2)
     - 313.470 by 208.980 um (65,509.0 um2)
   * - Die, 1.08 um margin
     - 337.446 by 225.720 um (76,168.3 um2)
     - 315.630 by 211.140 um (66,642.1 um2)
   * - Core aspect
     - 1.4998
     - 1.5000
   * - Starting utilization
     - 63.0%
     - 72.1%
   * - Band between the macro rows
     - 53.40 um
     - 38.71 um

A smaller core would meet both targets too. We take the largest, which leaves the logic the most room.

Macros
~~~~~~

The arrangement is release 1.1's, since it already follows the data flow.
The RE banks stand in the west half of both rows, next to the RE stream's pins, and the lanes in the band read them.
The channel-state banks stand two high east of them, beside the state update, and the peer-state banks close both rows at the east end, next to the SINR engine and the report pins.
The peer-ID table keeps the north-west corner, next to the SCI pins.
Every fakeram has its pins on its west edge (M4), so each pair of columns faces one channel, one of the two mirrored, and the north row is flipped so that the clock pins face the band.

A row holds the table's column (8.36 um), 13 bank columns of 16.72 um and the channels between them.
At release 1.1's 12 um for every channel that is 321.72 um, 8.25 um more than the compact core is wide.
The pair channels keep their 12 um. The two channels that face the pins of one edge only give up the rest.

.. list-table:: Channels, each 84 to 85 um long
   :header-rows: 1

   * - Channel
     - Count
     - Width
     - Pins facing it
     - Vertical tracks
   * - RE bank pair
     - 8
     - 12.0 um
     - 534
     - 491
   * - Channel-state stack pair
     - 4
     - 12.0 um
     - 556
     - 491
   * - West of a peer-state bank
     - 2
     - 8.25 um
     - 139
     - 336
   * - East of the peer-ID table
     - 1
     - 7.5 um
     - 75
     - 306

The vertical tracks are those of M3, M5 and M7 across the width, less the share that the M5 and M7 straps take and the global router's adjustments (0.4 on M3, 0.2 on M5 and M7).
A pair channel has 8% fewer tracks than pins between RE banks and 12% fewer between channel-state stacks, as in release 1.1, which routed clean.
The pins need not all leave along the channel, since M5 to M7 pass over the banks, which block only M1 to M4.
The single-edge channels keep more than twice the tracks that their pins need, and each stays wide enough for the five or so hold buffers that an SRAM input can take.
The peer-state banks then end flush with the core's east edge, so no strip of rows too narrow for taps is left there.
The south row's west pocket, under the table's place, is 15.86 um wide.
``place_macro`` lifts each macro until its pins lie on M4 tracks, which pushed the north banks 12 nm past the core's top edge in the first trial (release 1.1's stand 24 nm past it).
The compact's floorplan moves such a bank down by whole track pitches, so that every bank lies inside the core and the stacked banks keep their 1.08 um gap.

Band and regions
~~~~~~~~~~~~~~~~

Most of the logic lies in the band, in data-flow order as in release 1.1: ingest and scheduler at the west pins, crossbar and lanes in the west half, the state update between the channel-state banks, the SINR engine and report at the east edge.
The placer also fills the channels, and fills them twice as densely as in release 1.1.
The table gives the free area of each region (without macros, their 1 um halos and the keep-out) against the area of the cells placed there, from ``scripts/floorplan_regions.tcl`` on the placed DEF of release 1.1's flow and of the compact's layout (runs, Compact layout).

.. list-table:: Cells against free area after placement
   :header-rows: 1

   * - Region
     - Release 1.1 free
     - Release 1.1 cells
     - Compact free
     - Compact cells
   * - Band
     - 17,355 um2
     - 9,388 um2 (54%)
     - 11,585 um2
     - 6,507 um2 (56%)
   * - 12 pair channels
     - 10,204 um2
     - 3,028 um2 (30%)
     - 10,210 um2
     - 4,976 um2 (49%)
   * - South-west pocket
     - 1,647 um2
     - none
     - 1,265 um2
     - 708 um2 (56%)
   * - Single-edge channels, the east pockets and the space beside short columns
     - 6,660 um2
     - 1,361 um2 (20%)
     - 3,420 um2
     - 1,616 um2 (47%)
   * - Whole core
     - 35,865 um2
     - 13,777 um2 (38.4%)
     - 26,481 um2
     - 13,806 um2 (52.1%)

The global placement target stays at 0.62, above every region's share, so the placer spreads the cells by timing and wire length rather than by density.
The placer puts part of lane 1's multipliers into the south-west pocket, which release 1.1 left empty; sign-off's drop and slack there are discussed under Power grid and in the review (RC-2).

Keep-out
~~~~~~~~

The keep-out stays 20 by 20 um on the midline a third of the way in from the west edge of the core, at 95.57 to 115.57 um in both x and y, with a placement blockage and M1 to M4 routing blockages.
It lies in the band over the back-to-back edges of the second and third RE bank pairs, clear of every channel mouth.
The band leaves 9.4 um above and below it, against 16.7 um in release 1.1.
In release 1.1's last global route and in the first compact trial, the router's remaining overflow lay along the keep-out's edges, where wires on M2 to M4 turn round it.
The compact's global placements therefore hold the cells to half density in a 6 um ring around the keep-out.
The ring is removed after them, because the row ends and taps beside the keep-out lie in it and a legal placement has no fixed cell under a blockage.

Die margin
~~~~~~~~~~

In the second trial the router ran 187 nets along the 1.08 um die margin below the south row, within 1.1 um of the block's edge (RC-3).
The compact blocks, in the margin along each edge, the layers that would run along that edge: M2 to M7 on the south edge, M2, M4 and M6 on the north edge, and M3, M5 and M7 on the west and east edges.
The layers that cross the margin to the pins stay open, and each pin keeps a window of 1 um on either side for its vias.
The blockages are made after the second global placement, which places the pins.
The floorplan check fails any signal wire of more than 1.5 um along the margin outside those windows.

Pins
~~~~

Pins stay where release 1.1 puts them, each edge's pins moving with the outline.
On the west and east edges they stay in the band, 2 um clear of the macro rows, from 87.08 to 124.06 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
     - Pitch (release 1.1)
   * - West
     - ``clk`` on the midline, ``rst_n``, RE stream, SCI link: 200
     - 36.98 um on M4
     - 0.185 um (0.258 um)
   * - East
     - report stream, AXI4-Lite, ``axil_clk``, ``axil_rst_n``: 167
     - 36.98 um on M4
     - 0.221 um (0.309 um)
   * - North
     - timer, ``scan_en``, ``test_mode``, scan inputs and outputs: 43
     - 313.47 um on M5
     - 7.3 um

The west edge's pitch is still about four M4 tracks a pin.

Clock tree
~~~~~~~~~~

The tree is built as in release 1.1: SLVT buffers, M5 for the estimate, and the SRAMs' clock pins hung after the tree on copies of the nearest ungated leaf buffer.
Every SRAM's clock pin faces the band, at most 85 um from it, so no SRAM clock leaf is longer than in release 1.1.
The core is 22 um narrower and 15 um lower, so the insertion should fall a little.
Skew must stay within 60 ps over flops and SRAM clock pins, and insertion within 380 ps (450 ps on ``clk_div2``), on the SPEF extracted as sign-off extracts.

Power grid
~~~~~~~~~~

The straps are release 1.1's: M5 and M6 every 2.7 um, M7 every 5.4 um, M8 and M9 1.8 um wide at 6 um a pair.
The feed points follow the same rule on the smaller grid, one a rail every 40 um in x and y with VSS offset by half a pitch (``signoff/compact/feed_40um.toml``, 40 points on each rail against 54 and 40 in release 1.1).
The same power flows through 12% less area, so the drop rises.
The flow's vectorless estimate gave release 1.1 2.53% on VDD and 2.47% on VSS, where sign-off measured 1.13% and 1.69%.
For the first compact layout it gives 2.36% on VDD and 3.04% on VSS, the worst VSS drop in the south-west pocket, the region farthest from a VSS feed point (the first lies at 33.1, 31.1 um).
At release 1.1's ratio that is about 2.1% at sign-off, within the 3% limit, and sign-off's figure decides.

1.50 GHz grade
--------------

Release 1.3 adds a faster speed grade of the block, ``zamora_slm_fast``: revision 1.1's function at a core clock of 666 ps (1.50 GHz, 6.5% faster than 709 ps), in release 1.1.1's outline and with its pins where they are, so that the chip can take either grade without a change to its floorplan.
The AXI4-Lite clock stays the core clock divided by two (1,332 ps).
Every other target of the specification stays as it is, and so do the port budgets in ps, so every input and output path has 43 ps less inside the block.
The outline, pins and feed points are release 1.1.1's. The clock arrivals of the registers follow the grade's own tree, so the reference arrival of the port budgets is the grade's and is given in the integration notes (Zamora-SLM integration notes, Release 1.3).
The grade synthesizes revision 1.1's patched copy again at its period and lays it out from the floorplan on, under ``build/fast``.
Its constraints are the released ones with the period replaced in the clock and in the reset bound (``scripts/speed_grade.py``), and its settings are ``flow/fast.tcl``, read after the shared ones.
Its limits scale the macro power for the drop to 1.50 GHz (4.3 mW for a 256x128 bank, 2.2 mW for the others), and its settings give the flow's own drop estimate the same figures.

Trial
~~~~~

We synthesized revision 1.1 at 666 ps with the released synthesis settings and laid it out on release 1.1.1's floorplan, with the scan flops, clock gates, OCV derates and uncertainty of sign-off (run ``fast-trial``, runs, 1.50 GHz layout).
Two things had to change in the floorplan, and both stay: the pins are copied from release 1.1.1's final DEF, chain ports included, in place of being placed anew, and the north banks move down into the core by whole M4 pitches, as in the compact.
Synthesis estimated a miss of 127 ps (55 ps at 709 ps), which layout repair made up.
The trial met 666 ps in sign-off's ``slack`` and ``electrical`` checks, with +9.6 ps of setup at SS and +8.7 ps of hold at FF.

The table gives the worst setup path of each class on the routed trial, timed with sign-off's SS parasitics by ``scripts/path_classes.tcl`` (within 0.7 ps of sign-off's worst slack).
Delay runs from the launching clock pin or input port to the endpoint.
Endpoints are counted within 60 ps of zero slack, which is also within 50 ps of the worst (+10.3 ps), and within 25 ps of the worst.

.. list-table:: Worst setup path by class, trial, SS (ps)
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - Class
     - Slack
     - Delay
     - Stages
     - < 60
     - < +25
   * - Timer input (``tmr_slot`` to ``u_sched.tx_mask_q[2]``)
     - +10.3
     - 194.6
     - 5
     - 8
     - 7
   * - State update (``s4_base_ps`` to ``s5_ps0_word``)
     - +14.6
     - 493.6
     - 23
     - 35
     - 11
   * - Lane arithmetic (``n_id`` to ``u_dmrs.product``; multiply and accumulate)
     - +15.1
     - 517.3
     - 17
     - 524
     - 162
   * - SINR engine (``tag_valid`` to ``tail_acc``)
     - +20.7
     - 517.7
     - 22
     - 49
     - 14
   * - RE stream input (``s_re_tvalid`` to ``u_ingest.quad_index``)
     - +39.8
     - 199.2
     - 9
     - 17
     - 0
   * - Report ready (``m_rpt_tready`` to ``u_report.skid_last``)
     - +44.4
     - 235.9
     - 7
     - 65
     - 0
   * - Scheduler control (``job_pairs`` to ``job_subch_q``)
     - +49.2
     - 451.5
     - 17
     - 10
     - 0
   * - Outputs (``scan_out[8]``, sign-off's figure; report stream +185.7)
     - +85.9
     - 113.0
     - 5
     - 0
     - 0
   * - SRAM clock-to-output (peer-ID table to ``pid_rdata_q``)
     - +113.4
     - 197.9
     - 3
     - 
     - 
   * - SRAM setup (``cs_wdata`` to a channel-state bank)
     - +132.7
     - 315.3
     - 3
     - 
     - 

The SRAM paths have no logic to size, but they are far from the limit, and the tree hangs the banks' clock pins on the flops' leaves, as in release 1.1.
Most flops that the banks read and write sit beside them in the channels. The peer-ID table's read flops (``pid_rdata_q``) do not: they stand with the lookup logic near the north edge's east half, over 210 um from the table, on unbuffered wires (design review, RF-1), and keep +113 to +181 ps at SS in the trials.
The SCI inputs have +86 ps and the AXI4-Lite ports over +220 ps.
Hold at FF is +8.7 ps on a scan hop into lane 3. The inputs on ``clk`` follow it closely, and went to +0.8 ps (121 ``s_re_tdata`` endpoints under 10 ps) in the second trial below.

Fixes by class
~~~~~~~~~~~~~~

Lane arithmetic.
The lanes hold most of the endpoints near the worst, with 17 to 21 stages of 500 to 520 ps in their multiply, DMRS and accumulate stages.
They sit in the band between the RE banks, which is 55% full, as in release 1.1.1.
Synthesis at high effort (``synth_effort``) builds their sums and products anew and estimates a miss of 19 ps in place of 127 ps, with 1.2% fewer cells at the same area.
After layout the lanes' worst path stays where it was (+14.9 ps against +15.1 ps), with 3,200 fewer cells and 2 points less SLVT, so we keep it.
The repair's setup margin is raised from 5 to 15 ps (``setup_margin``), so that repair keeps working on the lanes' near-critical endpoints after the worst one meets.
No RTL change is called for, since the lanes meet with 10 to 15 ps in every trial.

State update and SINR engine.
Their worst paths (22 to 23 stages) trail the lanes' by 5 to 10 ps and move with them, and the same margin serves them.

Timer input.
Port budgets count from the mean clock arrival of the registers, and the lanes' gated branches, which hold most of the flops, bring the mean up.
The timer's capture flops (``tx_mask_q``) are clocked 44 ps before that mean at SS with the early derate, and the timer pins stand on the north edge, 95 um of wire above the scheduler in the band.
That left +10.3 ps on ``tmr_slot``, where release 1.1.1 had 69 ps at 709 ps.
At FF the same flops are clocked 15 ps after the mean with the late derate, so the mask inputs that they capture need hold delay.
Hold repair puts it on the mux output at the D pin, where the slot select passes too: a 31 ps cell took ``tmr_slot`` to +5.2 ps in the third trial.
The grade pads each ``tmr_tx_mask`` input on its own branch before repair (an HB2 cell behind its port buffer, ``hold_pad_inputs``), so that repair leaves the D pins alone.

Hold of the inputs on ``clk``.
The flow read their hold at FF up to 9 ps better than sign-off (+10.1 ps against +0.8 ps on ``s_re_tdata[110]`` in ``fast-try1``).
The cause is open. The reference register, which the flow takes once for both corners and sign-off at each, does not explain it: a session that takes it as the flow does reads that input 2.9 ps worse than sign-off (design review, RF-5).
The grade asks those inputs for 10 ps more hold in the flow (``port_hold_margin``), and sign-off then reads them at +14.8 ps or more.

SLVT, area and density.
The trials end with 12.4 to 17.2% SLVT cells after routing by the flow's count, under the cap of 35% (release 1.1.1 15.6%), and synthesis gives 9.6%. The setup margin of ``fast-try4`` lowered the share, since repair then rebuilt and sized more logic and swapped fewer cells to SLVT.
The cells fill 38% of the free area, 55% of the band and 5 to 46% of each channel (``scripts/floorplan_regions.tcl``), as in release 1.1.1, so no region or group is needed for density.

.. list-table:: Trials at 666 ps, sign-off slack (ps)
   :header-rows: 1

   * - Run
     - Change
     - Setup, SS
     - Hold, FF
     - Limiting path
   * - ``fast-trial``
     - released synthesis and repair
     - +9.6
     - +8.7
     - ``tmr_slot`` to ``tx_mask_q``
   * - ``fast-try1``
     - synthesis at high effort
     - +15.2
     - +0.8
     - lane 3 multiply to accumulate; hold ``s_re_tdata[110]``
   * - ``fast-try2``
     - and 10 ps more hold on the inputs
     - +5.2
     - +8.9
     - ``tmr_slot`` through a hold cell at D
   * - ``fast-try3``
     - and the mask inputs padded on their branch
     - +9.8
     - +8.3
     - lane 3 multiply to accumulate
   * - ``fast-try4``
     - and 15 ps of setup margin in repair (12.4% SLVT)
     - +18.6
     - +8.1
     - lane 3 multiply to accumulate; hold into a peer-state bank's write data

Port margins.
The neighbours' share of each path is the limits' budget, and the block keeps its own floor beyond it for every input on ``clk``: at least 20 ps for a late neighbour at SS and 10 ps for an early one at FF (design review, RF-4).
``fast-try4`` keeps 39.4 ps (``scan_in``) and 47.8 ps (RE stream) at SS, and 14.8 ps at FF.
The integration notes give the grade's margins from its hand-off read-back.

The layout of record is ``fast-try4``'s, rebuilt by ``make fast-flow`` (runs, 1.50 GHz layout).

Revision 1.2
------------

Revision 1.2 mends two faults of revision 1.1 at the ports, with no new function.

- No port may accept a transfer while the logic behind it is in reset. The core's readies fall with the core reset, on the edge that resets the ingest and the SCI intake, so the RE beat and SCI word taken on that edge are lost.
- A slot's report must complete within 24,000 cycles of its last RE beat. Each dropped (peer, subchannel, port) was its own read-modify-write of the peer's counter word, so a slot whose claims collide on every subchannel took up to 30,288 cycles at 3 lanes.

The change is a further patch, ``eco/rev_1_2.patch``, which make applies to the copy after ``eco/rev_1_1.patch``. The frozen RTL and the revision 1.1 patch stay as they are.
Its logic is laid out anew for every delivered layout: the standard grade in release 1.1.1's outline (below), the compact and the 1.50 GHz grade, each from the floorplan on.
The drop counting adds 25 flops and an adder tree in the scheduler and the state update; synthesis reports 79,939 cells, and sign-off counts 79,192 against revision 1.1's 79,259. A functional ECO on release 1.1.1's routed database would have to copy them in cone by cone among placed logic, so that database is no longer delivered.

RTL change
~~~~~~~~~~

- ``zslm_clocks``: the output ``core_hold``, the inverted output of the core reset synchronizer. It is high two cycles before ``core_rst`` acts, as ``transfer_hold`` is for the register slave.
- ``zslm_scheduler``: ``accept_enable`` (the ingest's ready) and the next value of ``sci_ready_q`` are gated by ``!core_hold``. Both readies are registered, so they fall on the third ``clk`` edge after ``rst_n`` falls, and the core logic is reset on the fifth.
- ``zslm_scheduler``: the job walk emits a claim's drops as one update per port, port 0 first, carrying the number of the claim's dropped subchannels on that port (``drop_amount``, 1 to 27), counted by an adder tree from the walk's pair mask. The summary's 7-bit drop count adds the same number and saturates at 127.
- ``zslm_state_update``: the update's number is carried to the counters' cycle, and ``drops`` adds it, saturating at 65,535.
- ``zslm_regs``: ``BLOCK_ID`` becomes 0x5A53_4C03, so that software can tell the revision from revision 1.1.
- The reports and registers are those of revision 1.1 but for ``ID``, since drops may be applied in any order and the saturating sum equals the count of single drops.
- The block gets 25 registers more, 19,042 in all.

Standard grade
~~~~~~~~~~~~~~

``zamora_slm_std`` is the block at 1.41 GHz: the patched copy's synthesized netlist laid out in release 1.1.1's outline, with release 1.1.1's pins copied from the frozen database's final DEF, under ``build/std``.
Its settings are ``flow/std.tcl``, read after the shared ones. They are the 1.50 GHz grade's floorplan and repair settings that are not tied to its period: the pins copied, the north banks moved into the core, 10 ps more flow hold on the inputs on ``clk``, and the ``tmr_tx_mask`` inputs padded for hold on their own branch.
Its sign-off configuration is release 1.1.1's limits and modes with no goal of its own, and its pins are held to release 1.0.1's hand-off abstract, whose pins release 1.1.1 kept.
