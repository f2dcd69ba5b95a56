Runs
====

Each row is a run that decided something.
Slacks are at the slow corner for setup and the fast corner for hold, in ps.
Overflow is the global router's tracks over the adjusted capacity after its last pass.
Figures that touch the SRAM macros are estimates, since the fakeram views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis, 4 and 5 lanes
     - db50868
     - synthesis
     - -128 (4 lanes, ideal clocks)
     - -185,361
     - n/a
     - n/a
     - n/a
     - 78,838 and 88,031 cells
     - trial_synthesis.rst
   * - first layout of the full RTL
     - cea9970, flow 7a2b62c
     - GDS
     - +14.5
     - 0
     - +10.1
     - 36 tracks on 34 edges, all with free tracks
     - 0 router markers
     - 89,715 cells, 49,925 um2 with macros (67%)
     - first_layout.rst
   * - first whole sign-off
     - 7a2b62c
     - sign-off
     - +19.0
     - 0
     - +7.8
     - as above
     - 0 judged (235,666 stock markers in 14 rules)
     - 14,091 um2 of cells, core 74,957 um2
     - first_signoff.rst
   * - CI in a fresh clone with an empty HOME (``bash .ci/run``)
     - 1b3bbb0
     - routed, early and layout sign-off checks
     - +19.0
     - 0
     - +7.8
     - as above
     - 0 router markers
     - as above, byte for byte
     - ci.rst
   * - ``make signoff`` from a fresh clone
     - 5014f38
     - sign-off
     - +19.0
     - 0
     - +7.8
     - as above
     - as above
     - final DEF identical to the first layout's
     - clock_report.rst, release.rst
   * - sign-off again on the same build, with the full record
     - 960f444
     - SIGNOFF PASS
     - +19.0
     - 0
     - +7.8
     - as above
     - 0 judged
     - as above
     - release.rst
