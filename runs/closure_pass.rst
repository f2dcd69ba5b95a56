Closure pass against the amended limits
=======================================

What changed
------------

- Limits: the locked limits were taken as they stand (commit 2f47abf). The latency goal is ``bench_report_latency_cycles`` (the workload run's figure) at most 24,000, and ``die_area_um2`` at most 76,200.
- Outline (commit 9296cd7): the core is fixed at 828 rows of 6,209 sites (335.286 x 223.560 um), the die at 337.446 x 225.720 um, in the floorplan settings, with the derivation from 63% kept beside them and in the Zamora-SLM plan. ``make check-floorplan`` checks the fixed numbers and reports the starting utilization that the frozen netlist gives (63.0%).
- Grid and feed (commit 6fcb00a): M8 and M9 straps 1.8 um wide at 6 um pitch per rail (before: 1.6 um at 10 um). Each rail's share of M8 and M9 rose from 16% to 30%. The feed is now the points where the chip's grid lands on the block's M9 straps, every 40 um per rail, the two rails offset by half a pitch (signoff/feed_40um.toml, written by ``make feed-points``); a 20 um feed (signoff/feed_20um.toml) is the second figure.
- CI (commit 94a111a): ``make ci`` runs its independent parts side by side (``-j 4``), each with its own thread count; no check left CI.

Routing cost of the grid: M8 and M9 carry no signals in either grid (signals stay on M2 to M7), so no signal track was lost.
The placement still moved, since the placer's routability estimate reads the grid: 89,836 cells after the flow against 89,715 before, with the same frozen netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - die area
     - 76,168.3 um2, derived from the netlist's cell area (run ``release2``, commit 960f444)
     - 76,168.3 um2, fixed (run ``grid_full``); goal ``die_area_um2`` judged 76,168 against at most 76,200
   * - IR drop, feed every 40 um per rail, SS
     - VDD 3.63% (22.9 mV) **fails 3%**, VSS 2.12% (run ``before_40um``, ``--only ir`` on the build of run ``release2``)
     - VDD 1.13% (7.09 mV), VSS 1.69% (10.7 mV) (run ``grid_full``, whole sign-off)
   * - IR drop, feed every 20 um per rail, SS
     - VDD 0.78% (4.92 mV), VSS 1.52% (9.56 mV) (run ``release2``; its feed sites were the earlier bump list, offset 10 um, so the figure is not like for like)
     - VDD 0.71% (4.48 mV at a macro clock buffer, 266.7, 140.1 um), VSS 0.65% (4.10 mV) (run ``grid_feed20``, ``--only ir -D feed=20um``, commit a6aa35d, flow as in a72365a)
   * - flow's own vectorless drop estimate (``make ir-estimate``), 40 um / 20 um
     - VDD 3.54 / 1.82%, VSS 3.52 / 1.90%
     - VDD 2.57 / 1.45%, VSS 2.48 / 1.56%
   * - CI time in a fresh clone (``bash .ci/run``)
     - about 40 minutes, parts one after another (runs/ci.rst)
     - 649 s (10.8 minutes), ``ci: passed``, on commit a6aa35d in a fresh clone with an empty HOME and an otherwise idle machine (run ``ci_test3``); 1,923 s on commit a72365a with two sign-off runs beside it (load 20 to 26 on 15 cores). Run ``ci_test3``'s final DEF and netlist equal, byte for byte, those of the working tree's build of a6aa35d
   * - report latency goal ``bench_report_latency_cycles``
     - goal named another figure
     - 21,241 cycles against at most 24,000 (run ``grid_full``)

Run ``grid_full`` was a whole sign-off on the working tree at commit a72365a (feed 40 um): SIGNOFF PASS, 30 checks passed, setup +14.5 ps at SS, hold +7.0 ps at FF, clock latency 293.5 ps, skew 22.9 ps, 79,075 cells after synthesis.
Its build was on a machine that has since been replaced, so its report is not in runs/.

Not run
-------

- A whole sign-off on a fresh clone of the release commit, and ``signoff run --record`` from it to renew runs/signoff.csv: not done in this pass; runs/signoff.csv still holds the figures of run ``release2``.
- Release 1.0 is not declared.
