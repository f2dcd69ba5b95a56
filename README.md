# Zamora-SLM

Zamora-SLM is the sidelink channel-quality monitor of an NR V2X modem, one flat ASAP7 block (`zamora_slm`) clocked at 1.41 GHz.
For each received slot it estimates every transmitting peer's channel from its PSSCH DMRS, resolves colliding claims, filters per-peer channel and link state in 35 SRAM macros, and reports a hypothetical BLER under 16 MCS hypotheses for up to 128 unicast peers.
It has about 79,000 standard cells with four estimation lanes.

![Layout of zamora_slm](runs/zamora_slm.png)

## Release 1.0

Release 1.0 is commit 07ce9cd.
`make signoff` from a fresh clone of it, with an empty build folder, rebuilt the layout byte for byte as CI does and passed every own check. The sign-off command refuses `--record` beside `--release`, so its step ran again alone on the same build with the release bars and gave **SIGNOFF PASS** (run `release-1.0`, runs/release.rst).
The block is signed off against every target below, and nothing is open in signoff/pending.

## Targets and results

Every figure comes from run `release-1.0` on commit 07ce9cd: the sign-off command's report or an own check that `make signoff` ran in the same build.
Figures on SRAM paths, and the power and drop figures, rest on the fakeram views (typical-only timing, stated power) and are estimates.

| Target | Specification | Measured (run `release-1.0`) | Status |
| --- | --- | --- | --- |
| core clock | 709 ps (1.41 GHz), SS, 25 ps setup and 8 ps hold uncertainty | setup +14.5 ps at SS; hold +7.0 ps at FF (sign-off slack) | met |
| divided and forwarded clock | 1,418 ps (705 MHz) | timed in both modes with no exception between the clocks (sign-off slack) | met |
| scan shift | 100 MHz, 16 chains, every clock gate scan-controlled | setup +352 ps at SS; 16 chains of 1,188 to 1,189 flops, all 19,016 flops shifted (`make scan-sim`) | met |
| clock skew over flops and SRAM clock pins | 60 ps | 31.4 ps at SS, 23.7 ps at FF (`make clock-report`) | met |
| insertion delay | 380 ps, 450 ps on the divided clock | 325.0 ps and 309.6 ps at SS (`make clock-report`) | met |
| hold buffers | under 7% of cell area | 0.85% (`make cell-shares`) | met |
| SLVT cells | at most 35% | 15.5% of cells (`make cell-shares`) | met |
| static IR drop | 3% per rail at SS, feed every 40 um per rail | VDD 1.13% (7.09 mV), VSS 1.69% (10.7 mV) (sign-off ir) | met |
| port budgets | RE 320, SCI 280, timer 355, reports 285, AXI4-Lite 640 ps | sign-off sdc, clocks and slack pass; port skew 9.5 ps (at most 35.5) | met |
| outline | 3:2, long side east-west, 63% start; die area at most 76,200 um2 | die 337.446 by 225.720 um, 76,168 um2; core aspect 1.500 at 63.0% (`make check-floorplan`, sign-off goals) | met |
| keep-out | 20 by 20 um on the midline a third in from the west; no cells, M1 to M4 blocked | empty and blocked (`make check-floorplan`) | met |
| pins | clock, RE and SCI west; timer north; reports and AXI4-Lite east | every port on its edge, clk on the midline (`make check-floorplan`, LEF check in `make handoff`) | met |
| layers | signals M1 to M7, M8 and M9 power only | 0 nets above M7 (sign-off routing) | met |
| RE bank to lane input | 4 cycles | 4 cycles at most (`make latency`) | met |
| channel-state read, update and write-back | 7 cycles | 7 cycles at most (`make latency`) | met |
| report latency | 24,000 cycles | 21,241 cycles in the workload run (sign-off goals) | met |
| size | about 82,000 cells, 35 macros | 79,075 cells after synthesis at 4 lanes (90,620 placed), 35 macros | met |
| DRC and LVS | no class beyond a stock block's | DRC 0 judged (the deck samples 157 of 782 windows); LVS 0 shorts and 0 opens, SRAMs as black boxes | met |

Closed: every target above, the hand-off views (runs/release.rst), and equivalence of the routed netlist with the RTL.
runs/signoff.csv holds the figures of a whole run with `--record` on the same build (run `record-1.0`), which equal `release-1.0`'s.
Open: nothing in signoff/pending. What was not checked is listed in runs/release.rst and in the integration notes (doc/integration.rst): SRAM layouts in DRC and LVS, capture-mode timing, fault coverage (no ATPG) and dynamic drop.
Two further DRC draws of 157 windows each on the same build (seeds 2 and 3) were also clean (runs/release.rst).
With the chip's feed points every 20 um per rail the drop falls to 0.71% and 0.65% (run `grid_feed20`, commit a6aa35d, runs/closure_pass.rst).
CI (`make ci`) took 649 s in a fresh clone on commit a6aa35d (runs/closure_pass.rst); the latency bench added since takes seconds.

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
