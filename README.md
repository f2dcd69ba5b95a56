# Zamora-SLM

Zamora-SLM is the sidelink channel-quality monitor of an NR V2X modem, one flat ASAP7 block (`zamora_slm`) clocked at 1.41 GHz.
For each received slot it estimates every transmitting peer's channel from its PSSCH DMRS, resolves colliding claims, filters per-peer channel and link state in 35 SRAM macros, and reports a hypothetical BLER under 16 MCS hypotheses for up to 128 unicast peers.
It has about 79,000 standard cells with four estimation lanes.

![Layout of zamora_slm](runs/zamora_slm.png)

## Release 1.0.1

Release 1.0.1 is commit f063d8a.
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it, with an empty build folder, rebuilt the layout byte for byte as release 1.0 did, passed every own check and the hand-off read-back, and gave **SIGNOFF PASS** (run `release-1.0.1`, runs/release_1_0_1.rst).
The block is signed off against every target below, and nothing is open in signoff/pending.
On later commits the same run is `make signoff-1.0.1`, since `make signoff` now signs off the revision 1.1 ECO.

Against release 1.0 (commit 07ce9cd), release 1.0.1 changes no RTL and no layout (the final DEF and netlist have the same MD5s):

- The shift-mode constraints hold `scan_en` on the scan flops' `SE` pins and leave the clock gates' enables free, so OpenSTA times every register, gate and port in shift mode. Under the release 1.0 shift SDC it left 14,521 endpoints untimed (doc/constraints.rst, section Modes; runs/handoff_sdc.rst).
- The hand-off SPEF is extracted from the final DEF as sign-off extracts, so the hand-off's parasitics equal sign-off's.
- The hand-off read-back compares, per mode and corner, the untimed endpoints and the worst setup and hold slack with sign-off's figures, and refuses the release 1.0 shift SDC.
- The SRAM power is stated correctly: of 273.6 mW, 102.0 mW is the SRAMs' stated power and 137.4 mW what the fakeram Liberty gives them (doc/integration.rst, section Power).

## Targets and results

Every figure comes from run `release-1.0.1` on commit f063d8a: the sign-off command's report or an own check that `make signoff` ran in the same build.
Figures on SRAM paths, and the power and drop figures, rest on the fakeram views (typical-only timing, stated power) and are estimates.
The clock report now reads the SPEF extracted as sign-off extracts, so its figures are some 6 ps above release 1.0's, which read the router's extraction.

| Target | Specification | Measured (run `release-1.0.1`) | Status |
| --- | --- | --- | --- |
| core clock | 709 ps (1.41 GHz), SS, 25 ps setup and 8 ps hold uncertainty | setup +14.5 ps at SS; hold +7.0 ps at FF (sign-off slack) | met |
| divided and forwarded clock | 1,418 ps (705 MHz) | timed in both modes with no exception between the clocks (sign-off slack) | met |
| scan shift | 100 MHz, 16 chains, every clock gate scan-controlled | setup +352 ps at SS, every endpoint timed in OpenSTA too (`make handoff`); 16 chains of 1,188 to 1,189 flops, all 19,016 flops shifted (`make scan-sim`) | met |
| clock skew over flops and SRAM clock pins | 60 ps | 33.4 ps at SS, 25.3 ps at FF (`make clock-report`) | met |
| insertion delay | 380 ps, 450 ps on the divided clock | 331.1 ps and 316.1 ps at SS (`make clock-report`) | met |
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

Closed: every target above, the hand-off views and their read-back (runs/release_1_0_1.rst), and equivalence of the routed netlist with the RTL.
runs/signoff.csv holds the figures of a whole run with `--record` on the same layout (run `record-1.0.1`), which equal `release-1.0.1`'s.
Open: nothing in signoff/pending. What was not checked is listed in runs/release_1_0_1.rst and in the integration notes (doc/integration.rst): SRAM layouts in DRC and LVS, capture-mode timing, fault coverage (no ATPG) and dynamic drop.
With the chip's feed points every 20 um per rail the drop falls to 0.71% and 0.65% (run `grid_feed20`, commit a6aa35d, runs/closure_pass.rst).
CI (`make ci`) took 1,514 s in a fresh clone of commit 4cd8ae2 with an empty HOME; f063d8a changes only the hand-off recipe, which CI does not run.

The RTL is frozen at commit cea9970.

## Revision 1.1 (in progress)

Revision 1.1 adds `CONFIG.tx_loopback` for the modem's RF loopback test and reads `ID` 0x5A53_4C02 (doc/interface.rst, section Transmit loopback; doc/plan.rst, section Revision 1.1: RF loopback).
It is made as a functional ECO on the release 1.0.1 database: eco/rev_1_1.patch changes a copy of the sources, `flow/eco.tcl` edits the routed database, and signoff/zamora_slm_eco.toml signs it off with the same limits, a `[frozen]` table and the plan's targets.
The ECO is built and its own checks pass (runs/eco_rev_1_1.rst): 10 cells added, 2 resized, none moved or removed, 33 nets rerouted, the netlist equivalent to the patched RTL, worst slack unchanged.
Its whole sign-off has not been run yet, so revision 1.1 is not released.

## Building

The test command, which CI runs, is `make ci`.
`make signoff` rebuilds everything from a clean checkout to GDS and runs the sign-off command and the project's own checks.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage; each stage is redone when the content of its inputs changes |
| `make flow` | all stages, the hand-off views and the floorplan check |
| `make views` | LEF and Liberty views of the routed block |
| `make handoff` | the hand-off views of release 1.1, from the ECO's routed database, in build/handoff: GDS, LEF, Liberty at SS and FF, netlist, SPEF, one self-standing SDC per mode and corner read back against the ECO's sign-off figures, and the clock report of both corners (runs/handoff_sdc.rst) |
| `make handoff-1.0.1` | the same from the frozen database, as release 1.0.1, in build/handoff_1.0.1 |
| `make picture` | the layout picture in runs/, of the ECO's database |
| `make cases` | regenerates the test cases from the reference model |
| `make ci` | the CI checks (lock, design, bench, coverage and mutants; the flow through routing; the early sign-off on the placed DEF; the floorplan and scan check; the four-state reset check; the latency bounds; equivalence of the routed netlist with the RTL; for revision 1.1 the bench on the patched copy, the ECO through routing and its equivalence, and the start and write order) |
| `make signoff` | rebuilds the frozen database, applies the revision 1.1 ECO, runs its own checks, the hand-off and its sign-off |
| `make signoff-1.0.1` | the whole sign-off of the frozen database and every own check, as release 1.0.1 |
| `make eco`, `make eco-checks`, `make eco-report` | the revision 1.1 ECO on the routed database, its own checks, and its changes and slack against the frozen database |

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
| `eco/` | the revision 1.1 patch of the sources |
