Release builds
==============

Each release build is one ``make signoff`` (``scripts/signoff.sh``), with 8 threads for each level's flow, 4 for the tile's sign-off run and 10 for the top's. Its last lines give one PASS or FAIL line a step. Times are wall-clock on the 15-core build machine.

Release build 1: commit 887834a
-------------------------------

A clean checkout with an empty build folder. The tile became tile run 7 and the top top run 15.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``tile-build`` (tile to GDS, its ECO stage, its views)
     - 115 min
     - PASS
   * - ``top-build`` (top to GDS with its ECO stage), with ``tile-signoff`` beside it
     - 110 min
     - PASS, and the tile's sign-off run PASS
   * - ``top-signoff``
     - 46 min (``drc`` 2,766 s)
     - FAIL on ``slack`` alone
   * - ``flat-timing``
     - 7 min
     - FAIL
   * - ``clock-check``, ``slvt-share``, ``ir-drop``
     - 17 min
     - PASS

The build was stopped during ``netlist-sim``; the netlist simulations were run on its netlists afterwards (``make netlist-sim``, 4 of 4 passed). ``four-state``, ``views`` and ``ir-maps`` were not run on this build.

The tile's ECO stage read routed setup +3.4 ps on the flow's constraints (the worst path is ``scan_en`` to an SE pin at 1 GHz, which no sign-off mode times) and hold +10.9 ps, and repaired nothing. Tile sign-off: setup +16.6 ps at SS, hold +11.0 ps at FF, 30,367 placed cells, DRC 0. A second ``signoff run`` on the same database gave the same figures.

The top's ECO stage read routed setup +10.6 ps and hold -1.4 ps, repaired 27 hold endpoints with 7 buffers, removed the wires of 17,319 nets and routed them again from the guides with no violation. It then read setup -0.3 ps and hold +10.9 ps. Sign-off agreed:

.. code-block:: text

    fail setup/func/SS: -0.000225 ns (at least 0), ev_valid to g_station[0].u_station.evb_config[1]

The path starts at an input port with the 400 ps input delay, which is taken from the port registers' mean arrival; the capturing register in station 0 sits 54 ps earlier on the tree than that mean. The path runs through wire buffers, an AND4, a BUFx5 driving 67 loads, a NAND2, a BUFx3 and an OA21. The rerouting from the guides had taken 10.9 ps from it. Flat timing read -6.4 ps on the same path; hold, every bus between the levels and every flag path were positive there.

Fix: ``flow/lib/vt_swap.tcl``, called by ``flow/crd_top/eco.tcl`` after the ECO round, moves every non-sequential cell on a path under 10 ps of setup to its SLVT twin on the routed, extracted database. The masters have the same outline and pins, so no wire changes and the SPEF stays valid; a pass that takes hold below 10 ps (or below its value before) is undone. Tried in a scratch session on this build's routed top, it moved 14 cells and read setup +57.1 ps with hold unchanged (commit d2328b0).

Release build 2: commit b7c687b
-------------------------------

The same build folder as build 1, with the SLVT swap. The tile's stages were unchanged by content, so the tile stayed as built by build 1 (tile run 7), but ``make tile-views`` wrote its views again. The top's floorplan stage, which hashes those views with its scripts, then found its inputs changed and built the top again from its floorplan (top run 16); synthesis stood. None of that stage's scripts changed between the two commits. A slow Liberty view and the LEF written again afterwards from the same tile database equalled the ones in the folder byte for byte, so which input had changed was not found. Commit cffca0e makes ``make tile-views`` write the views only when the final tile or the view script changed, so that a second ``make signoff`` keeps the top's stages either way. The input was found on build 3's folder: ORFS had redone the tile's final report stage on the unchanged tile database (the stage stamps had left its inputs newer than its outputs), which writes ``6_final.spef`` with a new ``*DATE`` line and ``6_final.gds`` with new library and structure dates; the views copy both, and the top's floorplan stage hashed them. Since commit b2be94c the stage hashes (``flow/lib/fingerprint.py``) leave those dates out, and build 3's and build 2's views give equal hashes.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``tile-build``
     - 5 min (views only)
     - PASS
   * - ``top-build``, with ``tile-signoff`` beside it
     - 98 min
     - PASS, and the tile's sign-off run PASS with build 1's figures
   * - ``top-signoff``
     - 35 min
     - PASS, 29 checks
   * - ``flat-timing``, ``clock-check``, ``slvt-share``, ``ir-drop``
     - 14 min
     - PASS
   * - ``netlist-sim``, ``four-state``
     - 7 min
     - PASS
   * - ``views``, ``ir-maps``
     - 3 min
     - PASS
   * - all 12 steps
     - 9,712 s
     - ``make signoff: 12 steps, 0 failed``

The top's ECO stage repeated build 1 to the picosecond (routed setup +10.6 ps, hold -1.4 ps, 7 hold buffers, 17,319 nets routed again, then setup -0.3 ps and hold +10.9 ps), and the swap then read:

.. code-block:: text

    eco: pass 1 moved 19 cells to SLVT, setup 53.2 ps hold 10.9 ps
    eco: after SLVT swaps setup 53.2 ps hold 10.9 ps

Sign-off figures (``runs/signoff.csv`` holds this build's):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crd_tile`` (tile run 7)
     - ``crd_top`` (top run 16)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, SS
     - +16.6 ps
     - +53.3 ps
   * - Hold, FF
     - +11.0 ps
     - +10.9 ps
   * - Clock latency, skew, slew
     - 268.1 ps, 35.6 ps, 41.5 ps
     - 459.2 ps, 79.3 ps, 31.0 ps
   * - Port skew
     - 13.9 ps
     - 39.9 ps
   * - Static drop at the workload, of 0.7 V
     - 0.229%
     - 1.329%
   * - Power at the workload, TT
     - 2.80 mW
     - 67.5 mW, of which 61.0 mW in the tiles and SRAMs
   * - Placed cells, utilization
     - 30,367, 69.9%
     - 15,982, 66.6%
   * - Die
     - 6,648.8 um2
     - 93,344.6 um2
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Mutants caught
     - 93.3%
     - 86.7% (control 95.0%)
   * - Lines, branches
     - 100%, 100%
     - 99.7%, 97.4%

Own checks on this build, each on sign-off's parasitics:

.. code-block:: text

    PASS flat-timing: setup 38.0 ps (limit 0.0), hold 10.9 ps (limit 0.0), over slow func, slow shift, fast func, fast shift
    PASS clock-check: insertion 526.5 ps (limit 595.0), skew 83.1 ps (limit 100.0), clk at SS in func
    PASS slvt-share: tile 0.25% (75 of 30367), top 0.82% (131 of 15982) (limit 25.0%)
    PASS ir-drop: VDD tile 0.324% (limit 0.5%), VDD top 1.698% (limit 2.5%), VDD both 2.022% (limit 3.0%),
         VSS tile 0.315% (limit 0.5%), VSS top 1.738% (limit 2.5%), VSS both 2.053% (limit 3.0%)
    PASS tap: idcode 1c7d0001, capture-IR 0001, bypass one flop
    PASS bist: fail bits 00000000 (expected 00000000), done after 5 polls, ev_ready low 2569 cycles
    PASS bist_fault: fail bits 00100000 (expected 00100000), done after 5 polls, ev_ready low 2569 cycles
    PASS scan: 34 chains, longest 1398 flops, 1654 shifts at 10.0 ns, none without SCAN_MODE
    PASS four-state: 80 signals known after reset in 3 reset orders

The flag paths between tiles read at least +399.6 ps of setup and +110.0 ps of hold in flat timing, and the buses between the levels at least +233.4 ps and +17.2 ps. The netlist simulations are zero-delay. The drop maps of this build are ``runs/ir_*.png``.

With ``signoff/pending`` empty, ``signoff run --release`` was run on build 2's databases with each level's own ``--out`` (4 threads for the tile, 3 for the top, beside release build 3). Both passed, and each level's ``record`` check found the main figures within its bounds of ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS crd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 137 minutes at 3 threads, the tile's 44 minutes at 4.

Build 2 is not a build from an empty folder: its tile is build 1's, made from the same tile sources and scripts, whose sign-off figures it repeated exactly.

Release build 3: commit cffca0e
-------------------------------

A clean checkout with an empty build folder, the release run. The tile became tile run 8 and the top top run 17.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``tile-build``
     - 135 min
     - PASS
   * - ``top-build``, with ``tile-signoff`` beside it
     - 120 min
     - PASS, and the tile's sign-off run PASS
   * - ``top-signoff``
     - 44 min
     - FAIL, on the pending row alone
   * - own checks, simulations, views and drop maps (flat-timing, clock-check, slvt-share, ir-drop, netlist-sim, four-state, views, ir-maps)
     - 43 min
     - PASS, each with the same figures as build 2
   * - all 12 steps
     - 20,482 s
     - ``make signoff: 12 steps, 1 failed``

Every flow stage repeated builds 1 and 2: the tile's ECO stage read +3.4 ps and +10.9 ps and repaired nothing, and the top's read +10.6 ps and -1.4 ps, inserted 7 hold buffers, read -0.3 ps and +10.9 ps after routing again, and moved 19 cells to SLVT for +53.2 ps. Both sign-off runs wrote the same figures as build 2 to the last digit (``runs/signoff.csv`` did not change). The top's run failed one item, because commit cffca0e still listed the top's slack miss of build 1 in ``signoff/pending``, which commit 0645ea2 removed:

.. code-block:: text

    FAIL  slack        42 of 43 items passed, 72 s
            fail pending/*: nothing fails under the pending row crd_top:slack: remove the row
    SIGNOFF FAIL crd_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The checkout was then brought to commit 8b7f239, whose flow, scripts and sign-off configuration equal cffca0e's but for the empty ``signoff/pending``, and ``signoff run signoff/crd_top.toml --release`` ran on build 3's databases (10 threads, its own ``--out``, 43 minutes), and its ``record`` check found the figures within bounds of ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS crd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``lock`` check does not apply in a checkout without the locked limits beside it, so it was not compared in build 3; build 2's runs compared it and passed. The tile's release run was not repeated on build 3, whose tile equals build 2's in every sign-off figure. A ``make signoff`` from an empty build folder at a commit with an empty ``signoff/pending`` has not been run.

Release build 4: commit 18f88be
-------------------------------

A clean checkout with an empty build folder, at a commit with an empty ``signoff/pending``. Its runs are not numbered, since their records were lost (below).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``tile-build``
     - 130 min (7,815 s)
     - PASS
   * - ``top-build``, with ``tile-signoff`` beside it
     - 39 min (ended at 10,159 s)
     - PASS, and the tile's sign-off run PASS
   * - ``top-signoff``
     - not finished
     - none

The build machine was shut down during ``top-signoff``, which ended the build; the own checks did not run, and the build folder was lost with the machine, so no figure of this build beyond the step lines above, read from its log while it ran, was kept. A second ``make signoff`` at the same commit on build 3's folder, run beside it at the lowest priority, had redone its tile's final report stage, written the views again and rebuilt the top from its floorplan (the date fault that commit b2be94c fixed); its tile sign-off run gave ``SIGNOFF PASS crd_tile: 26 passed`` with setup +16.6 ps and hold +11.0 ps, and it was ended by the same shutdown during the top's sign-off run.

Release build 5: commit b2be94c
-------------------------------

A clean checkout with an empty build folder, at a commit with an empty ``signoff/pending``, on a replaced build machine (Debian 13.6, OpenROAD 26Q2, Yosys 0.69, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, ``signoff`` 1.6d). The tile became tile run 9 and the top top run 18.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``tile-build``
     - 62 min (3,692 s)
     - PASS
   * - ``top-build``, with ``tile-signoff`` beside it
     - 40 min (2,383 s)
     - PASS, and the tile's sign-off run PASS
   * - ``top-signoff``
     - 24 min (1,427 s)
     - PASS
   * - ``flat-timing``, ``clock-check``, ``slvt-share``, ``ir-drop``
     - 13 min
     - PASS
   * - ``netlist-sim``, ``four-state``
     - 6 min
     - PASS
   * - ``views``, ``ir-maps``
     - 2 min
     - PASS
   * - all 12 steps
     - 8,762 s
     - ``make signoff: 12 steps, 0 failed``

.. code-block:: text

    SIGNOFF PASS crd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` does not apply in ``make signoff``, which writes the figures to ``runs/signoff.csv`` (``--record``) rather than comparing them; the file now holds this build's. ``lock`` does not apply in a checkout without the locked limits beside it; the committed limits in ``signoff/`` are the locked ones as copied, and build 2's runs compared them and passed.

The machine's tools differ from those of builds 1 to 4, whose versions were not recorded. Synthesis gave the same cell counts (27,293 and 11,708) and the tile the same 30,367 placed cells with 3,370 hold buffers, but the routed figures moved: the tile's ECO stage read routed setup +15.1 ps on the flow's constraints (builds 1 to 3: +3.4 ps) and hold +10.9 ps, and repaired nothing; the top's read routed setup +25.2 ps and hold +11.1 ps (builds 1 to 3: +10.6 ps and -1.4 ps), so it inserted no hold buffer, routed nothing again and found no path under 10 ps for the SLVT swap. Why the tools' results moved was not looked into.

Sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crd_tile`` (tile run 9)
     - ``crd_top`` (top run 18)
   * - Setup, SS
     - +16.7 ps
     - +25.2 ps
   * - Hold, FF
     - +10.8 ps
     - +11.1 ps
   * - Clock latency, skew, slew
     - 267.5 ps, 36.1 ps, 41.4 ps
     - 459.3 ps, 76.2 ps, 33.1 ps
   * - Port skew
     - 14.1 ps
     - 36.3 ps
   * - Static drop at the workload, of 0.7 V
     - 0.229%
     - 1.329%
   * - Power at the workload, TT
     - 2.80 mW
     - 67.5 mW, of which 61.0 mW in the tiles and SRAMs
   * - Placed cells, hold buffers, utilization
     - 30,367, 3,370, 69.9%
     - 16,246, 3,138, 66.7%
   * - Die
     - 6,648.8 um2
     - 93,344.6 um2
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Mutants caught
     - 93.3%
     - 90.0% (control 95.0%)
   * - Lines, branches
     - 100%, 100%
     - 99.7%, 97.4%

The hold buffer counts are the flow's ``RSZ-0032`` lines: the tile 3,368 at clock tree synthesis and 2 at global route, the top 2,627 and 511. The surviving mutants are those argued equivalent in the specification (Test, Mutant survivors): at the tile the add-read bit and the ``take_both`` term of ``crd_tile_window``, at the top the ``reads_left`` decrement bit, ``compare_valid`` stuck at 1, ``count_select`` bit 8 and, among the controls, the growth start flop's reset value.

Own checks on this build, each on sign-off's parasitics:

.. code-block:: text

    PASS flat-timing: setup 17.4 ps (limit 0.0), hold 11.1 ps (limit 0.0), over slow func, slow shift, fast func, fast shift
    PASS clock-check: insertion 527.6 ps (limit 595.0), skew 80.3 ps (limit 100.0), clk at SS in func
    PASS slvt-share: tile 0.25% (75 of 30367), top 0.42% (68 of 16246) (limit 25.0%)
    PASS ir-drop: VDD tile 0.324% (limit 0.5%), VDD top 1.695% (limit 2.5%), VDD both 2.019% (limit 3.0%),
         VSS tile 0.315% (limit 0.5%), VSS top 1.738% (limit 2.5%), VSS both 2.053% (limit 3.0%)
    PASS tap: idcode 1c7d0001, capture-IR 0001, bypass one flop
    PASS bist: fail bits 00000000 (expected 00000000), done after 5 polls, ev_ready low 2569 cycles
    PASS bist_fault: fail bits 00100000 (expected 00100000), done after 5 polls, ev_ready low 2569 cycles
    PASS scan: 34 chains, longest 1398 flops, 1654 shifts at 10.0 ns, none without SCAN_MODE
    PASS four-state: 80 signals known after reset in 3 reset orders

In flat timing the flag paths between tiles read at least +402.5 ps of setup and +107.8 ps of hold, and the buses between the levels at least +192.3 ps (``disp_valid``, tile to top) and +25.6 ps (``hist_new_data``, tile to top). The worst flat setup, +17.4 ps, runs from the input port ``ev_valid`` to ``g_station[0].u_station.evb_config[21]``, the same input and register bank as build 1's top miss (the report ``flat_slow_func_max.rpt``); the top's own sign-off reads the same path at +25.2 ps, its worst (``func/SS/setup.rpt``). Why flat timing reads it 7.8 ps lower was not looked into. The netlist simulations are zero-delay. The drop maps ``runs/ir_*.png``, the top's picture ``runs/crd_top_floorplan.png`` and the tile's ``runs/crd_tile_routed.png`` are this build's (``make ir-maps``; ``make top-image TOP_IMAGE_STAGE=6_final TOP_IMAGE_VIEW=floorplan`` and ``make tile-image TILE_IMAGE_STAGE=6_final``, run on its folder afterwards).

After the build, ``signoff run --release`` ran on build 5's databases from the project's own checkout, where the locked limits lie beside it (4 threads for the tile, 23 minutes; 10 for the top, 25 minutes; each with its own ``--out``). Both passed, ``lock`` among them, and each ``record`` check found the figures within bounds of ``runs/signoff.csv`` as build 5 wrote it:

.. code-block:: text

    SIGNOFF PASS crd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's setup, +25.2 ps here, is less than builds 2 and 3's +53.3 ps, which came after the SLVT swap; it is above the 10 ps that the ECO stage aims at, so the swap left it. The tile's hold, +10.8 ps, and the top's, +11.1 ps, sit just above the flow's 10 ps hold margin, as in every build.
