# Zamora-SLM

Zamora-SLM is the sidelink channel-quality monitor of an NR V2X modem, one flat ASAP7 block (`zamora_slm`) clocked at 1.41 GHz (`zamora_slm_std`), with a compact derivative (`zamora_slm_compact`) and a 1.50 GHz grade (`zamora_slm_fast`).
For each received slot it estimates every transmitting peer's channel from its PSSCH DMRS, resolves colliding claims, filters per-peer channel and link state in 35 SRAM macros, and reports a hypothetical BLER under 16 MCS hypotheses for up to 128 unicast peers.
It has about 80,000 standard cells with four estimation lanes.

![Layout of zamora_slm_std](runs/zamora_slm.png)

## Release 1.4

Release 1.4 is revision 1.2 of the logic in every delivered layout (doc/plan.rst, section Revision 1.2; runs/revision_1_2.rst):

- the core's readies fall on the third `clk` edge after `rst_n` falls, so no RE beat or SCI word is taken on or after the fifth, which resets the logic behind them;
- a claim's drops go to the state update as one counted update per port, so that slots whose claims collide finish within the 24,000-cycle bound;
- `ID` reads 0x5A53_4C03. Reports and every other register are revision 1.1's.

Each layout is laid out anew from the patched copy (eco/rev_1_1.patch, then eco/rev_1_2.patch):

- `zamora_slm_std`, the 1.41 GHz block, in release 1.1.1's outline with every pin where release 1.1.1 has it (`make signoff`); it takes the place of release 1.1.1's ECO layout;
- `zamora_slm_compact`, in release 1.2's outline (`make signoff-compact`);
- `zamora_slm_fast`, the 1.50 GHz grade, in release 1.1.1's outline (`make signoff-fast`).

The layouts and their own checks were made on the sources of commit cecd195 (runs/release_1_4.rst). The workload case then gained three slots whose jobs wait behind claims that make no job, and the plan's worst case now counts the order of the claims (doc/plan.rst, section Latency; runs/report_latency.rst); the logic, the scripts and the layouts did not change.
Whole sign-off runs on commit 7b36ad3, each with `--record` (runs/report_latency.rst): **SIGNOFF PASS** zamora_slm_std, 29 passed (run `std_full`); **SIGNOFF PASS** zamora_slm_compact, 29 passed (run `compact_full`); **SIGNOFF PASS** zamora_slm_fast, 29 passed (run `fast_full`); goals judged in each (report latency 21,724 cycles of 24,000, die area, and the compact's 66,800 um2).
No run had the release bars (`--release`), and no release run was made in a fresh clone.
The patched copy's checks (`make eco-latency latency-bad eco-xcheck xcheck-bad race race-bad bench-four-state bench-random`) passed again on commit 7b36ad3; the other own checks of the three layouts read only the layouts and passed on commit cecd195, and every refusal run refused its broken copy then.
CI (`bash .ci/run`, empty HOME) passed in 2,070 s in a fresh clone of commit eb9012e. At commit b7f3090, with the same logic and scripts, `make std-flow compact-flow fast-flow` rebuilt every final DEF byte for byte in a fresh clone (standard grade 7f1664f421e9233b85b26db294c8cd4e, compact 42e8d33c7316a40c59a80b8798cd02f2, grade 68b51fac86aec7bb12968fbb1b49ef7b, the grade's synthesized netlist 72053adf98c72211e282fd300c06bd05); the working build's final DEFs have the same sums.

The targets are the specification's, with the compact's outline and the grade's period and macro power.
Figures are from those runs: sign-off's report, or an own check on the same layout in the same build.
Power, drop and SRAM path figures rest on the fakeram views and are estimates.

| Target | Specification | Standard grade `zamora_slm_std` | Compact `zamora_slm_compact` | 1.50 GHz grade `zamora_slm_fast` | Status |
| --- | --- | --- | --- | --- | --- |
| core clock | 709 ps (666 ps for the grade), setup at SS, hold at FF, both modes; 25 ps setup and 8 ps hold uncertainty | setup +21.9 ps, hold +9.1 ps (sign-off slack) | +12.3 ps, +7.7 ps | +20.1 ps, +9.3 ps | met |
| divided and forwarded clock | twice the core period | timed in both modes with no exception between the clocks (sign-off slack, exceptions) | same | same | met |
| scan shift | 10 ns, 16 balanced chains, every flop shifted | setup +286.8 ps at SS; 16 chains, all 19,042 flops shifted (`make std-scan`) | +423.9 ps; all shifted (`make compact-scan`) | +281.5 ps; all shifted (`make fast-scan`) | met |
| port budgets | as the limits give | sign-off sdc, clocks and slack pass; port skew 8.9 ps at SS (at most 35.5); hand-off read-back equal to sign-off (`make handoff`) | port skew 15.5 ps; read-back equal (`make handoff-compact`) | port skew 13.6 ps (at most 33.3); read-back equal (`make handoff-fast`) | met |
| outline | 3:2 core, long side east-west; die at most 76,200 um2 (66,800 um2 and at least 72.0% filled for the compact) | release 1.1.1's: 337.446 by 225.720 um, 76,168 um2, 63.0% at start (`make std-floorplan`) | 315.630 by 211.140 um, 66,642 um2, 72.1% at start (`make compact-floorplan`, sign-off goals) | release 1.1.1's, 62.9% at start (`make fast-floorplan`) | met |
| pins | clock, RE and SCI west; timer north; reports and AXI4-Lite east | every signal pin equal to release 1.0.1's hand-off LEF, which release 1.1.1 kept (`make std-pins`) | on their edges and layers in release 1.2's band, clk on the midline (`make compact-floorplan`, LEF check in `make handoff-compact`), but placed anew: most have moved along their edges from release 1.2's places | equal to release 1.0.1's hand-off LEF (`make fast-pins`) | met |
| keep-out and layers | 20 by 20 um keep-out, empty and blocked on M1 to M4; signals M1 to M7, M8 and M9 power only | met (`make std-floorplan`, sign-off routing) | met | met | met |
| synthesized cells | about 82,000 | 79,192 (sign-off `synth_cells`) | 79,192, the same netlist | 77,943, synthesized at 666 ps | met |
| cell area | | 14,111 um2 (sign-off) | 14,246 um2 | 14,143 um2 | |
| SLVT cells | at most 35% | 10.5% of cells (`make std-cell-shares`) | 12.3% | 15.9% | met |
| hold buffers | under 7% of cell area | 0.90% (`make std-cell-shares`) | 1.07% | 1.21% | met |
| clock skew | 60 ps over flops and SRAM clock pins | 40.6 ps at SS, 29.6 ps at FF (`make std-clock-report`) | 44.2 ps, 29.1 ps | 40.0 ps, 41.9 ps | met |
| insertion delay | 380 ps, 450 ps on the divided clock | 322.5 ps and 308.6 ps at SS | 325.4 ps and 306.8 ps | 320.4 ps and 304.5 ps | met |
| static IR drop | 3% per rail at SS, feed every 40 um per rail | VDD 1.29%, VSS 1.69% (sign-off ir) | 1.98%, 1.64% | 1.27%, 1.81%, at the limits' macro power for 1.50 GHz | met |
| power | | 271.8 mW at SS, workload run | 273.1 mW | 291.9 mW | |
| wire length | | 728,210 um | 842,820 um | 726,340 um | |
| RE bank to lane input, channel-state loop | 4 and 7 cycles | 4 and 7 at most (`make eco-latency`, the patched RTL, which every layout carries) | same | same | met |
| report latency | 24,000 cycles from the last RE beat, for a slot that can start then | 21,724 cycles, the worst of the workload run's eight slots, the plan's worst case: 54 jobs behind 59 claims that make no job, in the longest claim order found (sign-off goals, `bench_report_latency_cycles`); 23,817 with `N_LANES` set to 3 (testbench) | same RTL, 21,724 | same RTL, 21,724 | met |
| no transfer while the logic behind the port is in reset | | the core ports take nothing from the fourth `clk` edge of a core reset, which resets their logic on the fifth (testbench run `reset_held,core_reset` and every run's reset check, in sign-off's bench and gate-level runs) | same RTL | same RTL | met |
| equivalence | routed netlist equal to the patched RTL | proved (`make std-equivalence`; sign-off equiv and rtl) | proved (`make compact-equivalence`) | proved (`make fast-equivalence`) | met |
| DRC and LVS | no class beyond a stock block's | sign-off drc and lvs pass (DRC sampled) | pass | pass | met |

Open and not checked (runs/std_layout.rst, runs/release_1_4.rst, doc/design_review.rst):

- The compact's pins were placed anew by its flow, as in release 1.2, and most have moved along their edges from release 1.2's places (`rst_n` 118.96 um against 118.28, `scan_en` 198.54 against 254.22); a chip that takes release 1.4's compact must route to the new places (doc/integration.rst, Release 1.4). Its settings do not copy release 1.2's pins, and no check holds them to release 1.2's abstract.
- Global route ends with overflow on edges that all have free tracks: 48 tracks (standard grade), 109 (compact, against 29 in release 1.2's layout) and 64 (grade). Detailed routing is clean and sign-off's routing check passes.
- From the 1.50 GHz grade's review, not taken: the peer-ID table's read flops stay far from the table on unbuffered wire (RF-1), hold into the banks' inputs rests on the fakeram's typical-only 50 ps hold (RF-2), the tree was not tuned to a common reference arrival (RF-3), and the flow's final report reads one SPEF for both corners (RF-5).
- The flow reads the hold of the inputs on `clk` up to 9 ps better than sign-off, for a cause not found; the standard grade and the 1.50 GHz grade ask those inputs for 10 ps more hold in the flow.
- Sign-off's `rtl` check leaves about 20 of 60,854 compare points on random cycles; the own equivalence check proves each final netlist.
- The report bound's worst case rests on a search over claim orders with a cycle model, not a proof (scripts/claim_order.py): the orders it found differ by 12 cycles at most, and at 3 lanes, the plan's floor, the worst slot leaves 183 cycles of the bound (runs/report_latency.rst).
- The testbench compares the summary's drop count only up to its saturation at 127, judges "the previous slot has finished" at the port (workload slot 2 has 637 cycles to spare), holds only the workload's slots to the bound, and keeps no register access waiting through `reset_held`'s reset (runs/revision_1_2.rst).
- Older refusal runs still accept other failure lines than the expected ones: `compact-floorplan-bad`, the `check-lef-bad` runs, the `handoff-sdc-bad` runs, `clock-report-bad` and `cell-shares-bad`.
- `make signoff-1.0.1` was not run this time; release 1.0.1's frozen database rebuilt byte for byte (final DEF 119677645d72b352fd05c9fbfd43aa43) and its hand-off, which the pin checks read, was rebuilt and read back.
- DRC is sampled, the SRAMs are fakeram abstracts with typical-only timing, no capture-mode timing or ATPG was run, and the drop is static only.
- signoff/pending is empty.

Release 1.1.1's ECO (flow/eco.tcl, scripts/eco_changes.py, scripts/eco_timing.tcl, signoff/zamora_slm_eco.toml) is no longer built or run in CI, since its database carries revision 1.1; its scripts stay in the tree and run at commit b92de9e with `make eco eco-checks` and `make signoff`.

Releases 1.1 to 1.3 below carry revision 1.1, which misses two rules of the specification: its core ports take transfers on the edge that resets their logic, and slots whose claims collide take up to 29,248 cycles at 4 lanes (runs/revision_1_2.rst). Their report latency rows give the workload run of their release, which had no drop.

## Release 1.3

Release 1.3 adds `zamora_slm_fast`, a 1.50 GHz grade of revision 1.1: a core clock of 666 ps (1.50 GHz) in place of 709 ps, in release 1.1.1's outline with every pin where release 1.1.1 has it, so that the chip can take either grade without a change to its floorplan.
Its RTL, testbench, registers and `ID` are revision 1.1's; it is synthesized again at 666 ps and laid out again (doc/plan.rst, section 1.50 GHz grade; doc/integration.rst, section Release 1.3).
Release 1.3 is commit 523ec4f.
In a fresh clone of it with an empty build folder, `make -j3 signoff-fast signoff signoff-compact SIGNOFF_FLAGS=--release` rebuilt every database byte for byte and passed every own check of the grade, release 1.1.1 and release 1.2; the grade's sign-off gave **SIGNOFF PASS** (30 passed) on signoff/zamora_slm_fast.toml with the release bars, its goals and its record judged, release 1.2's gave SIGNOFF PASS (30 passed), and release 1.1.1's SIGNOFF PASS (31 passed) (run `release-1.3`, runs/release_1_3.rst). Three sign-offs at once ran out of memory: release 1.1.1's was killed and started again alone, and the grade's sign-off command and its two hand-off refusals were started by hand in the same build, as the record says.
CI passed in a fresh clone of 523ec4f with an empty HOME in 2,123 s, beside the release run, including the grade's placement, floorplan check and early sign-off.

![Layout of zamora_slm_fast](runs/zamora_slm_fast.png)

The grade's targets are the specification's at 666 ps, with the limits' macro power for the drop at 1.50 GHz (4.3 mW and 2.2 mW).
Figures are from run `release-1.3` on commit 523ec4f: sign-off's report on signoff/zamora_slm_fast.toml, or an own check in the same build; they equal the record run `fast-record`'s.
Release 1.1.1's are from its run `release-1.1.1`. Power, drop and SRAM path figures rest on the fakeram views and are estimates.

| Target | Specification | 1.50 GHz grade (run `release-1.3`) | Release 1.1.1 | Status |
| --- | --- | --- | --- | --- |
| core clock | 666 ps, setup at SS, hold at FF, both modes; 25 ps setup and 8 ps hold uncertainty | setup +18.6 ps, hold +8.1 ps (sign-off slack) | 709 ps: +14.5 ps, +6.9 ps | met |
| divided and forwarded clock | 1,332 ps | timed in both modes with no exception that release 1.1.1 does not have (sign-off slack, exceptions) | 1,418 ps | met |
| scan shift | 10 ns, 16 balanced chains, every flop shifted | setup +258 ps at SS; 16 chains, all 19,017 flops shifted (`make fast-scan`) | +352 ps | met |
| port budgets | as the limits give, 43 ps less inside the block than at 709 ps | sign-off sdc, clocks and slack pass; hand-off read-back equal to sign-off (`make handoff-fast`); inputs on clk keep 39.4 ps at SS and 14.8 ps at FF | same budgets | met |
| outline and pins | release 1.1.1's die, core, keep-out and feed points; every pin at release 1.1.1's position and layer | 337.446 by 225.720 um (76,168 um2); 410 signal pins equal to release 1.1.1's hand-off LEF (`make fast-pins`, `make fast-floorplan`) | same | met |
| layers | signals M1 to M7, M8 and M9 power only | 0 nets above M7 (sign-off routing) | same | met |
| synthesized cells | about 82,000 | 78,286 (sign-off `synth_cells`) | 79,259 | met |
| cell area | | 14,087 um2 (sign-off) | 14,137 um2 | |
| SLVT cells | at most 35% | 12.3% of cells (`make fast-cell-shares`) | 15.5% | met |
| hold buffers | under 7% of cell area | 0.89% (`make fast-cell-shares`) | 0.85% | met |
| clock skew | 60 ps over flops and SRAM clock pins | 41.5 ps at SS, 34.1 ps at FF (`make fast-clock-report`) | 33.4 ps, 25.3 ps | met |
| insertion delay | 380 ps, 450 ps on the divided clock | 322.0 ps and 302.3 ps at SS | 331.1 ps and 316.4 ps | met |
| static IR drop | 3% per rail at SS, feed every 40 um per rail | VDD 1.42%, VSS 1.81% (sign-off ir) | 1.13%, 1.69% | met |
| RE bank to lane input, channel-state loop | 4 and 7 cycles | 4 and 7 at most (`make eco-latency`, same RTL) | same | met |
| report latency | 24,000 cycles | 21,241 cycles on that release's workload run, which had no drop (sign-off goals); 29,248 cycles on revision 1.1's RTL with today's workload run (runs/report_latency.rst) | 21,241; 29,248 | not met, mended in release 1.4 |
| equivalence | routed netlist equal to the RTL it was synthesized from | proved (`make fast-equivalence`; sign-off equiv and rtl) | proved | met |
| DRC and LVS | as release 1.1.1 | sign-off drc and lvs pass | pass | met |
| wire length | | 734,752 um | 731,846 um | |
| power | | 293.6 mW at SS | 273.6 mW | |

Open in the grade (runs/fast_layout.rst, doc/design_review.rst rows RF-1 to RF-9): global route ends with 64 tracks of overflow, each on an edge with free tracks, along the keep-out; the peer-ID table's read data runs about 260 um unbuffered to its flops (+127.8 ps, an estimate on the fakeram view); hold into the banks' inputs is +8.1 ps against the fakeram's typical-only 50 ps hold; the flow reads input hold at FF better than sign-off, for a cause not found, which the grade covers with 10 ps more hold on those inputs.

## Release 1.2

Release 1.2 adds `zamora_slm_compact`, revision 1.1 laid out again in a smaller outline: 315.630 by 211.140 um, 66,642 um2 of die against release 1.1.1's 76,168 um2 (12.5% less), at 72.1% core utilization.
Its RTL, testbench, constraints, function, registers and `ID` are release 1.1.1's; only the floorplan and the layout are new (doc/plan.rst, section Compact derivative; doc/integration.rst, section Release 1.2).
Release 1.2 is commit c64dd51.
`make signoff-compact SIGNOFF_FLAGS=--release` from a fresh clone of it, with an empty build folder, passed every own check of the compact and gave **SIGNOFF PASS** on signoff/zamora_slm_compact.toml, its die-area goal judged (run `release-1.2`, runs/release_1_2.rst).
In the same build, `make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.0.1's database and release 1.1's ECO byte for byte and gave SIGNOFF PASS (31 passed) for release 1.1.1 (runs/release_1_2.rst); `make signoff-1.0.1` was not run there.
CI passed in a fresh clone with an empty HOME in 1,542 s, beside the release run.

![Layout of zamora_slm_compact](runs/zamora_slm_compact.png)

The compact's targets are the specification's, with its own outline: at least 72.0% of the core filled by revision 1.1's synthesized cells and the macros, and a die of at most 66,800 um2.
Figures are from run `release-1.2` on commit c64dd51: sign-off's report on the compact's configuration, or an own check that `make signoff-compact` ran in the same build.
Release 1.1.1's are from its run `release-1.1.1`. Power, drop and SRAM path figures rest on the fakeram views and are estimates.

| Target | Specification | Compact (run `release-1.2`) | Release 1.1.1 | Status |
| --- | --- | --- | --- | --- |
| die area | at most 66,800 um2, 3:2 core, long side east-west | 315.630 by 211.140 um, 66,642 um2; core aspect 1.5000 (`make compact-floorplan`, sign-off goals) | 76,168 um2 | met |
| utilization | at least 72.0% by synthesized cells and macros | 72.1% (`make compact-floorplan`) | 63.0% | met |
| core clock | 709 ps, setup at SS, hold at FF, both modes | setup +16.4 ps, hold +7.0 ps (sign-off slack) | +14.5 ps, +6.9 ps | met |
| scan shift | 10 ns, 16 balanced chains | setup +466.7 ps at SS; 16 chains of 1,188 to 1,189 flops, all 19,017 flops shifted (`make compact-scan`) | +352 ps | met |
| clock skew | 60 ps over flops and SRAM clock pins | 42.2 ps at SS, 34.8 ps at FF (`make compact-clock-report`) | 33.4 ps, 25.3 ps | met |
| insertion delay | 380 ps, 450 ps on the divided clock | 301.7 ps and 277.1 ps at SS | 331.1 ps and 316.4 ps | met |
| hold buffers | under 7% of cell area | 0.88% (`make compact-cell-shares`) | 0.85% | met |
| SLVT cells | at most 35% | 12.2% of cells | 15.5% | met |
| static IR drop | 3% per rail at SS, feed every 40 um per rail | VDD 2.02%, VSS 1.65% (sign-off ir) | 1.13%, 1.69% | met |
| port budgets | as the limits give | sign-off sdc, clocks and slack pass; hand-off read-back equal to sign-off (`make handoff-compact`) | same | met |
| keep-out | 20 by 20 um on the midline, a third in from the west | empty and blocked (`make compact-floorplan`) | same | met |
| pins | clock, RE, SCI west; timer north; reports, AXI4-Lite east; scan north | every port on its edge, clk on the midline (`make compact-floorplan`, LEF check in `make handoff-compact`) | same edges | met |
| layers | signals M1 to M7, M8 and M9 power only | 0 nets above M7 (sign-off routing, `make compact-floorplan`) | same | met |
| RE bank to lane input, channel-state loop | 4 and 7 cycles | 4 and 7 at most (`make eco-latency`, same RTL) | same | met |
| report latency | 24,000 cycles | 21,241 cycles on that release's workload run, which had no drop (sign-off goals); 29,248 cycles on revision 1.1's RTL with today's workload run (runs/report_latency.rst) | 21,241; 29,248 | not met, mended in release 1.4 |
| equivalence | routed netlist equal to revision 1.1's RTL | proved (`make compact-equivalence`; sign-off equiv and rtl) | proved | met |
| DRC and LVS | as release 1.1.1 | sign-off drc and lvs pass | pass | met |
| wire length | | 783,488 um | 731,846 um | |
| power | | 273.3 mW at SS | 273.6 mW | |

Open in the compact (runs/compact_layout.rst): global route ends with 29 tracks of overflow, each on an edge with free tracks, and the flow's own vectorless drop estimate reads 3.15% on VSS, where sign-off reads 1.65%.

## Release 1.1.1

Release 1.1.1 is commit b33dc39, with release 1.1's layout and logic.
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it, with an empty build folder, rebuilt the release 1.0.1 database and the ECO byte for byte, passed every own check, and gave **SIGNOFF PASS** (31 passed) on signoff/zamora_slm_eco.toml, with `frozen` and the ECO's goals judged (run `release-1.1.1`, runs/release_1_1_1.rst).
`make signoff-1.0.1` in the same build still gave SIGNOFF PASS (30 passed) for release 1.0.1 with its own bench.
Nothing is open in signoff/pending.

Against release 1.1 (commit 13fe166), release 1.1.1:

- puts every case of revision 1.1 into sign-off's twelve bench runs, since a run can now take several cases in turn: each reset alone with `tx_loopback` set, accesses on the first edge after each reset, writes of the field during a slot and at its start, and `tx_loopback` under report stalls. The ECO's fault `loopback_no_reset` is now caught by sign-off's bench, and only the exact order of a write and a slot start is left to `make race`;
- starts the RTL's assertions once the core reset has been high on two edges, so that none fires from a random power-up state, and counts only clean register clock rises in the testbench, so that its four-state runs pass. Both changes are in eco/rev_1_1.patch; the synthesized and routed netlists are unchanged;
- adds `make bench-four-state` and `make bench-random` (every sign-off bench run in four states, and from three random starts and all ones), and runs `make race` from those starts;
- fixes the cause of the extra ECO and extraction runs that sub-makes made in the release runs of 1.0.1 and 1.1 (runs/make_rebuild.rst): `make -n` of `signoff`, `handoff` and `eco` lists no stage on a full build, also after every committed file is touched;
- names no tool in the Makefile.

## Release 1.1

Release 1.1 is commit 13fe166: revision 1.1 of the RTL, made as a functional ECO on the routed database of release 1.0.1.
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it, with an empty build folder, rebuilt the release 1.0.1 database byte for byte, applied the ECO, passed every own check of the ECO and its hand-off, and gave **SIGNOFF PASS** (31 passed) on the ECO's configuration, signoff/zamora_slm_eco.toml, with `frozen` judged against the release 1.0.1 database and the ECO's goals met (run `release-1.1`, runs/release_1_1.rst).
Nothing is open in signoff/pending.

Against release 1.0.1 (commit f063d8a), release 1.1:

- adds `CONFIG.tx_loopback` at bit 16 (read-write, reset 0): while it is 1, a slot whose tag the transmit mask marks is processed and reported like any other, for the modem's RF loopback test; `ID` reads 0x5A53_4C02 (doc/interface.rst, section Transmit loopback). Software written for release 1.0.1 that writes bit 16 of `CONFIG` as 1 turns the skip off (doc/integration.rst, section Release 1.1 against release 1.0.1);
- changes the frozen RTL and tests only through eco/rev_1_1.patch, which `make` applies to a copy in build/eco/src; rtl/ stays as released;
- edits the routed database in `flow/eco.tcl`: 10 cells added, 2 resized in place, none removed or moved, 33 nets rerouted, the new flop on scan chain 14; outline, pins, grid and clock tree unchanged, and the netlist proved equivalent to the patched RTL (runs/eco_rev_1_1.rst);
- gives its hand-off views from the ECO's database (`make handoff`); `make signoff-1.0.1` and `make handoff-1.0.1` still sign off and hand off release 1.0.1.

## Release 1.1.1: targets and results

Every figure comes from run `release-1.1.1` on commit b33dc39: the sign-off command's report on the ECO's configuration, or an own check that `make signoff` ran on the ECO's results in the same build. Each equals release 1.1's.
Figures on SRAM paths, and the power and drop figures, rest on the fakeram views (typical-only timing, stated power) and are estimates.

| Target | Specification | Measured (run `release-1.1.1`) | Status |
| --- | --- | --- | --- |
| core clock | 709 ps (1.41 GHz), SS, 25 ps setup and 8 ps hold uncertainty | setup +14.5 ps at SS; hold +6.9 ps at FF (sign-off slack) | met |
| divided and forwarded clock | 1,418 ps (705 MHz) | timed in both modes with no exception between the clocks (sign-off slack) | met |
| scan shift | 100 MHz, 16 chains, every clock gate scan-controlled | setup +352 ps at SS, every endpoint timed in OpenSTA too (`make handoff`); 16 chains of 1,188 to 1,189 flops, all 19,017 flops shifted (`make eco-scan`) | met |
| clock skew over flops and SRAM clock pins | 60 ps | 33.4 ps at SS, 25.3 ps at FF (`make eco-clock-report`, in `make handoff`) | met |
| insertion delay | 380 ps, 450 ps on the divided clock | 331.1 ps and 316.4 ps at SS (`make eco-clock-report`) | met |
| hold buffers | under 7% of cell area | 0.85% (`make eco-cell-shares`) | met |
| SLVT cells | at most 35% | 15.5% of cells (`make eco-cell-shares`) | met |
| static IR drop | 3% per rail at SS, feed every 40 um per rail | VDD 1.13% (7.09 mV), VSS 1.69% (10.7 mV) (sign-off ir) | met |
| port budgets | RE 320, SCI 280, timer 355, reports 285, AXI4-Lite 640 ps | sign-off sdc, clocks and slack pass; port skew 9.5 ps (at most 35.5) | met |
| outline | 3:2, long side east-west, 63% start; die area at most 76,200 um2 | die 337.446 by 225.720 um, 76,168 um2; core aspect 1.500 at 63.0% (`make eco-floorplan`, sign-off goals) | met |
| keep-out | 20 by 20 um on the midline a third in from the west; no cells, M1 to M4 blocked | empty and blocked (`make eco-floorplan`) | met |
| pins | clock, RE and SCI west; timer north; reports and AXI4-Lite east | every port on its edge, clk on the midline (`make eco-floorplan`, LEF check in `make handoff`); unchanged from release 1.0.1 (sign-off frozen) | met |
| layers | signals M1 to M7, M8 and M9 power only | 0 nets above M7 (sign-off routing) | met |
| RE bank to lane input | 4 cycles | 4 cycles at most (`make eco-latency`) | met |
| channel-state read, update and write-back | 7 cycles | 7 cycles at most (`make eco-latency`) | met |
| report latency | 24,000 cycles | 21,241 cycles on that release's workload run, which had no drop (sign-off goals); 29,248 cycles on revision 1.1's RTL with today's workload run (runs/report_latency.rst) | not met, mended in release 1.4 |
| size | about 82,000 cells, 35 macros | 79,075 cells after synthesis at 4 lanes, which the frozen layout holds, and 10 more from the ECO; the resynthesis of the patched RTL, which sign-off counts, has 79,259 (`synth_cells`); 35 macros | met |
| DRC and LVS | no class beyond a stock block's | DRC 0 judged (the deck samples 157 of 782 windows); LVS 0 shorts and 0 opens, SRAMs as black boxes | met |
| ECO: cells added, removed, resized, moved | at most 15, 2, 4, 4 (plan, Revision 1.1) | 10, 0, 2, 0 (sign-off frozen and goals) | met |
| ECO: nets rerouted | at most 64 | 33 (sign-off goals) | met |
| ECO: frozen | ports, pins, pin order, outline, placement and clock tree of release 1.0.1, the new flop excepted | unchanged (sign-off frozen) | met |

Closed: every target above, the hand-off views from the ECO's database and their read-back (runs/handoff_sdc.rst), equivalence of the ECO's netlist with the patched RTL, and the frozen flow's rebuild of release 1.0.1.
runs/signoff.csv holds the ECO's figures under `zamora_slm_eco` from a whole run with `--record` on the same layout (run `eco_full`, commit 357d5b3), and release 1.0.1's under `zamora_slm`; run `release-1.1.1` compared every figure with it, and none moved.
Open: nothing in signoff/pending. Not checked, or checked only in part (runs/release_1_1_1.rst, doc/integration.rst): SRAM layouts in DRC and LVS, capture-mode timing, fault coverage (no ATPG), dynamic drop; the exact-cycle order of a write and a slot start, which only `make race` checks on the RTL; no mutant of the draw fell in the revision's logic; the ECO's database does not follow the content of flow/config.tcl.
With the chip's feed points every 20 um per rail the drop falls to 0.71% and 0.65% (run `grid_feed20`, commit a6aa35d, runs/closure_pass.rst).
CI (`make ci`) took 1,392 s in a fresh clone of commit b33dc39 with an empty HOME, and 2,003 s beside the release run.

The RTL in rtl/ is frozen at commit cea9970; revision 1.1's RTL is that with eco/rev_1_1.patch applied, and revision 1.2's that with eco/rev_1_2.patch applied after it.

## Release 1.0.1

Release 1.0.1 is commit f063d8a (runs/release_1_0_1.rst): `make signoff SIGNOFF_FLAGS=--release` from a fresh clone gave **SIGNOFF PASS**, 30 passed (run `release-1.0.1`).
It changed no RTL and no layout against release 1.0: the shift-mode constraints time every register in OpenSTA, the hand-off SPEF is extracted as sign-off extracts, the hand-off read-back compares with sign-off's figures, and the SRAM power is stated correctly.
On later commits the same run is `make signoff-1.0.1`, which rebuilds the same database (final DEF MD5 119677645d72b352fd05c9fbfd43aa43).

## Building

The test command, which CI runs, is `make ci`.
`make signoff` rebuilds the standard grade from a clean checkout to GDS and runs its own checks and the sign-off command; `make signoff-compact` and `make signoff-fast` do so for the compact and the 1.50 GHz grade.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage; each stage is redone when the content of its inputs changes |
| `make flow` | all stages, the hand-off views and the floorplan check |
| `make views` | LEF and Liberty views of the routed block |
| `make handoff` | the standard grade's hand-off views in build/handoff: GDS, LEF, Liberty at SS and FF, netlist, SPEF, one self-standing SDC per mode and corner read back against the figures of its sign-off run in runs/signoff_timing_std.csv, and the clock report of both corners (runs/handoff_sdc.rst) |
| `make handoff-1.0.1` | the same from the frozen database, as release 1.0.1, in build/handoff_1.0.1 |
| `make std-picture` | the standard grade's layout picture, runs/zamora_slm.png |
| `make cases` | regenerates the test cases from the reference model |
| `make ci` | the CI checks (on the frozen RTL: lock, design, bench, coverage and mutants, the flow through routing, the early sign-off on the placed DEF, the floorplan and scan check, the four-state reset check, the latency bounds and equivalence of the routed netlist with the RTL; on the patched copy: the bench, the start and write order, and the bench's runs in four states and from random starts; the placements of the standard grade, the compact and the 1.50 GHz grade, each with its floorplan check and the early sign-off) |
| `make std-flow`, `make std-checks` | the standard grade's layout under build/std from the patched copy's synthesized netlist with the settings of flow/std.tcl, and its own checks (floorplan, pins against release 1.0.1's hand-off abstract, scan shift, clock report, cell shares, equivalence), each with a refusal run, and its hand-off |
| `make signoff` | the standard grade's layout, own checks, picture and sign-off on signoff/zamora_slm_std.toml |
| `make signoff-1.0.1` | the whole sign-off of the frozen database and every own check, as release 1.0.1 |
| `make compact-flow`, `make compact-checks`, `make handoff-compact` | the compact derivative under build/compact: its layout from the patched copy's synthesized netlist with the settings of flow/compact.tcl, its own checks each with a refusal run, and its hand-off in build/handoff_compact |
| `make signoff-compact` | the compact's layout, own checks, picture and sign-off on signoff/zamora_slm_compact.toml |
| `make fast-checks`, `make handoff-fast` | the 1.50 GHz grade's own checks (floorplan, pins against release 1.0.1's hand-off abstract, scan shift, clock report, cell shares, equivalence with the patched RTL), each with a refusal run, and its hand-off in build/handoff_fast, read back against the record run's figures in runs/signoff_timing_fast.csv |
| `make signoff-fast` | the grade's layout, own checks, picture and sign-off on signoff/zamora_slm_fast.toml |
| `make race`, `make bench-four-state`, `make bench-random` | on the patched copy's RTL: the order of a write and a slot start, and every sign-off bench run in four states and from three random starts and all ones |

The project needs the installed `signoff` command, which is its sign-off, and the four tools that tools/README.rst lists with their versions (synthesis, layout, simulation and equivalence).
Open tools (OpenROAD, Yosys with read_slang, Verilator, KLayout) serve pictures, the GDS merge and our own reports.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module a file |
| `tb/` | the top-level testbench, the four-state reset check, the scan shift simulation and the simulation models of the macros |
| `model/` | the reference model and the generator of the test cases |
| `tests/cases/` | the generated test cases |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout stages, the shared settings (config.tcl) and those of each derivative layout (std.tcl, compact.tcl, fast.tcl) |
| `scripts/` | own checks and reports that the sign-off command does not make |
| `tools/` | everything that names the four tools |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification (plan.rst, interface.rst), constraints, integration notes and the design review |
| `runs/` | the table of runs, their records and the layout picture |
| `eco/` | the revision 1.1 and 1.2 patches of the sources, and faults that sign-off plants in the patched copy |
