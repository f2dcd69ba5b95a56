CI from a fresh clone
=====================

``bash .ci/run`` ran in a fresh clone of main with an empty build folder and an empty HOME, as CI runs it.
It took about 40 minutes on 8 cores and ended with:

::

   PASS  slack        36 of 36 items passed, 658 s
   PASS  routing      6 of 6 items passed, 897 s
   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 35
   ci: 9 passed, 0 failed

The flow rebuilt synthesis, floorplan, placement, tree, routing and finish from the committed files, and the layout checks gave the same slacks as the first whole sign-off (setup +18.99 ps, hold +7.815 ps), so the flow repeats exactly at 8 threads.
The lock check printed N/A in this clone, because no locked copy of the limits stood beside it; CI proper has one.
Not run in CI: DRC, LVS, power, IR drop, gate-level simulation and the clock and share reports, which ``make signoff`` runs.
