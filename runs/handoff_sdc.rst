Hand-off SDC read-back
======================

``make handoff`` in run ``release-1.1``: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 13fe166, with an empty build, on the ECO's database of revision 1.1.
``scripts/handoff_sdc.sh`` resolved each mean-arrival reference of constraints/func.sdc and constraints/shift.sdc in one OpenROAD timing session a corner on the hand-off netlist and SPEF, which is extracted from the final DEF as sign-off extracts.
The helper picked a different register at each corner, so the hand-off has one SDC per mode and corner, with the reference's arrival as numbers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register clock pin
     - Late arrival (ps)
     - Early arrival (ps)
   * - SS
     - ``u_sched.claim_n_id[31][4]$_DFFE_PP_/CLK``
     - 310.201
     - 270.318
   * - FF
     - ``u_sched.active_q[15]$_DFFE_PP_/CLK``
     - 200.722
     - 175.706

The new ``CONFIG`` flop moves the mean arrival by a fraction of a picosecond, and the helper chose other registers than on release 1.0.1's database (``u_re_read.channel[437]`` at 309.880 and 270.637 ps at SS, ``u_sched.claim_dst[22][1]`` at 200.625 and 175.801 ps at FF); the port slacks below moved by about 0.3 ps with it.

Each hand-off SDC was then read back into a fresh session (netlist, SPEF, SDC, nothing sourced).
Every port group's worst slack under it equals that under the sign-off SDC in both modes at both corners, to 0.01 ps; some lines of the 52 (ps, so the sign-off SDC, ho the hand-off SDC):

.. code-block:: text

   mode  corner group            dir  setup so  setup ho   hold so   hold ho   diff
   func  slow RE stream        in      81.23     81.23     40.44     40.44   0.00
   func  fast timer            in     183.67    183.67      6.85      6.85   0.00
   func  fast scan             in     200.95    200.95      8.46      8.46   0.00
   shift slow scan             out   2756.02   2756.02    139.99    139.99   0.00
   shift fast scan             out   2858.49   2858.49     61.03     61.03   0.00

Endpoints and register paths
----------------------------

The same sessions sort OpenSTA's unconstrained endpoints (``check_setup -unconstrained_endpoints``) and take the worst setup and hold slack at every endpoint but the output ports, the set that sign-off's setup and hold figures cover, and from register to register.
The check compares them with the session under the sign-off SDC and with sign-off's own figures of the ECO's run ``eco_full`` (runs/signoff_timing_eco.csv, written by ``scripts/signoff_timing.py``; ``make handoff-1.0.1`` compares release 1.0.1's database with runs/signoff_timing.csv, from run ``shift_sdc``):

.. code-block:: text

   mode  corner listed untimed setup ho setup so  signoff  hold ho  hold so  signoff reg su ho reg su so reg ho ho reg ho so
   func  slow      3       0    14.50    14.50    14.50    21.51    21.51    21.51    14.50    14.50    21.51    21.51
   func  fast      3       0   183.67   183.67   183.67     6.85     6.85     6.85   213.16   213.16     8.87     8.87
   shift slow      3       0   352.24   352.24   352.24    21.51    21.51    21.51  9305.50  9305.50    21.51    21.51
   shift fast      3       0   520.49   520.49   520.49     6.85     6.85     6.85  9504.16  9504.16     8.87     8.87
   handoff sdc check: every port group and endpoint figure within 1.0 ps of the sign-off SDC and of sign-off's figures, no endpoint untimed

No endpoint is untimed in either mode at either corner, and every figure equals sign-off's to 0.00 ps.
The three endpoints that ``check_setup`` lists in every mode are the ``axil_clk`` port, which carries the forwarded clock, and the first stages of the two reset synchronizers, whose only paths are bound by ``set_max_delay`` alone; the check counts them apart and times the second kind (+352.2 ps at SS).
The shift mode's worst setup is that reset bound, and its worst hold the same paths as in the functional mode.
Before the hand-off SPEF was extracted as sign-off extracts, the router's extraction read the worst functional setup 5.2 ps short (+9.3 against +14.5 ps).

The release 1.0 shift SDC
-------------------------

``make handoff-sdc-bad`` wrote hand-off SDCs from constraints/shift.sdc with tests/faults/shift_port_constants.patch applied, which restores release 1.0's constants on the ``scan_en`` and ``test_mode`` ports, and read them back the same way.
The check refused them:

.. code-block:: text

   shift slow  14524   14521   352.24   352.24   352.24  -203.88    21.51    21.51  9319.82  9305.50  -203.88    21.51
   shift fast  14524   14521   520.49   520.49   520.49  -150.12     6.85     6.85  9504.16  9504.16  -150.12     8.87
   FAIL: shift slow: 14521 endpoints are untimed under the hand-off SDC (first: {scan_out[4]} {g_lane[0].u_lane.busy$_DFFE_PP_/SI} ...)
   FAIL: shift slow scan out: hold slack -58.09 ps against 139.99 ps under the sign-off SDC
   FAIL: shift fast scan out: hold slack -67.71 ps against 61.03 ps under the sign-off SDC

Under the release 1.0 constants, 14,524 endpoints are listed at each corner against 3, and 14,521 of them are untimed: every register behind the lane and engine clock gates.
``clk_div2`` then has no source latency, so the register paths from it to ``clk`` read -203.9 ps of hold at SS and -150.1 ps at FF, and ``scan_out`` -58.1 and -67.7 ps; these are false misses of the constraints, not of the layout.
The cause is in the note Zamora-SLM constraints, section Modes.

The same target still refuses a hand-off SDC whose clock reference is 50 ps late and one that sources a file, and ``make check-lef-bad`` an outline one site wider with ``clk`` moved 20 um off the west edge.
