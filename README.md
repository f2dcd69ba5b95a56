# Zamora-SLM

Zamora-SLM is the sidelink channel-quality monitor of an NR V2X modem, one flat ASAP7 block (`zamora_slm`) clocked at 1.41 GHz.
For each received slot it estimates every transmitting peer's channel from its PSSCH DMRS, resolves colliding claims, filters per-peer channel and link state in 35 SRAM macros, and reports a hypothetical BLER under 16 MCS hypotheses for up to 128 unicast peers.
It has about 79,000 standard cells with four estimation lanes.

![Layout of zamora_slm](runs/zamora_slm.png)

## Targets and results

Figures come from the first whole sign-off run (`full1`, on commit 7a2b62c, see runs/first_signoff.rst) unless the row says otherwise. Run `release` is `make signoff` from a clean checkout of commit 5014f38, which rebuilt the same layout byte for byte (runs/release.rst).
Figures that rest on the fakeram abstracts or their typical-only timing are estimates.

| Target | Specification | Measured | Status |
| --- | --- | --- | --- |
| core clock | 709 ps (1.41 GHz) | setup +19.0 ps at SS, hold +7.8 ps at FF (estimate: SRAM paths) | met |
| divided and forwarded clock | 1,418 ps | timed in both modes, no exception | met |
| scan shift | 10 ns, 16 chains | setup +346 ps; 16 chains of 1,188 to 1,189 flops, every flop stitched (`make scan-sim`, run `release`) | met |
| clock skew over flops and SRAM clock pins | 60 ps | 48.2 ps at SS, 32.2 ps at FF (`make clock-report`, run `release`) | met |
| insertion delay | 380 ps, 450 ps on the divided clock | 310.6 ps and 286.1 ps at SS (`make clock-report`, run `release`) | met |
| hold buffers | under 7% of cell area | 0.84% (`make cell-shares`, run `release`) | met |
| SLVT cells | at most 35% | 12.5% (`make cell-shares`, run `release`) | met |
| static IR drop | 3% per rail at SS, feed points every 40 um per rail | VDD 1.13%, VSS 1.69% (run `grid_full`, commit a72365a); 0.71% and 0.65% with a 20 um feed (run `grid_feed20`, commit a6aa35d); runs/closure_pass.rst | met |
| port budgets | RE 320, SCI 280, timer 355, reports 285, AXI4-Lite 640 ps | sign-off sdc, clocks and slack checks pass; port skew 9.5 ps | met |
| outline | 3:2, long side east-west, 63% start; die area at most 76,200 um2 | fixed core 335.286 by 223.560 um at 63.0%; die 76,168.3 um2, goal judged on run `grid_full` | met |
| keep-out | 20 by 20 um, a third in from the west, no cells, M1 to M4 blocked | `make check-floorplan` | met |
| pins | clock, RE and SCI west; timer north; reports and AXI4-Lite east | `make check-floorplan` | met |
| layers | signals M1 to M7, M8 and M9 power only | sign-off routing check | met |
| report latency | 24,000 cycles | 21,241 cycles in the workload run, goal `bench_report_latency_cycles` judged on run `grid_full` | met |
| size | about 82,000 cells, 35 macros | 79,075 cells after synthesis at 4 lanes, 35 macros | met |
| DRC and LVS | no class beyond a stock block's | 0 judged markers; LVS clean (macros as black boxes) | met |

Status. Run `close_full` (runs/close_full.rst), a whole sign-off on a build made from empty on commit 068b277, gave SIGNOFF PASS (30 passed, 4 not applicable) with both goals judged and the same figures as the earlier run `grid_full` on the state of commit a72365a (fixed outline, M8 and M9 straps 1.8 um at 6 um, feed every 40 um per rail); grid_full's build is no longer on hand.
Rows that name no run come from earlier runs (`full1`, `release2`) on the earlier grid and floorplan, so the table mixes runs.
Open: a whole `make signoff` from a fresh clone of a release commit, `--record` from it for runs/signoff.csv (which still holds run `release2`'s figures), and release 1.0, which is not declared.
CI (`make ci`) took 649 s in a fresh clone on commit a6aa35d (runs/closure_pass.rst).
Nothing is open in signoff/pending.

The RTL is frozen at commit cea9970.

## Building

The test command, which CI runs, is `make ci`.
`make signoff` rebuilds everything from a clean checkout to GDS and runs the sign-off command and the project's own checks.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage; each stage is redone when the content of its inputs changes |
| `make flow` | all stages, the hand-off views and the floorplan check |
| `make views` | LEF and Liberty views of the routed block |
| `make handoff` | the hand-off views from one routed database in build/handoff: GDS, LEF, Liberty at SS and FF, netlist, SPEF, one self-standing SDC per mode and corner, and the clock report of both corners (runs/handoff_sdc.rst) |
| `make cases` | regenerates the test cases from the reference model |
| `make ci` | the CI checks (lock, design, bench, coverage and mutants; the flow through routing; the early sign-off on the placed DEF; the floorplan and scan check; the four-state reset check; the latency bounds; equivalence of the routed netlist with the RTL) |
| `make signoff` | the whole sign-off and every own check |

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
| `flow/` | the layout stages |
| `scripts/` | own checks and reports that the sign-off command does not make |
| `tools/` | everything that names the four tools |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification (plan.rst, interface.rst), constraints, integration notes and the design review |
| `runs/` | the table of runs, their records and the layout picture |
