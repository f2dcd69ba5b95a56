Release 1.3
===========

Release 1.3 is commit 523ec4f. It adds the 1.50 GHz grade ``zamora_slm_fast`` (Zamora-SLM plan, 1.50 GHz grade; runs, 1.50 GHz layout).
We cloned it into an empty folder, with no build folder, and ran ``make -j3 --output-sync=target signoff-fast signoff signoff-compact SIGNOFF_FLAGS=--release`` (run ``release-1.3``), so that the grade, release 1.1.1 and release 1.2 were built, checked and signed off in one build.

Layout
------

Every database came out as recorded, byte for byte:

.. code-block:: text

   d0e52f21dbc20e82cda000b428e54ee7  build/fast/synth/zamora_slm.v
   e9cfddcbcff81e7a3487dc2f29763ccc  build/fast/flow/final.def
   2a140c453bc7e7a2353687a73017b3ef  build/fast/flow/final.v
   119677645d72b352fd05c9fbfd43aa43  build/flow/final.def        (release 1.0.1)
   bbdf6d5c827ce69f3eccfa77fa43762c  build/eco/flow/final.def    (release 1.1.1)
   285dad4276d9e03cf2f2b6165d1e4308  build/compact/flow/final.def (release 1.2)

The grade's stages took 134 s (synthesis at high effort), 5 s (floorplan), 118 s (place), 332 s (tree), 128 s (route), 37 s (finish) and 94 s (extraction), beside the other layouts and CI.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``fast-floorplan``
     - placed and final DEF meet release 1.1.1's fixed outline, keep-out, pins, macros inside the core, 16 chains and layers
   * - ``fast-floorplan-bad``
     - a die one site wider and a north bank lifted past the core refused, and nothing else
   * - ``fast-pins``, ``fast-pins-bad``
     - the grade's LEF has release 1.1.1's outline and its 410 signal pins, direction, layers and shapes; ``tmr_slot`` moved by 48 nm refused, and nothing else
   * - ``fast-scan``, ``fast-scan-bad``
     - 16 chains, 19,017 flops shifted; chains 3 and 4 crossed refused on those chains alone
   * - ``fast-clock-report``, ``-bad``
     - skew 41.5 ps at SS and 34.1 ps at FF, insertion 322.0 ps on ``clk`` and 302.3 ps on ``clk_div2`` at SS; a slow SRAM clock net refused on skew
   * - ``fast-cell-shares``, ``-bad``
     - hold buffers 0.89% of cell area, SLVT 12.25% of cells; a copy full of hold buffers refused
   * - ``fast-equivalence``, ``-bad``
     - the routed netlist equal to revision 1.1's patched RTL; an altered netlist refused
   * - ``eco-latency``, ``latency-bad``, ``eco-xcheck``, ``xcheck-bad``, ``race``, ``race-bad``, ``bench-four-state``, ``bench-random``
     - revision 1.1's RTL checks: at most 4 and 7 cycles; each fault refused
   * - ``handoff-fast``
     - views in build/handoff_fast; every port group and endpoint figure of the read-back within 1.0 ps of the sign-off SDC and of runs/signoff_timing_fast.csv, no endpoint untimed; LEF check passed
   * - ``fast-handoff-sdc-bad``, ``fast-check-lef-bad``
     - the late, sourcing and release 1.0 shift SDCs refused; a LEF with a moved outline and pin refused

The same make ran release 1.1.1's and release 1.2's own checks, hand-offs and refusal runs, each as in their releases, and each passed.
The grade's two hand-off refusals were to run after its hand-off, and ran in a second ``make fast-handoff-sdc-bad fast-check-lef-bad`` in the same build (272 s), for the reason below.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 895 s
   PASS  ir           2 of 2 items passed, 2037 s
   PASS  clocks       16 of 16 items passed, 2049 s
   PASS  drc          3 of 3 items passed, 2858 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 146 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zamora_slm_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lines left out are the grade's other 23 checks, each PASS.

The figures of the grade's run: setup +18.6 ps, hold +8.1 ps, 78,286 synthesized cells, 14,087 um2 of cells, 734,752 um of wire, 293.63 mW, the same as ``fast-record``.

The make started the compact's and release 1.1.1's sign-off commands while the grade's hand-off was still being written.
With the two sign-offs and the hand-off's timing sessions running at once, the kernel's out-of-memory killer stopped release 1.1.1's sign-off (a 10.7 GB process) 12 minutes in, and make then started no further job and ended with status 2 after 6,577 s, once the compact's sign-off had finished.
Three whole sign-offs do not fit in this machine's 47 GB beside the own checks; two did.

- Release 1.2: ``signoff run signoff/zamora_slm_compact.toml -j 8 --release``, started by the make, gave ``SIGNOFF PASS zamora_slm_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with figures equal to release 1.2's (setup +16.4 ps, hold +7.0 ps, 273.31 mW).
- The grade: the make had passed every other own check and the picture, so its sign-off command, ``signoff run signoff/zamora_slm_fast.toml -j 8 --release``, was started by hand in the same build, beside the compact's. It gave ``SIGNOFF PASS zamora_slm_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` in 3,029 s, with the release bars, the goals (die area 76,168 um2 against 76,200, report latency 21,241 cycles against 24,000) and the record check (17 of 17 figures within the bounds of ``fast-record``'s rows) judged.
- Release 1.1.1: its own checks and hand-off had passed in the make; its sign-off command was started again by hand in the same build after the compact's had finished. It gave ``SIGNOFF PASS zamora_slm_eco: 31 passed; not applicable: antenna, rebuilt, levels`` in 2,985 s, with ``frozen``, the goals and the record judged.

CI
--

CI (``.ci/run``) passed in a fresh clone of 523ec4f with an empty HOME in 2,123 s, beside this run.
Its new part, ``ci-fast``, placed the grade, passed its floorplan check and gave SIGNOFF PARTIAL (5 passed) in the early run on the placed DEF.
