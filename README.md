# Yerington-CRD

Yerington-CRD is the cosmic-ray burst detector of a surface-code decoder's front-end die. It watches a 48 by 32 detector lattice, one round every 49 cycles on a 32-bit stream from the readout link PHY, finds bursts by a sliding eight-round window of 3x3 event counts and a region-growing array, and sends every round on to the die-to-die PHY on a 64-bit stream with the burst's detectors erased and flagged. It is built in ASAP7 at 1.0 GHz as eight hardened tiles (`crd_tile`) under a top level (`crd_top`) that holds the spine logic, eight history SRAMs, the TAP and memory BIST.

![top level as built: eight tiles, eight SRAMs between the tile rows, the spine's cells around them, and the clock trunk and taps (top run 25, release 1.1)](runs/crd_top_floorplan.png)

This is release 1.1, at commit 30cca43, which `git checkout 30cca43 && make signoff` rebuilds. Release 1.0 stays at commit b2be94c, which `git checkout b2be94c && make signoff` rebuilds (release build 5, `runs/release-01.rst`). The RTL and the bump map are frozen, and are the same in both releases.

The main branch carries the spare cells of release 1.2, which is not signed off yet (`runs/release-04.rst`). Each tile has 25 groups of 15 spare cells on a 5 by 5 grid and the top 71 along the spine and the strips, each group with two NAND2, two NOR2, three inverters, an AOI22, an OAI22, an XNOR2 and two buffers in RVT, two of the chains' own scan flops and a tie cell (the specification's section on spare cells). Release build 9, one `make signoff` from an empty build folder at commit 142b87b, gave SIGNOFF PASS at `crd_tile` (27 passed; setup +19.9 ps, hold +10.5 ps, 27,930 placed cells of which 375 are spares) and passed `floorplan-final`, `flat-timing`, `tile-budgets`, `slvt-share`, `ir-drop`, `power-groups`, `hold-census` (581 and 612 hold buffers), the netlist and four-state simulations, the views and the drop maps. It failed the top's sign-off on clock slew only (275 ps at a spare flop against 60 ps) and `clock-check` on skew (134.1 ps against 100 ps): 29 of the top's groups stand 26 to 118 um from any register, and their flops hung on leaf wires that long. Commit 3ca5d8a reaches those flops through clock buffers along the strips and the channels between the tiles and moves each such chain up the tree until its flops arrive with the registers near its start. On release build 9's tile, its top (top run 31) passed `clock-check` (insertion 526.2 ps, skew 67.8 ps) and `flat-timing` (+39.9 ps, +11.4 ps) with 548 hold buffers, but sign-off's clock slew still read 71.6 ps at two spare flop clock pins, which `signoff/pending` lists. Release 1.2 needs that fixed and one `make signoff` from an empty build folder.

Release 1.1 recovers the hold buffers of release 1.0, which the flow's 20 ps hold margin on estimates had put on most scan links (`runs/hold-01-census.rst`), and keeps every sign-off margin. Hold is repaired to 12 ps on estimates, an ECO stage buffers the endpoints that routing leaves under 10.5 ps and wins setup back by SLVT swaps in `func` at both levels, the tile's minimum input delays come from what the top measurably guarantees (`make tile-budgets`), and each SRAM clock pin has a buffer of its own on its column's tree. One `make signoff` from a clean checkout with an empty build folder at commit 30cca43, with the locked limits beside the checkout (release build 8, `runs/release-03.rst`), built both levels to GDS, gave SIGNOFF PASS at `crd_tile` (27 passed) and at `crd_top` (29 passed) with `lock` passing, and passed every own check and netlist simulation: `make signoff: 15 steps, 0 failed`, in 10,654 s. `signoff/pending` is empty. `signoff run --release` on build 8's databases, from the same checkout and each level with its own `--out`, then gave SIGNOFF PASS at both levels (28 and 30 passed), `lock` and `record` among them. Against release 1.0, from sign-off:

| Figure | Release 1.0 (build 5, b2be94c) | Release 1.1 (build 8, 30cca43) |
|---|---|---|
| Hold buffers, tile and top (`make hold-census`) | 3,415 and 3,335 | 540 and 508 |
| Placed cells, tile and top | 30,367 and 16,246 | 27,490 and 13,443 |
| Cells of the whole chip (eight tiles and the top) | 259,182 | 233,363 (-25,819) |
| Cell area, tile and top without macros | 4,375.97 and 2,211.06 um2 | 4,166.15 (-4.8%) and 2,008.86 um2 (-9.1%) |
| Power at the workload, tile and chip (TT) | 2.799 and 67.51 mW | 2.789 (-0.4%) and 67.40 mW (-0.2%) |
| Setup at SS and hold at FF, tile | +16.7 and +10.8 ps | +24.6 and +11.1 ps |
| Setup at SS and hold at FF, top | +25.2 and +11.1 ps | +43.4 and +11.0 ps |
| Flat setup and hold | +17.4 and +11.1 ps | +29.6 and +11.0 ps |
| Clock insertion and die-wide skew | 527.6 and 80.3 ps | 526.6 and 69.0 ps |
| Port registers' clock spread, tile and top | 14.1 and 36.3 ps | 14.6 and 25.3 ps |

The chip has 1,880.8 um2 less cell area (209.8 um2 in each of eight tiles and 202.2 um2 at the top). Its power at the workload fell by only 0.11 mW, because the buffers that went were mostly on scan links, which toggle little in the workload. Both levels hold fewer than 1,000 hold buffers; what remains is classed in `runs/release-03.rst`: in the tile, 291 on scan links, 190 on inputs from the top's spine, 15 on the scan inputs and 44 on the flag inputs; at the top, 252 on scan links, 235 at the SRAMs' inputs (whose Liberty view asks 50 ps of hold at every input), 15 between registers and 6 on `ev_*`.

Release build 7 (commit 93d7286) signed off both levels with 501 and 520 hold buffers but failed `tile-budgets`, because five groups of tile inputs got up to 5.1 ps less than the tile's SDC assumed. Commit a083f44 lowered those minimum input delays to what the top measurably guarantees, less a 15 ps allowance; that put 48 more hold buffers at the tile's `evb_*` and `cfg_*` inputs (39 more in all), and `make tile-budgets` now passes with at least 12.4 ps to spare.

Closed in release 1.1, besides the hold buffers: the top's drop analysis takes each tile copy's own activity from the workload (tile 2 draws most); flat timing takes its port reference from the top's own registers, as the top's sign-off does, which was the 7.8 ps by which it had read the worst setup path below sign-off (`runs/release-02.rst`); each release build records the machine and tool versions first; and the ECO stage repairs hold and setup to their margins on its own extraction of the routed block, whatever the routed figure was. Open: nothing in `signoff/pending`. Not checked by any run: timing with the SRAM's own slow and fast models, which do not exist; devices in LVS, since the kit has no LVS deck; antenna rules, which the kit does not have; the netlist simulations with delays.

## Targets

Figures are from release build 8 (commit 30cca43, tile run 14 and top run 25), the build of release 1.1. Sign-off figures are at SS for setup and FF for hold, on extracted parasitics. Runs are in `runs/runs.rst`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Tile size | 25,000 instances | 27,293 synthesized; 27,490 placed, 540 of them hold buffers, at COLS = 12 | tile run 14 | nearest that COLS 12 to 20 allows |
| Top size | 14,000 instances | 11,708 synthesized; 13,443 placed, 508 of them hold buffers | top run 25 | met |
| Hold buffers | at most 1,000 a level | tile 540, top 508 | `make hold-census` | met |
| Throughput, cycles per word | at most 1.0 | 49 / 49 = 1.0 | sign-off `bench`, both levels | met on RTL and netlist |
| Round latency beyond a round | at most 31 cycles | 79 - 49 = 30 | sign-off `bench` | met |
| Growth iterations | one a cycle, 16, neighbour flags included | 16 in every tile every round; flag paths at least +497.2 ps setup and +71.0 ps hold, flat | bench workload, `make flat-timing` | met |
| Tile timing, func and shift, SS and FF | all slack met | setup +24.6 ps, hold +11.1 ps | tile sign-off, run 14 | met |
| Top timing, func and shift, SS and FF | all slack met | setup +43.4 ps, hold +11.0 ps | top sign-off, run 25 | met |
| Flat timing across both levels | setup and hold at least 10 ps | setup +29.6 ps, hold +11.0 ps; every bus between the levels at least +204.4 ps setup and +21.8 ps hold | `make flat-timing` | met |
| Tile input budgets | the top guarantees each tile input group at least the tile SDC's minimum input delay, flat at FF | every one of 38 groups, at least 12.4 ps over (`cfg_grow`, 42.4 ps against 30 ps) | `make tile-budgets` | met |
| Clock insertion, pin to any flop, flat | at most 595 ps | 526.6 ps | `make clock-check` | met |
| Die-wide skew, flat | at most 100 ps | 69.0 ps | `make clock-check` | met |
| Port registers' clock spread | at most 50 ps | top 25.3 ps, tile 14.6 ps | sign-off `port_skew_ns` | met |
| Static IR drop at 1.25x workload power | 3% per rail, 0.5% tile and 2.5% top | tile 0.324/0.312%, top 1.695/1.736%, both 2.019/2.048% (VDD/VSS, of 0.63 V); sign-off at the workload: tile 0.228%, top 1.328% of 0.7 V | `make ir-drop`, drop maps `runs/ir_*.png`; sign-off `ir` | met |
| SLVT share | at most 25% of cells a level | tile 0.28% (76 cells), top 0.56% (75 cells) | `make slvt-share` | met |
| Die size | tile at most 6,648.8 um2, top at most 93,344.7 um2 | 6,648.8 and 93,344.6 um2 | sign-off `goals` | met |
| DRC and LVS | clean | 0 violations, LVS pass at both levels | sign-off `drc`, `lvs` | met |
| Scan chain length | at most 2,000 flops | tile chains 1,247 or 1,246, top 1,398 and 1,397; all 34 shift on the netlist | `make netlist-sim` | met |
| Memory BIST through the TAP | passing on the final netlist | passes in 5 polls, and flags an injected SRAM fault | `make netlist-sim` | met |
| Power at the workload | none set | 67.4 mW at TT (tiles and SRAMs 60.9 mW; the SRAMs' share is an estimate) | top sign-off `power` | recorded |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.7% and 97.4% | sign-off `coverage` | met |
| Mutants | 85% of all and 70% of control mutants caught | tile 93.3% (control 100%), top 90.0% (control 95.0%) | sign-off `mutants` | met |

The mutants that survive are argued equivalent in the specification (Test, Mutant survivors). The netlist simulations are zero-delay.

## Build and test

The project needs the `signoff` command installed on the machine, which is the project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3; `make top-image` also needs ImageMagick.

The test command is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset simulation and its failing case, the tile input budget comparison on its passing and failing cases, takes the tile through synthesis, floorplan, scan and global placement with the flow's checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), runs the floorplan and scan target check, spare groups included (and sees it fail on `tests/cases/bad_floorplan_settings.mk` and on five kinds of damage to a spare group), sees the power split fail on its bad cases, writes the tile's views, takes the top through placement with the same checks, and runs `signoff run --early` on both placed databases. It ends with a line `N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make signoff` | both levels from their sources to GDS with their ECO stages, each level's whole `signoff run` (in `build/flow_tile/signoff` and `build/flow_top/signoff`), the machine's tool versions, the own checks, the hold census, the netlist and four-state simulations, the views and the drop maps, each ending on one PASS or FAIL line; it fails on any FAIL or any step that did not run (thread counts pinned: 8 for each level's flow, 4 and 10 for the sign-off runs) |
| `make tile-final`, `make top-final` | a level to GDS, in `build/flow_tile` and `build/flow_top` |
| `make tile-views` | the routed tile's LEF, Liberty (one session a corner), netlist, SPEF, SDC and GDS for the top |
| `make views` | the hand-off views of both levels in `build/views` (GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode) |
| `make flat-timing`, `make clock-check`, `make slvt-share`, `make ir-drop` | the project's own checks across both levels, after both sign-off runs; `make own-checks-fails` shows each failing on a bad input |
| `make tile-budgets` | the top's guarantee at each tile input group, flat at FF in both modes, against the tile SDC's minimum input delays; `make tile-budgets-fails` shows it failing on delays that no top meets |
| `make hold-census` | every hold buffer of both routed levels, classed by the path it serves, with the worst path and the hold that routing took from each class |
| `make floorplan-final` | the floorplan and scan check on both final databases, spare groups included (type, place, connections, reach, share); `make tile-floorplan-check-fails` shows it failing on a bad settings file and on five kinds of damage to a spare group |
| `make power-groups` | each level's power at the workload by group of cells (clock network, registers, combinational logic, macros, spare cells), from its sign-off power run; `make power-groups-fails` shows it failing |
| `make ir-maps` | pictures of the static drop at 1.25x per rail for the tile, the top and both together, from `make ir-drop`; `make ir-maps-fails` shows it stop on a broken report |
| `make netlist-sim` | the whole chip's final netlist in Verilator, zero-delay: TAP, memory BIST through the TAP, scan shift through all chains; `make netlist-sim-fails` shows each failing |
| `make four-state` | the RTL in Icarus from an unknown start, resets at their minimum lengths |
| `make top-image TOP_IMAGE_STAGE=6_final TOP_IMAGE_VIEW=floorplan` | a layout picture of the top (views `grid`, `clock`, `floorplan`) |
| `make top-bumps` | the bump map, fixed since RTL freeze (refused without `BUMP_MAP_REOPEN=1`) |

The full build is `make signoff`; from an empty build folder it took 8,762 s on the 15-core build machine in release build 5, and 10,654 s in release build 8, which shared the machine with other sign-off runs for most of its time. A flow stage is redone when the content of its inputs changes (`flow/lib/stamp.sh`); the dates that a SPEF or GDS carries do not count (`flow/lib/fingerprint.py`), so a tile whose final report was redone unchanged does not redo the top.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers, tile, top, TAP and memory BIST |
| `tb/`, `tests/`, `model/` | the top-level testbench, the netlist and four-state benches, the SRAM model, test cases and their generator, the Python reference model |
| `flow/` | the flow's Tcl per level (setup, floorplan, pins, grid, scan, placement, clock trunk and balance), constraints by mode, the bump map |
| `scripts/` | CI, the floorplan check, the own checks and simulations |
| `signoff/`, `designs/` | sign-off configuration, the specification's limits, the own checks' limits and the open items |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the run table, run records, sign-off figures and layout pictures |
