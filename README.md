# Yerington-CRD

Yerington-CRD is the cosmic-ray burst detector of a surface-code decoder's front-end die. It watches a 48 by 32 detector lattice, one round every 49 cycles on a 32-bit stream from the readout link PHY, finds bursts by a sliding eight-round window of 3x3 event counts and a region-growing array, and sends every round on to the die-to-die PHY on a 64-bit stream with the burst's detectors erased and flagged. It is built in ASAP7 at 1.0 GHz as eight hardened tiles (`crd_tile`) under a top level (`crd_top`) that holds the spine logic, eight history SRAMs, the TAP and memory BIST.

![the seed mask's change on the top's spine: the changed nets in yellow and the 55 spare cells that it uses highlighted, between the SRAMs of the tile rows (mask run 7, release build 11; mask run 8 of release build 12 used the same cells and nets)](runs/crd_top_mask.png)

This is release 1.3, at commit 6463676 (release build 13, `runs/release-06.rst`). Its layout is that of commit bf63ad1 (release build 12) byte for byte, and its SDCs time `scan_en` in scan shift against the 5 ns budget of the scan ports. Release 1.2 stays at commit e2007b6 (release build 10, `runs/release-04.rst`), release 1.1 at commit 30cca43 (release build 8, `runs/release-03.rst`) and release 1.0 at commit b2be94c (release build 5, `runs/release-01.rst`); `git checkout e2007b6 && make signoff`, and the same with the other two commits, rebuild them. The RTL and the bump map are frozen and the same in all four releases, and so are the outlines of both levels.

Release 1.3 adds a per-tile seed mask to the top as a change in metal alone on release 1.2's spare cells, under release 1.2's tiles: a mask packet, a configuration header with bit 25 set, loads the mask from its payload bits 7:0, and a tile whose bit is 0 seeds no burst of its own while growth still crosses into it (`doc/interface.rst`, Seed mask). The change is kept as patches in `eco/mask` that make applies to a copy of the sources, an ECO stage on release 1.2's routed top (`make eco-mask`), which rewires 55 spare cells and routes the changed nets with every other wire held, and a sign-off configuration of its own, `signoff/crd_top_mask.toml`, with a `[frozen]` table on release 1.2's top (`runs/release-05.rst`, and the trials in `runs/mask-01-eco.rst`). Release build 13, one `make signoff` in a clean clone of commit 134ff3e (6463676 adds documents and the figures that the build recorded) with an empty build folder, the locked limits beside it and `signoff/pending` empty (tile run 22, top run 36, mask run 9), built both levels, gave SIGNOFF PASS at `crd_tile`, `crd_top` and, after the ECO, `crd_top_mask`, and passed every own check on both levels of release 1.2 and on the ECO'd top, among them flat timing with the eight mask paths, the netlist simulation of the ECO'd netlist and the floorplan check's ECO mode: `make signoff: 33 steps, 0 failed`, in 14,317 s. Its GDS, DEF, ODB, netlists, SPEF and the tile's views equal those that a clean clone of release build 12's files built on the same machine. From a clone of 6463676 (for `crd_tile` and `crd_top`, of ed548f9, which lacks only the ECO'd top's recorded figures), `signoff run --release` on build 13's databases, each configuration with its own `--out`, gave SIGNOFF PASS at `crd_tile` (28 passed), `crd_top` (30 passed) and `crd_top_mask` (31 passed), `lock`, `frozen`, `routing`, `drc` and `record` among them. Every sign-off figure of release build 12 stands, and sign-off's `shift` mode now also times `scan_en` to every SE pin and clock-gate test enable: at least +4,127.9 ps of setup at SS and +41.9 ps of hold at FF at the top, and +3,555.6 and +15.0 ps in the tile. Against release 1.2, from sign-off and the own checks:

| Figure | Release 1.2 (build 10, e2007b6) | Release 1.3 (builds 11 to 13, mask runs 7 to 9) |
|---|---|---|
| Setup at SS and hold at FF, top (sign-off) | +33.7 and +11.7 ps | +33.8 and +10.0 ps; the worst hold is a new path, `u_ingress.in_payload[2]` into mask bit 2's flop |
| Flat setup and hold (`make flat-timing`) | +33.7 and +11.4 ps | +33.8 and +10.0 ps; the eight paths from the mask register to the tiles' `cfg_enable` at least +392.8 ps setup and +82.8 ps hold |
| Cells placed at the top; cells added, removed, moved, resized | 14,655 | 14,655; 0, 0, 0, 0 (sign-off `goals`) |
| Spare cells used | none of 1,065 | 55 at the top (1 NAND2, 11 NOR2, 2 inverters, 8 AOI22, 24 buffers, 9 flops); 1,010 left, and none of the tiles' 375 |
| Nets routed again (sign-off `frozen`) | | 108: 92 whose pins changed, one held net in full and 15 held nets mended by the repair passes |
| Changed masks (`make eco-mask-layers`) | | 11: M1 to M6 and V1 to V5; no base layer and nothing from V6 to M9 |
| Top's wire length | 206,319 um | 208,061 um |
| Power at the workload, chip (TT) | 69.243 mW | 69.245 mW |
| Synthesized top cells (`equiv`'s netlist) | 11,708 | 11,759 |
| Clock insertion and die-wide skew (`make clock-check`) | 524.9 and 66.8 ps | 524.9 and 66.8 ps |
| Static drop at 1.25x, both levels (`make ir-drop`, VDD and VSS) | 2.065% and 2.075% | 2.065% and 2.075% |
| Hold buffers at the top (`make hold-census`) | 548 | 548 |
| `scan_en` to the SE pins and clock gates in scan shift (sign-off, SS setup and FF hold) | not timed | top +4,127.9 and +41.9 ps, tile +3,555.6 and +15.0 ps (build 13) |

Closed in release 1.3: the seed mask of function and layout, the corner spacing between new and held wires that no earlier trial cleared (the ECO stage's repair passes), the tile's sign-off skew of 57.7 ps, which one register of the window's gated tree sets (`runs/release-05.rst`), and `scan_en` against its shift budget at both levels, which no sign-off mode timed before (`runs/release-06.rst`). Open: nothing in `signoff/pending`. The new worst hold path meets flat timing's 10 ps with nothing to spare (+10.000 ps unrounded, `runs/release-05.rst`), and flat timing still compares slack rounded to 0.1 ps. Not checked by any run: timing with the SRAM's own slow and fast models, which do not exist; devices in LVS, since the kit has no LVS deck; antenna rules, which the kit does not have; the netlist simulations with delays.

Release 1.2 adds spare cells to the base layers of both levels, so that a change of function found after the masks are made can be done in metal alone (`runs/release-04.rst`). Each tile has 25 groups of 15 spare cells on a 5 by 5 grid and the top 71 along the spine, the spine's gaps between tile columns and the west, east and south strips. Each group has two NAND2, two NOR2, three inverters, an AOI22, an OAI22, an XNOR2 and two buffers in RVT, two of the chains' own scan flops (`SDFHx1`, LVT) on the ungated clock tree and on the chains, and a tie cell that drives every spare input (the specification's section on spare cells). The top's far groups, up to 118 um from any register, are clocked through 105 clock buffers along the strips and the channels. One `make signoff` from a clean checkout with an empty build folder at commit e2007b6, with the locked limits beside the checkout (release build 10, tile run 19 and top run 33), built both levels to GDS, gave SIGNOFF PASS at `crd_tile` (27 passed) and at `crd_top` (29 passed) with `lock` passing, and passed every own check and netlist simulation, the floorplan and scan check of the spare groups on both final databases among them: `make signoff: 17 steps, 0 failed`, in 9,587 s. `signoff/pending` is empty. `signoff run --release` on build 10's databases, from the same checkout and each level with its own `--out`, then gave SIGNOFF PASS at both levels (28 and 30 passed), `lock` and `record` among them. Against release 1.1, from sign-off and the own checks:

| Figure | Release 1.1 (build 8, 30cca43) | Release 1.2 (build 10, e2007b6) |
|---|---|---|
| Placed cells, tile | 27,490 | 27,930: 27,555 without the 375 spares |
| Placed cells, top | 13,443 | 14,655: 13,590 without the 1,065 spares, 105 of those 13,590 the clock buffers that reach the far spare flops |
| Cells of the whole chip (eight tiles and the top) | 233,363 | 238,095 (+4,732; 4,065 spares) |
| Cell area, tile and top without macros | 4,166.15 and 2,008.86 um2 | 4,219.86 (+1.3%) and 2,147.91 um2 (+6.9%); spares 46.29 and 131.47 um2 |
| Utilization (sign-off), tile and top | 66.59% and 66.44% | 67.45% and 66.59% |
| Power at the workload, tile and chip (TT) | 2.789 and 67.40 mW | 2.921 (+4.7%) and 69.24 mW (+2.7%) |
| Clock network power (sign-off), tile and top's own cells | 1.278 and 3.235 mW | 1.347 and 3.840 mW |
| Leakage (sign-off, TT), tile and top with macros | 28.27 and 1,044.5 uW | 28.86 and 1,045.2 uW |
| Hold buffers, tile and top (`make hold-census`) | 540 and 508 | 581 and 548 |
| Setup at SS and hold at FF, tile | +24.6 and +11.1 ps | +19.9 and +10.5 ps |
| Setup at SS and hold at FF, top | +43.4 and +11.0 ps | +33.7 and +11.7 ps |
| Flat setup and hold (`make flat-timing`) | +29.6 and +11.0 ps | +33.7 and +11.4 ps |
| Clock insertion and die-wide skew (`make clock-check`) | 526.6 and 69.0 ps | 524.9 and 66.8 ps |
| Port registers' clock spread, tile and top | 14.6 and 25.3 ps | 14.6 and 23.3 ps |
| Static drop at 1.25x, both levels (`make ir-drop`, VDD and VSS) | 2.019% and 2.048% | 2.065% and 2.075% |

The chip carries 4,065 spare cells (8 x 375 + 1,065) and 568.7 um2 more cell area. Its power at the workload rose by 1.84 mW, nearly all of it clock power: each tile copy draws 0.132 mW more (63.3 uW in its spare cells, almost all clock-pin power of the spare flops, and 67.7 uW more in its clock network), and the top's own cells 0.61 mW more in their clock network, which holds the 105 buffers of the chains to the far spare flops. The spare cells' own leakage is 0.2 uW in a tile and 0.4 uW at the top; sign-off's leakage rose by 0.6 and 0.7 uW. The tile's hold buffers rose by 41: 26 more on scan links, 25 more on the inputs from the top's spine (all at `hist_old_*`), 3 between registers, 12 fewer at the flag inputs and one fewer at the scan inputs (13 of the 581 lie on paths to or from a spare flop); the top's by 40 (34 of its 548 on such paths). The top's least setup margin fell from 43.4 to 33.7 ps, on a path from `ev_valid` into a station's configuration register. Where a spare flop's clock comes from, how the groups stand, and how sign-off's function checks saw the spare flops are in the specification's section on spare cells; the power of each level split by group of cells is in its power section.

Closed in release 1.2: the spare groups at both levels, held by the floorplan and scan check on both final databases (type, place, connections, reach, share); every target of release 1.1. Open: nothing in `signoff/pending`. Not checked by any run: timing with the SRAM's own slow and fast models, which do not exist; devices in LVS, since the kit has no LVS deck; antenna rules, which the kit does not have; the netlist simulations with delays; a metal-only change made with the spares, which none has needed yet.

Release 1.1 recovered the hold buffers of release 1.0, which the flow's 20 ps hold margin on estimates had put on most scan links (`runs/hold-01-census.rst`), and kept every sign-off margin: 540 and 508 hold buffers against 3,415 and 3,335, 25,819 fewer cells and 1,880.8 um2 less cell area across the chip, and `make signoff` 15 steps and 0 failed in release build 8 (`runs/release-03.rst`).

## Targets

Figures are from release build 10 (commit e2007b6, tile run 19 and top run 33), the build of release 1.2; release builds 11 to 13 (tile runs 20 to 22, top runs 34 to 36) repeat every sign-off figure of both levels, the ECO'd top of release 1.3 stands in the table above, and the rows on `scan_en` in scan shift and on the tile's input groups are release build 13's, whose SDCs time `scan_en` there. The size targets are estimates of each level's function, so the size rows compare the placed count without the spare cells with them. Sign-off figures are at SS for setup and FF for hold, on extracted parasitics. Runs are in `runs/runs.rst`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Tile size | 25,000 instances | 27,293 synthesized; 27,555 placed without the spares, 581 of them hold buffers, at COLS = 12; 375 spare cells beside them (27,930 in all) | tile run 19 | nearest that COLS 12 to 20 allows |
| Top size | 14,000 instances | 11,708 synthesized; 13,590 placed without the spares, 548 of them hold buffers; 1,065 spare cells beside them (14,655 in all) | top run 33 | met |
| Hold buffers | at most 1,000 a level | tile 581, top 548, none of them a spare cell | `make hold-census` | met |
| Throughput, cycles per word | at most 1.0 | 49 / 49 = 1.0 | sign-off `bench`, both levels | met on RTL and netlist |
| Round latency beyond a round | at most 31 cycles | 79 - 49 = 30 | sign-off `bench` | met |
| Growth iterations | one a cycle, 16, neighbour flags included | 16 in every tile every round; flag paths at least +503.7 ps setup and +67.8 ps hold, flat | bench workload, `make flat-timing` | met |
| Tile timing, func and shift, SS and FF | all slack met | setup +19.9 ps, hold +10.5 ps | tile sign-off, runs 19 and 22 | met |
| Top timing, func and shift, SS and FF | all slack met | setup +33.7 ps, hold +11.7 ps; release 1.3's ECO'd top setup +33.8 ps, hold +10.0 ps | top sign-off, runs 33 and 36; `crd_top_mask` release runs, mask runs 7 to 9 | met |
| Scan ports in shift, `scan_en` included | 5 ns outside the top, 6 ns at the tile's pins | `scan_en` to every SE pin and clock-gate test enable: top +4,127.9 ps setup (SS) and +41.9 ps hold (FF), ECO'd top +4,128.2 and +41.9 ps, tile +3,555.6 and +15.0 ps; at the tiles' pins the top leaves +4,243.0 and +112.3 ps | sign-off `shift` mode, tile run 22, top run 36, mask run 9 | met |
| Flat timing across both levels | setup and hold at least 10 ps | setup +33.7 ps, hold +11.4 ps; every bus between the levels at least +207.7 ps setup and +19.6 ps hold; on release 1.3's ECO'd top setup +33.8 ps and hold +10.0 ps, the eight mask paths at least +392.8 ps setup and +82.8 ps hold | `make flat-timing`, build 10, builds 11 to 13 | met, release 1.3 with no margin on hold |
| Tile input budgets | the top guarantees each tile input group at least the tile SDC's minimum input delay, flat at FF | every one of 39 groups, at least 16.9 ps over (`evb_valid`, 61.9 ps against 45 ps); `scan_en` in shift 101.7 ps against 0 ps | `make tile-budgets`, build 13 | met |
| Clock insertion, pin to any flop, flat | at most 595 ps | 524.9 ps | `make clock-check` | met |
| Die-wide skew, flat | at most 100 ps | 66.8 ps | `make clock-check` | met |
| Port registers' clock spread | at most 5% of the period: 50 ps in func, 500 ps in shift | func: top 23.3 ps, tile 14.6 ps; shift, where every register behind `scan_en` counts: top 29.3 ps, tile 36.6 ps | sign-off `clocks`, runs 22 and 36 | met |
| Static IR drop at 1.25x workload power | 3% per rail, 0.5% tile and 2.5% top | tile 0.339/0.314%, top 1.726/1.761%, both 2.065/2.075% (VDD/VSS, of 0.63 V); sign-off at the workload: tile 0.240%, top 1.346% of 0.7 V | `make ir-drop`, drop maps `runs/ir_*.png`; sign-off `ir` | met |
| SLVT share | at most 25% of cells a level | tile 0.33% (92 cells), top 0.56% (82 cells) | `make slvt-share` | met |
| Die size | tile at most 6,648.8 um2, top at most 93,344.7 um2 | 6,648.8 and 93,344.6 um2 | sign-off `goals` | met |
| DRC and LVS | clean | 0 violations, LVS pass at both levels | sign-off `drc`, `lvs` | met |
| Scan chain length | at most 2,000 flops | tile chains 1,256 to 1,263, top 1,469 and 1,468, spare flops included; all 34 shift on the netlist | `make netlist-sim` | met |
| Memory BIST through the TAP | passing on the final netlist | passes in 5 polls, and flags an injected SRAM fault | `make netlist-sim` | met |
| Power at the workload | none set | 69.24 mW at TT (tiles and SRAMs 61.95 mW; the SRAMs' share is an estimate) | top sign-off `power` | recorded |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.7% and 97.4% | sign-off `coverage` | met |
| Mutants | 85% of all and 70% of control mutants caught | tile 93.3% (control 100%), top 90.0% (control 95.0%) | sign-off `mutants` | met |

The mutants that survive are argued equivalent in the specification (Test, Mutant survivors). The netlist simulations are zero-delay.

## Build and test

The project needs the `signoff` command installed on the machine, which is the project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3; `make top-image` also needs ImageMagick.

The test command is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels and on the seed mask's patched top (`crd_top_mask`), applies the seed mask's patches to a copy and checks that the patched generator rewrites every case file, that the locked bench lines stay and that no locked input case sets header bit 25 (each seen failing once), the four-state reset simulation and its failing case, the tile input budget comparison on its passing and failing cases, takes the tile through synthesis, floorplan, scan and global placement with the flow's checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), runs the floorplan and scan target check, spare groups included (and sees it fail on `tests/cases/bad_floorplan_settings.mk` and on five kinds of damage to a spare group), sees the power split fail on its bad cases, writes the tile's views, takes the top through placement with the same checks, and runs `signoff run --early` on both placed databases. It ends with a line `N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make signoff` | both levels from their sources to GDS with their ECO stages, the seed mask's ECO and its sign-off run with every own check on the ECO'd top, each level's whole `signoff run` (in `build/flow_tile/signoff` and `build/flow_top/signoff`), the machine's tool versions, the own checks, the hold census, the netlist and four-state simulations, the views and the drop maps, each ending on one PASS or FAIL line; it fails on any FAIL or any step that did not run (thread counts pinned: 8 for each level's flow, 4 and 10 for the sign-off runs) |
| `make tile-final`, `make top-final` | a level to GDS, in `build/flow_tile` and `build/flow_top` |
| `make eco-mask-sources`, `make eco-mask-synth` | the seed mask's patches applied to a copy of the top's RTL, the model, the case generator, the bench and the four-state list in `build/eco_mask/src`, and that RTL synthesized as release 1.2's top was |
| `make eco-mask` | the seed mask ECO on release 1.2's routed top: spare cells rewired, the changed nets routed with every other wire held, then the final report and GDS in `build/eco_mask/orfs` (used spares in `build/eco_mask/used_spares.txt`) |
| `make eco-mask-layers`, `make eco-mask-floorplan` | the ECO's GDS against release 1.2's layer by layer (base layers must not differ), and the floorplan check on release 1.2's top and in its ECO mode on the ECO'd top; each has a `-fails` target |
| `make eco-mask-cases`, `make eco-mask-bench-lines`, `make config-headers`, `make eco-mask-four-state` | the patched generator against every case file, the locked bench lines in the patched bench, the framing of every locked input case, and the four-state run on the patched RTL; each has a `-fails` target |
| `make tile-views` | the routed tile's LEF, Liberty (one session a corner), netlist, SPEF, SDC and GDS for the top |
| `make views` | the hand-off views of both levels in `build/views` (GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode) |
| `make flat-timing`, `make clock-check`, `make slvt-share`, `make ir-drop` | the project's own checks across both levels, after both sign-off runs; `make own-checks-fails` shows each failing on a bad input |
| `make tile-budgets` | the top's guarantee at each tile input group, flat at FF in both modes, against the tile SDC's minimum input delays; `make tile-budgets-fails` shows it failing on delays that no top meets |
| `make hold-census` | every hold buffer of both routed levels, classed by the path it serves, with the worst path and the hold that routing took from each class |
| `make floorplan-final` | the floorplan and scan check on both final databases, spare groups included (type, place, connections, reach, share); `make tile-floorplan-check-fails` shows it failing on a bad settings file and on five kinds of damage to a spare group |
| `make power-groups` | each level's power at the workload by group of cells (clock network, registers, combinational logic, macros, spare cells), from its sign-off power run; `make power-groups-fails` shows it failing |
| `make ir-maps` | pictures of the static drop at 1.25x per rail for the tile, the top and both together, from `make ir-drop`; `make ir-maps-fails` shows it stop on a broken report |
| `make netlist-sim` | the whole chip's final netlist in Verilator, zero-delay: TAP, memory BIST through the TAP, scan shift through all chains; `make netlist-sim-fails` shows each failing |
| `make four-state` | the RTL in Icarus from an unknown start, `rst_n` low for 2 `clk` cycles and `trst_n` for 40 ns, without SCAN_MODE |
| `make top-image TOP_IMAGE_STAGE=6_final TOP_IMAGE_VIEW=floorplan` | a layout picture of the top (views `grid`, `clock`, `floorplan`) |
| `make top-bumps` | the bump map, fixed since RTL freeze (refused without `BUMP_MAP_REOPEN=1`) |

The full build is `make signoff`; from an empty build folder it took 8,762 s on the 15-core build machine in release build 5, 10,654 s in release build 8, which shared the machine with other sign-off runs for most of its time, 9,587 s in release build 10, which shared it with a trial of the top for its first hour, 11,847 s in release build 11, the first with the seed mask's steps, which shared it with routing trials of the ECO for its first two hours, 12,779 s in release build 12, which shared it with nothing until its last 20 minutes, when the first two release runs began beside it, and 14,317 s in release build 13, which shared it with a rebuild of release 1.3's layout for its first three hours and with release runs for its last hour. A flow stage is redone when the content of its inputs changes (`flow/lib/stamp.sh`); the dates that a SPEF or GDS carries do not count (`flow/lib/fingerprint.py`), so a tile whose final report was redone unchanged does not redo the top.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers, tile, top, TAP and memory BIST |
| `tb/`, `tests/`, `model/` | the top-level testbench, the netlist and four-state benches, the SRAM model, test cases and their generator, the Python reference model |
| `flow/` | the flow's Tcl per level (setup, floorplan, pins, grid, scan, placement, clock trunk and balance), constraints by mode, the bump map |
| `scripts/` | CI, the floorplan check, the own checks and simulations |
| `signoff/`, `designs/` | sign-off configuration, the specification's limits, the own checks' limits and the open items |
| `eco/` | the seed mask's patches and make rules |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the run table, run records, sign-off figures and layout pictures |
