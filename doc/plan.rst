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
- A drop: ``drops`` counts up. A drop touches only bank 1.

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
- A drop is counted for each such claim, subchannel and port where ``owners`` is 2 or more.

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
- ``rst_n`` and ``axil_rst_n`` are each synchronized by two flops on ``clk``. The logic behind uses synchronous reset, since no ASAP7 scan flop has an asynchronous reset.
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

The bound is 24,000 cycles from a slot's last RE beat to its summary beat, for a slot that can start at its last RE beat.
The worst case has 27 subchannels of 10 PRBs, two peers separated by DMRS port on every subchannel (54 jobs), 64 claims and 128 active peers:

- lookup and collision resolution: up to 8 table reads a claim, about 560 cycles for 64 claims, overlapped with job dispatch after the first claims
- estimation: 54 jobs on 4 lanes is 14 rounds of 480 read cycles plus set-up (9 + subchannel cycles) and a drain of about 25 cycles, about 7,300 cycles
- state update: pipelined behind the lanes, a few hundred cycles after the last job
- SINR and report: 128 peers at 108 cycles is 13,824 cycles, and the 8-beat records leave the report stream idle most of the time

The workload run measures 21,241 cycles at 4 lanes (bench run ``+case=workload``), which leaves about 2,700 cycles.
At 3 lanes the estimate is about 23,700 cycles, so 3 stays the floor.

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
