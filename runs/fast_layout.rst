1.50 GHz layout
===============

The 1.50 GHz grade synthesizes revision 1.1's patched copy at 666 ps and lays it out in release 1.1.1's outline, with release 1.1.1's pins copied from its final DEF and the north banks moved into the core (Zamora-SLM plan, 1.50 GHz grade).
Each trial ran the whole flow, floorplan to GDS, at 8 threads in about five minutes, and sign-off's ``slack`` and ``electrical`` checks (``signoff run signoff/zamora_slm_fast.toml --only slack,electrical``) on its final DEF.
The trials ran from the settings files named below in place of ``flow/fast.tcl``. Run ``fast-try4`` is the layout of record: ``make fast-flow`` at commit 241e870 rebuilt its final DEF byte for byte (MD5 e9cfddcbcff81e7a3487dc2f29763ccc).

Trials
------

Slacks are in ps: the flow's own at global route before repair and after routing, and sign-off's at SS for setup and FF for hold.
Overflow is the global router's tracks over the adjusted capacity after its last pass. Every overflowed edge had free tracks, and the detailed router ended with no violation in every trial.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and settings
     - Overflow
     - Setup at global route
     - Setup, hold after routing
     - Sign-off setup, hold
     - Limiting path at sign-off
   * - ``fast-trial``
     - released synthesis (79,292 cells) and repair
     - 53 on 51 edges
     - -14.5
     - +10.8, +10.2
     - +9.6, +8.7
     - ``tmr_slot`` to ``u_sched.tx_mask_q[2]``
   * - ``fast-try1``
     - synthesis at high effort (78,321 cells, MD5 d0e52f21dbc20e82cda000b428e54ee7)
     - 70 on 67
     - -23.2
     - +12.3, +10.1
     - +15.2, +0.8
     - lane 3 multiply to accumulate; hold ``s_re_tdata[110]``
   * - ``fast-try2``
     - and 10 ps more hold on the inputs on ``clk``
     - 39 on 39
     - -8.8
     - +9.0, +10.1
     - +5.2, +8.9
     - ``tmr_slot`` through a 31 ps hold cell at the D pin
   * - ``fast-try3``
     - and the ``tmr_tx_mask`` inputs padded on their own branch (from ``fast-try2``'s placement)
     - 56 on 56
     - -11.9
     - +6.3, +10.1
     - +9.8, +8.3
     - lane 3 multiply to accumulate
   * - ``fast-try4``
     - and 15 ps of setup margin in repair
     - 64 on 63
     - +1.9
     - +15.4, +10.0
     - +18.6, +8.1
     - lane 3 multiply to accumulate; hold into a peer-state bank's write data
   * - ``fast-try5``
     - and a 6 um ring at half density round the keep-out, as in the compact
     - 31 on 31
     - -11.7
     - +13.7, +10.1
     - not run
     - 

The pad moved the timer input from +5.2 ps to +42.6 ps of setup and left its hold at +24.6 ps.
The inputs on ``clk`` went from +0.8 ps of hold at FF (121 ``s_re_tdata`` endpoints under 10 ps) to +14.8 ps or more once the flow asked them for 10 ps more.
With 15 ps of setup margin the repair ended with 88,733 cells (12.4% SLVT by the flow's count), against 88,139 (16.1%) without it.

Overflow
--------

No trial reached zero overflow at global route.
In ``fast-try4`` the overflow lies in the gcells along the keep-out's east edge (x 122.55 um, y 102 to 131 um) and south of it, where horizontal wires that cannot cross the keep-out on M2 and M4 turn round it, as in release 1.1.1 (36 tracks on 34 edges).
The ring of ``fast-try5`` halved it but cost 13.6 ps of setup at global route and 1.7 ps after routing, so it was not taken.

Record
------

Run ``fast-record`` is the whole sign-off of ``fast-try4``'s layout with ``--record`` (``signoff run signoff/zamora_slm_fast.toml -j 8 --record``), at commit 241e870.
It gave ``SIGNOFF PASS zamora_slm_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` in 3,190 s and wrote the grade's rows of ``runs/signoff.csv``.
``scripts/signoff_timing.py`` took its worst slacks into ``runs/signoff_timing_fast.csv`` for the hand-off read-back.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fast-record``
   * - setup at SS, hold at FF
     - +18.6 ps (lane 3 multiply to accumulate), +8.1 ps (``ps0_wdata[0]`` into a peer-state bank)
   * - static drop, VDD and VSS
     - 1.42% (8.98 mV), 1.81% (11.4 mV), estimates
   * - power at SS, workload case
     - 293.6 mW, an estimate
   * - port skew at SS on ``clk``
     - 10.8 ps (at most 33.3)
   * - cells (sign-off's count), synthesized cells
     - 77,995; 78,286
   * - wire length
     - 734,752 um

The equivalence of the routed netlist with the RTL (sign-off ``rtl``) left 9 of 60,779 compare points on 20,000 random cycles, in the lanes' ``sum_real`` and ``sum_imaginary`` registers. The grade's own equivalence check, which ``make signoff-fast`` runs, is the full proof (runs, Release 1.3).

Open
----

- Global route ends with overflow (64 tracks on 63 edges, each with free tracks); the detailed router leaves no violation.
- The trials judged timing with sign-off's ``slack`` and ``electrical`` checks only. The whole sign-off of the layout of record is run ``fast-record`` (runs, Release 1.3).
- Slacks that touch the SRAMs rest on the fakeram views, which are typical only, and are estimates.
