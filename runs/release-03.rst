Release 1.1: the top's ECO and SRAM clocks
==========================================

Release build 6 (run record release-02) signed off the tile but not the top. Its top's sign-off read hold +9.8 ps, under the 10 ps margin, at an endpoint that the ECO stage had left for want of setup slack, failed ``electrical`` on one net's slew after the ECO's reroutes, and carried 1,207 hold buffers, 623 of them at the write-data pins of tile 7's SRAM. Two commits answer the three faults.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - ECO: an endpoint short of setup for its hold buffers first takes SLVT cells on its worst setup path; after each reroute and at the end, the driver of any pin over the slew limit takes its SLVT flavour
     - a3c5003
   * - Each SRAM clock pin gets a buffer of its own beside the macro, hung on its own column's tree against the earliest register behind any of its inputs
     - a6578bb

Tile 7's SRAM clock
-------------------

Release build 6's final top, timed at FF on its own SPEF in a session of its own, gave the cause. The SRAM's clock pin hung straight on column 2's tap net, because only its address registers were measured and the placer had put them under column 2's tap, while its write-data registers sit under column 3's. The pin loads 25 fF (the SRAM's Liberty), and the net ran 132 um to it:

.. code-block:: text

     3   43.5    8.1   12.7  200.9 ^ clk_tap_2/Y (BUFx12f_ASAP7_75t_L)
               250.6  110.8  311.7 ^ g_tile[7].u_history_ram.u_ram/clk (fakeram_256x64)

The write-data registers took the clock at 255.8 ps, so the SRAM was clocked 56 ps after them at FF, while the estimate in the tree step had read it 41.6 ps ahead of its address registers. The other seven SRAMs hung on nets whose drivers stood 9 to 44 um from their pins.

Fix (a6578bb): the clock step gives each SRAM clock pin a BUFx4 beside the macro and hangs that buffer's input, not the pin, on the lowest net above the leaf of the SRAM's earliest input register that clocks the SRAM at least 40 ps ahead of every register behind its inputs (74 of them), taking no net whose driver stands more than 60 um away. A first version, with the pin hung directly and a 50 um reach, left tile 7's SRAM on a leaf net 53.4 ps late, because its column's root nets stand 54 um from the pin; that version was stopped in the tree step.

The ECO stage
-------------

Top run 21 took release build 6's routed top (``5_2_route``) through the ECO stage of a3c5003, with the tree of build 6. The two endpoints that build 6 had left now took SLVT cells, and the slew was mended by one swap:

.. code-block:: text

    eco: routed setup 1.5 ps hold 2.4 ps
    eco: 8 SLVT cells on the setup path to g_station[0].u_station.evb_north[4]$_SDFFCE_PP0P_/D, setup 35.6 to 107.3 ps
    eco: 9 SLVT cells on the setup path to g_station[0].u_station.evb_north[15]$_SDFFCE_PP0P_/D, setup 30.3 to 114.8 ps
    eco: round 1 put 70 hold buffers in front of endpoints under 12.0 ps
    eco: after round 1 setup 32.7 ps hold 8.4 ps
    eco: after round 1, 2 pins over the slew limit
    eco: _12137_ OAI22x1_ASAP7_75t_R to OAI22x1_ASAP7_75t_SL for slew
    eco: after round 1, 0 pins over the slew limit after SLVT swaps
    eco: round 2 put 19 hold buffers in front of endpoints under 12.0 ps
    eco: after round 2 setup 30.8 ps hold 10.9 ps
    eco: func setup 30.5 ps hold 11.1 ps

Top run 22 took the same top from its tree step on with both commits (a6578bb), on release build 6's tile views. The tree step hung every SRAM on its own column's tap nets:

.. code-block:: text

    clock: g_tile\[7\].u_history_ram.u_ram/clk through clk_sram_0 on clk_tap_3_net, 42.0 ps ahead of the earliest of its 74 input registers
    clock: g_tile\[3\].u_history_ram.u_ram/clk through clk_sram_4 on clk_tap_3_net, 45.2 ps ahead of the earliest of its 74 input registers

and the other six 57.3 to 80.2 ps ahead. The resizer reported 324 hold buffers after the tree and 27 after global routing, against 668 and 468 in release build 6. The ECO stage buffered 169 endpoints in one round:

.. code-block:: text

    eco: routed setup 49.2 ps hold 6.5 ps
    eco: round 1 put 169 hold buffers in front of endpoints under 12.0 ps
    eco: after round 1 setup 49.9 ps hold 11.5 ps
    eco: func setup 49.5 ps hold 11.5 ps

``make hold-census`` on top run 22 counted 520 hold buffers against 1,207 in build 6: 276 on scan links (266 inside a branch), 227 at SRAM inputs (828 in build 6), 10 register to register and 7 on ``ev_*``, none on the buses from the tiles. Both runs were made in folders of their own, at the thread counts of ``make signoff`` or fewer, while release build 7 ran.

Sign-off's whole run on top run 22 (with ``-j 6``, without ``--record``) passed every check but two. ``electrical`` failed only because the open item that build 6 had left on slew no longer had anything under it (``nothing fails under the pending row crd_top:electrical: remove the row``), and ``record`` because the figures differ from release 1.0's recorded ones. Setup +49.4 ps at SS, hold +11.5 ps at FF, 13,469 placed cells, cell area 2,012.9 um2, 67.41 mW at the workload, port registers' spread 24.4 ps.

The own checks on top run 22 with release build 6's tile:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - PASS: setup +35.1 ps, hold +10.5 ps; every bus and flag path at least +15.4 ps hold (``evb_data``)
   * - ``clock-check``
     - PASS: insertion 525.7 ps, skew 58.0 ps
   * - ``slvt-share``
     - PASS: tile 0.28% (76 of 27,451), top 0.61% (82 of 13,469)
   * - ``ir-drop``
     - PASS: at 1.25x, VDD tile 0.324%, top 1.698%, both 2.022%; VSS tile 0.312%, top 1.739%, both 2.051%
   * - ``tile-budgets``
     - FAIL: 10 of 38 input groups (five in each mode) get less than the tile SDC assumes

.. code-block:: text

      input            mode     guaranteed     sdc -min     margin
      cfg_grow         func           49.9         55.0       -5.1
      cfg_limit        func           50.8         55.0       -4.2
      cfg_seed         func           51.4         55.0       -3.6
      evb_data         func           36.5         40.0       -3.5
      evb_first        func           54.0         55.0       -1.0

Release build 6 had given the same groups 0.0 to 11.5 ps of margin. The guarantee moves with the top's tree and its hold buffers: against release 1.0's measurement, on which the budgets were set less 5 ps, build 6 and run 22 read up to 15.1 ps less (the group of ``evb_first`` and the thresholds, least 65.0 ps in release 1.0 and 49.9 ps in run 22). Flat timing shows that the chip itself has the hold margin on these paths (at least 15.4 ps), because the top repairs hold at the tile pins against the tile's Liberty views. The shortfall is in the budget between the levels, which the tile's own sign-off takes as given.

Fix (a083f44): where a group's least guarantee over build 6 and run 22, less 15 ps, falls under its budget, the budget is lowered to it, rounded down to 5 ps: 45 ps for ``rst``, ``evb_valid``, ``grow_start`` and ``disp_load``, 30 ps for ``evb_first`` and the ``cfg_*`` thresholds, enable and limit, 20 ps for ``evb_data`` and ``cfg_hold``. The tile's sign-off port budgets move with them. This changes the tile from synthesis on, so the tile will take more hold buffers at those inputs.

Release build 7
---------------

``make signoff`` ran once from an empty build folder at commit 93d7286, in a clean clone with the locked files beside it. A first start at a6578bb was stopped in the tile's ECO stage, because top run 22 had shown that the open item on slew, still listed at that commit, would fail the top's sign-off. Tools, from the build's first step:

.. code-block:: text

    host       Linux 7.3.0-fc-v793 x86_64, 15 cores, 47 GiB
    debian     13.6
    openroad   26Q2
    yosys      Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    verilator  Verilator 5.046 2026-02-28 rev conda-forge build 0
    iverilog   Icarus Verilog version 13.0 (stable) (v13_0)
    klayout    KLayout 0.30.8
    signoff    signoff 1.6d
    python3    Python 3.11.7

The tile (tile run 12) repeated release build 6's tile in every figure: the same ECO lines, SIGNOFF PASS with 27 passed and ``lock`` passing, setup +28.3 ps, hold +10.6 ps, 27,451 placed cells, 4,163.3 um2 and 2.79 mW. The top (top run 23) repeated top run 22 in every figure: the same tree and ECO lines, SIGNOFF PASS with 29 passed and ``lock`` passing, setup +49.4 ps, hold +11.5 ps, 13,469 placed cells, 2,012.9 um2 and 67.41 mW, and the same flat timing.

.. list-table:: Release 1.0 (tile run 9, top run 18) and release build 7 (tile run 12, top run 23), from sign-off
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release build 7
   * - Tile hold buffers (``make hold-census``)
     - 3,415
     - 501
   * - Top hold buffers
     - 3,335
     - 520
   * - Tile placed cells
     - 30,367
     - 27,451
   * - Top placed cells
     - 16,246
     - 13,469
   * - Cells of the whole chip
     - 259,182
     - 233,077
   * - Tile cell area
     - 4,375.97 um2
     - 4,163.3 um2 (-4.9%)
   * - Top cell area without macros
     - 2,211.1 um2
     - 2,012.9 um2 (-9.0%)
   * - Tile power at the workload
     - 2.80 mW
     - 2.79 mW
   * - Chip power at the workload (top sign-off)
     - 67.5 mW
     - 67.4 mW
   * - Tile setup at SS, hold at FF
     - +16.7 ps, +10.8 ps
     - +28.3 ps, +10.6 ps
   * - Top setup at SS, hold at FF
     - +25.2 ps, +11.1 ps
     - +49.4 ps, +11.5 ps
   * - Flat setup, hold
     - +17.4 ps, +11.1 ps
     - +35.1 ps, +10.5 ps
   * - Clock insertion, die-wide skew
     - 527.6 ps, 80.3 ps
     - 525.7 ps, 58.0 ps
   * - Port registers' clock spread, tile and top
     - 14.1 ps, 36.3 ps
     - 14.7 ps, 24.4 ps

The chip lost 26,105 cells and 1,899.6 um2 of cell area (212.7 um2 in each of eight tiles and 198.2 um2 at the top). Its power at the workload fell by only 0.1 mW, because the buffers that went were mostly on scan links, which toggle little in the workload.

The own checks and simulations of release build 7:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - PASS: setup +35.1 ps, hold +10.5 ps; every bus and flag path at least +15.4 ps hold (``evb_data``)
   * - ``tile-budgets``
     - FAIL: five input groups in each mode under the tile SDC's minimum input delays, by 1.0 to 5.1 ps
   * - ``clock-check``
     - PASS: insertion 525.7 ps, skew 58.0 ps
   * - ``slvt-share``
     - PASS: tile 0.28% (76 of 27,451), top 0.61% (82 of 13,469)
   * - ``ir-drop``
     - PASS: at 1.25x, VDD tile 0.324% (tile 2), top 1.698%, both 2.022%; VSS tile 0.312%, top 1.739%, both 2.051%
   * - ``hold-census``
     - ran: 501 in the tile (249 on scan links inside a branch, 45 across, 207 on inputs) and 520 at the top (266, 10, 227 at SRAM inputs, 10 register to register, 7 on ``ev_*``)
   * - ``netlist-sim``
     - PASS: 4 of 4, all 34 chains shift (longest 1,398 flops), memory BIST through the TAP flags the injected fault
   * - ``four-state``, ``views``, ``ir-maps``
     - PASS

The build ended ``make signoff: 15 steps, 1 failed`` after 11,799 s, with the trial of a083f44 running beside it from its first hour. The drop maps and views of this build are not committed. ``runs/signoff.csv`` now holds its sign-off figures, as ``make signoff`` wrote them.

``tile-budgets`` failed as on top run 22 (the same five groups in both modes, down to -5.1 ps on ``cfg_grow``). Release build 7 is therefore not release 1.1, and ``signoff run --release`` was not run on its databases.

Trial of the lowered tile budgets: tile run 13 and top run 24
-------------------------------------------------------------

Both levels were built from an empty folder at a083f44 (``make tile-views`` then ``make top-final``, eight threads each, beside release build 7). The tile took 495 hold buffers after the tree and 26 after global routing by the resizer's count (447 and 29 in release build 7), and its ECO stage closed in one round:

.. code-block:: text

    eco: routed setup 8.1 ps hold 10.4 ps
    eco: round 1 put 18 hold buffers in front of endpoints under 12.0 ps
    eco: after round 1 setup -22.3 ps hold 11.7 ps
    eco: func setup 24.1 ps hold 11.5 ps

The top's ECO stage also closed in one round:

.. code-block:: text

    eco: routed setup 41.2 ps hold 5.9 ps
    eco: round 1 put 133 hold buffers in front of endpoints under 12.0 ps
    eco: after round 1 setup 42.1 ps hold 11.1 ps
    eco: func setup 43.5 ps hold 11.1 ps

``make tile-budgets`` passed, every one of the 38 input groups at or above its new budget, the least margin 12.4 ps (``cfg_grow``, 42.4 ps against 30). ``make flat-timing`` passed with setup +29.6 ps and hold +11.0 ps (+35.1 ps and +10.5 ps in release build 7). Counted by name and cell in the final netlists, the tile holds 540 hold buffers and the top 508. ``make hold-census`` was run before any sign-off run and did not run to the end, since its ``shift`` session needs the sign-off run's Liberty. It stopped, as it should, on 4,740 register clock pins that the clock did not reach.

Sign-off's whole runs were then made on both trial levels from the trial's checkout, without the locked files beside it and without ``--record``. The tile's passed every check but ``record``, which compares with the figures in that checkout's ``runs/signoff.csv`` (release 1.0's): setup +24.6 ps, hold +11.1 ps, 27,490 placed cells, 4,166.1 um2, 2.79 mW, port registers' spread 14.6 ps. The top's was started while the tile's was still running, so ``power``, ``ir`` and ``levels`` found no tile report and stopped with an error. Every other check passed but ``record``: setup +43.4 ps, hold +11.0 ps, 13,443 placed cells, 2,008.9 um2, port registers' spread 25.3 ps. Run again alone with their own ``--out`` once the tile's run had ended, ``power`` and ``ir`` passed (67.40 mW, 1.328% of drop at the workload), and ``levels`` failed only because the tile's report says FAIL, on ``record``. Neither trial level is signed off, since ``record`` and ``lock`` were not judged as a release build judges them.

Release build 8: release 1.1
----------------------------

``make signoff`` ran once from an empty build folder at commit 30cca43, in a clean clone with the locked files beside it. Against a083f44, the commit changes the RTL, constraints and floorplan in nothing; it adds c2a5e75 (one loader for the flat checks, and one SLVT swap of a path's cells in the ECO, which gave the same figures), records, and an empty ``signoff/pending``. The tools were those of release build 7, from the build's first step. The tile became tile run 14 and the top top run 25.

.. code-block:: text

    22:14:33      1 s  start tile-build: make --no-print-directory tile-views TILE_CORES=8
    23:33:39   4747 s  end tile-build: PASS
    00:24:12   7780 s  end top-build: PASS
    00:24:12   7780 s  end tile-signoff: PASS
    00:44:01   8969 s  end top-signoff: PASS
    01:12:06  10654 s  make signoff: 15 steps, 0 failed

Every step passed: tile-build, tile-signoff, top-build, top-signoff, flat-timing, tile-budgets, clock-check, slvt-share, ir-drop, hold-census, netlist-sim, four-state, views and ir-maps. Both ECO stages wrote the same report as in the trial (tile run 13, top run 24), byte for byte, and both sign-off runs gave the trial's figures:

.. code-block:: text

    SIGNOFF PASS crd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` was not compared in these runs, because ``make signoff`` runs sign-off with ``--record``, which writes ``runs/signoff.csv``; that file is committed from this build. ``signoff run --release`` then ran on the build's databases from the same checkout, each level with its own ``--out``: the tile's at 4 threads while the top was being built (18 minutes), the top's at 10 threads while the own checks ran (20 minutes). Both passed, ``lock`` and ``record`` among them:

.. code-block:: text

    SIGNOFF PASS crd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The same release runs had been made on the trial's databases, from a checkout at the same commit with the locked files beside it, before the build's tile was done, with the trial tile's release run standing as the tile report that the top's ``levels`` check reads; both passed there too (28 and 30 passed).

.. list-table:: Release 1.0 (tile run 9, top run 18) and release 1.1 (tile run 14, top run 25), from sign-off
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Tile hold buffers (``make hold-census``)
     - 3,415
     - 540
   * - Top hold buffers
     - 3,335
     - 508
   * - Tile placed cells
     - 30,367
     - 27,490
   * - Top placed cells
     - 16,246
     - 13,443
   * - Cells of the whole chip
     - 259,182
     - 233,363
   * - Tile cell area
     - 4,375.97 um2
     - 4,166.15 um2 (-4.8%)
   * - Top cell area without macros
     - 2,211.06 um2
     - 2,008.86 um2 (-9.1%)
   * - Tile power at the workload
     - 2.799 mW
     - 2.789 mW
   * - Chip power at the workload (top sign-off)
     - 67.51 mW
     - 67.40 mW
   * - Tile setup at SS, hold at FF
     - +16.7 ps, +10.8 ps
     - +24.6 ps, +11.1 ps
   * - Top setup at SS, hold at FF
     - +25.2 ps, +11.1 ps
     - +43.4 ps, +11.0 ps
   * - Flat setup, hold
     - +17.4 ps, +11.1 ps
     - +29.6 ps, +11.0 ps
   * - Clock insertion, die-wide skew
     - 527.6 ps, 80.3 ps
     - 526.6 ps, 69.0 ps
   * - Port registers' clock spread, tile and top
     - 14.1 ps, 36.3 ps
     - 14.6 ps, 25.3 ps

The chip lost 25,819 cells and 1,880.8 um2 of cell area (209.8 um2 in each of eight tiles and 202.2 um2 at the top). Its power at the workload fell by 0.11 mW (0.010 mW a tile), because the buffers that went were mostly on scan links, which toggle little in the workload. Against release build 7 the tile has 39 more hold buffers, 21 at ``evb_*`` and 27 at ``cfg_*`` inputs, fewer elsewhere, which the lower minimum input delays of a083f44 cost; the top has 12 fewer.

``make hold-census`` on release build 8, with the worst FF hold path of each class, extracted:

.. list-table::
   :header-rows: 1

   * - Level, class
     - Buffers
     - Worst hold (ps)
     - Worst path
   * - tile, scan links inside a branch
     - 246
     - 15.3
     - ``u_ingress.event_bank[279]`` to ``event_bank[303]``
   * - tile, scan links across branches
     - 45
     - 14.5
     - ``g_column[6].column_sum[77]`` to ``g_column[3].column_sum[70]``
   * - tile, ``evb_*`` inputs
     - 36
     - 16.4
     - ``evb_data[4]`` to ``u_ingress.slice_new[4]``
   * - tile, ``cfg_*`` inputs
     - 31
     - 15.1
     - ``cfg_seed[5]`` to ``u_ingress.port_config[5]``
   * - tile, ``hist_old_*`` inputs
     - 122
     - 11.3
     - ``hist_old_data[13]`` to ``u_window.old_data[13]``
   * - tile, round-control inputs
     - 1
     - 19.0
     - ``grow_stop`` to ``u_growth.stop``
   * - tile, flag inputs
     - 44
     - 11.1
     - ``flag_w_in[12]`` to ``u_growth.flag_w_out[12]``
   * - tile, ``scan_in`` and ``scan_en``
     - 15
     - 12.8
     - ``scan_in[2]`` to ``g_column[3].column_sum[92]``
   * - top, scan links inside a branch
     - 242
     - 11.9
     - ``g_tile[5].u_history_ram.ram_wdata[5]`` to ``ram_wdata[2]``
   * - top, scan links across branches
     - 10
     - 16.8
     - ``u_ingress.g_status[2].snapshot[24]`` to ``g_status[1].snapshot[51]``
   * - top, ``ev_*`` inputs
     - 6
     - 11.7
     - ``ev_data[27]`` to station 0's ``evb_south[5]``
   * - top, SRAM inputs
     - 235
     - 13.3
     - ``g_tile[3].u_history_ram.ram_wdata[0]`` to the SRAM's ``wd_in[0]``
   * - top, register to register
     - 15
     - 14.5
     - ``u_ingress.round_count[15]`` to ``g_status[0].snapshot[15]``

No buffer sits on the buses from the tiles at the top, on the tiles' outputs or on the top's other inputs.

The own checks and simulations of release build 8:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - PASS: setup +29.6 ps, hold +11.0 ps; every bus between the levels at least +204.4 ps setup (``disp_valid``) and +21.8 ps hold (``hist_new_data``); flag paths at least +497.2 ps and +71.0 ps
   * - ``tile-budgets``
     - PASS: every one of 38 input groups at or over the tile SDC's minimum input delay, the least margin 12.4 ps (``cfg_grow``, 42.4 ps against 30 ps, in both modes)
   * - ``clock-check``
     - PASS: insertion 526.6 ps, skew 69.0 ps
   * - ``slvt-share``
     - PASS: tile 0.28% (76 of 27,490), top 0.56% (75 of 13,443)
   * - ``ir-drop``
     - PASS: at 1.25x, VDD tile 0.324% (tile 2), top 1.695%, both 2.019%; VSS tile 0.312%, top 1.736%, both 2.048%
   * - ``hold-census``
     - ran: 540 in the tile and 508 at the top, as above
   * - ``netlist-sim``
     - PASS: 4 of 4; all 34 chains shift (42,691 scan flops, longest 1,398), memory BIST through the TAP passes in 5 polls and flags the injected fault in tile 5's SRAM
   * - ``four-state``
     - PASS: 80 signals known after reset in 3 reset orders
   * - ``views``, ``ir-maps``
     - PASS

The layout pictures ``crd_tile_routed.png`` and ``crd_top_floorplan.png`` and the drop maps ``ir_*.png`` in this folder are this build's.
