Standard grade layout
=====================

The standard grade lays out the patched copy's synthesized netlist of revision 1.2 (``make eco-synth``, MD5 c9a40688b497713d4e14b50340cdb813, 79,939 cells) at 709 ps in release 1.1.1's outline, with release 1.1.1's pins copied from the frozen database's final DEF and the north banks moved into the core (Zamora-SLM plan, section Revision 1.2, Standard grade).
Its settings are the 1.50 GHz grade's that do not follow the period (``flow/std.tcl``), so one run of the whole flow, floorplan to GDS, at 8 threads in about five minutes, was judged at global route, after routing and by sign-off, and it is the layout of record (run ``std-first``, commit cecd195, final DEF MD5 7f1664f421e9233b85b26db294c8cd4e).
The compact and the 1.50 GHz grade were laid out again with their released settings from revision 1.2's netlists in the same build (runs ``compact-rev12`` and ``fast-rev12``).

.. list-table:: Flow and sign-off figures, ps
   :header-rows: 1

   * - Layout
     - Overflow at global route
     - Setup, hold at global route before repair
     - Setup, hold after routing (flow)
     - Sign-off setup at SS, hold at FF
     - Cells after routing
   * - standard grade, ``std-first``
     - 48 tracks on 45 edges
     - +1.3, -7.7
     - +16.6, +10.0
     - +21.9, +9.1
     - 89,927
   * - compact, ``compact-rev12``
     - 109 tracks on 109 edges
     - -119.6, -8.3
     - +7.4, +10.0
     - +12.3, +7.7
     - 91,896
   * - 1.50 GHz grade, ``fast-rev12``
     - 64 tracks on 62 edges
     - -36.6, -18.9
     - +15.3, +10.2
     - +20.1, +9.3
     - 89,782

Every overflowed edge had free tracks, and the detailed router ended with no violation in each layout.
The compact's overflow is 109 tracks where release 1.2's layout had 29; its edges lie along the keep-out and at the channel mouths, and sign-off's routing check passes.
The worst setup path of the standard grade is in lane 0's accumulate (``sum_frequency`` to ``total[1][18]``), and the worst hold path into the link result register of the register slave.
The drop is 1.29% on VDD and 1.68% on VSS at the 40 um feed points, the power 271.0 mW at SS (estimates on the fakeram views).

Not checked: the layouts were not rebuilt in a second build within this record (runs, Release 1.4, for that).
