Compact layout
==============

The compact derivative lays out revision 1.1's synthesized netlist (MD5 a9fbbcddb67ea035d9d7248d08dbb0c4, 79,259 cells) in a core of 774 rows by 5,805 sites, 313.470 by 208.980 um, at a starting utilization of 72.1% (Zamora-SLM plan, Compact derivative).
Each trial ran the whole flow, floorplan to GDS, at 8 threads in about five minutes.
We judged each at global route and after detailed routing, from the flow's reports under ``build/compact/flow/reports``.

Trials
------

Slacks are the flow's own, on the global router's parasitics before repair and on the router's extraction after it, in ps.
Overflow is the global router's tracks over the adjusted capacity after its last pass, every one on an edge with free tracks.
The drop is the flow's vectorless estimate at the 40 um feed pitch.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
     - Setup at global route
     - Router violations
     - Setup, hold after routing
     - Drop VDD, VSS
   * - 1
     - release 1.1's arrangement, narrower single-edge channels, peer-state banks flush east
     - 56 tracks on 56 edges, along the keep-out's edges
     - -8.0
     - 0
     - +14.1, +10.1
     - not run
   * - 2
     - a 6 um ring at half density round the keep-out in global placement
     - 33 on 33 edges, moved to the channel mouths and the south die margin
     - -36.0
     - 0
     - +19.4, +10.1
     - 2.36%, 3.04%
   * - 3
     - north banks inside the core; die margin blocked with no windows at the pins
     - 14 on 14 edges
     - -44.1
     - 7, shorts of north pins' vias with the margin blockage
     - +21.7, +10.1
     - 2.41%, 3.20%
   * - 4
     - 1 um windows at the pins, taken at the floorplan
     - 24 on 22 edges
     - -91.8
     - 7, the same shorts
     - +25.2
     - 2.37%, 3.21%
   * - 5
     - the windows taken after the second global placement
     - 29 on 29 edges, in the band north-west of the keep-out and at the south channel ends
     - -79.2
     - 0
     - +11.9, +10.1
     - 2.45%, 3.15%

Trial 1 ran by hand, the others by ``make compact-flow``.
In trial 4 the windows missed the pins: the second global placement places the pins again, and they had moved from where the floorplan stage put them (``scan_in[0]`` from 313.548 to 4.332 um).
The margin's blockages are therefore made in the placement stage, after that placement.

After trial 2 a sign-off run of the layout groups, ``--only placement,macros,grid,routing,slack,clocks,electrical,sdc,power,ir,goals`` (run ``compact_try1``, build/signoff/compact_try1), passed every check that it reached.
It gave setup +26.6 ps at SS and hold +6.8 ps at FF in both modes, and a drop of 1.99% on VDD and 1.65% on VSS.
That run and the second trial were the inputs of the review (doc/design_review.rst, rows RC-1 to RC-5), whose fixes made trials 3 to 5.

Overflow
--------

No trial reached zero overflow at global route.
The last overflow of trial 5 lies in the band between the keep-out and the north RE banks, west of the ring (x 50 to 109 um, y 113 to 124 um), where the read data of the RE banks leaves the channel mouths and turns east in the 10.4 um left above the keep-out, and at the south ends of three pair channels.
Every overflowed edge has free tracks, the detailed router ended with no violation, and sign-off's routing check passed.
Release 1.1 was signed off with 36 tracks of overflow on 34 edges of the same kind.
We did not try a wider ring, which would not reach the band west of it.

Layout of record
----------------

Trial 5, commit 7d83dea: final DEF 285dad4276d9e03cf2f2b6165d1e4308, netlist f09d977fd0c932fa6d1002a289b05cff.

A whole sign-off run with ``--record`` on it (run ``compact-record``, 2,748 s, 8 cores) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 621 s
   PASS  clocks       16 of 16 items passed, 1732 s
   PASS  ir           2 of 2 items passed, 2063 s
   PASS  drc          3 of 3 items passed, 2560 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=51694 bench_report_latency_cycles=21241 synth_cells=79259 die_area_um2=66642 core_area_um2=65509 cell_area_um2=14217 wire_length_um=7.8349e+05 power_mw=273.31 period_ns=0.709 setup_slack_ns=0.016405 hold_slack_ns=0.007022 timed_endpoints=81930 exceptions=7 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS zamora_slm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The other 24 checks passed as well.
Setup is +16.4 ps at SS and hold +7.0 ps at FF in both modes, against +14.5 and +6.85 ps in release 1.1.
The drop is 2.02% on VDD and 1.65% on VSS (release 1.1: 1.13% and 1.69%), and power 273.3 mW at SS; both are estimates on the fakeram views.
Its figures are the compact's rows of runs/signoff.csv, and its worst slacks by mode and corner are runs/signoff_timing_compact.csv (written by ``scripts/signoff_timing.py``), which the compact's hand-off read-back compares with.

Open
----

- Global route ends with overflow (29 tracks on 29 edges, each with free tracks) in every trial. Three changes were judged at global route (the ring, the closed margin with and without windows at the pins); none reached zero.
- The flow's own vectorless drop estimate reads 3.15% on VSS in the south-west pocket, over the 3% limit, where sign-off reads 1.65% at its worst point. Sign-off's figure is the one signed off; the estimate is kept as the flow's report.
- The picture, runs/zamora_slm_compact.png, is of this layout (``make compact-picture``).
