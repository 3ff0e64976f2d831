Release 1.2: spare cells
========================

Release 1.2 adds spare cells to the base layers of both levels, so that a later change of function can be made in metal alone. The specification's section on spare cells gives the group, the grids, the protection and the floorplan check's rules. The RTL, the bump map, the outlines and the locked files are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - Spare groups fixed after the first global placement on each level's grid; the floorplan and scan check holds their types, places, connections, reach and share on placed and final databases; power by group of cells
     - 1c1cb70
   * - Spare flops off the clock while each tree is built and hung on the ungated tree after it; the tile's spare flops spliced into the chains after the timing-driven placement
     - 142b87b
   * - Clock buffers on the way to the top's far spare flops
     - b7350c1
   * - Each far chain's first buffer moved up the tree, to beside its new net's driver
     - 3ca5d8a
   * - A chain of one buffer keeps it beside its flops and gets a new first buffer to move
     - 7b3a5ef
   * - ``signoff/pending`` emptied; the release commit
     - e2007b6

Spare flops and the clock trees
-------------------------------

At 1c1cb70 the spare flops stayed on ``clk`` from their creation on, so the tree builder took them as sinks of the ungated tree. Tile run 15 (1c1cb70, stopped after the tree) and top run 26 (1c1cb70 on release 1.1's tile views, stopped after the tree) showed what that cost:

.. code-block:: text

    tile run 15   [INFO RSZ-0032] Inserted 738 hold buffers.     (release 1.1: 495)
    top run 26    [INFO RSZ-0032] Inserted 1750 hold buffers.    (release 1.1: 349)
    top run 26    clock: g_tile\[0\].u_history_ram.u_ram/clk through clk_sram_7 on clknet_3_1_0_clk_tap_0_net, -42.3 ps ahead of the earliest of its 74 input registers

In the tile, the ungated tree's sinks had lain in the south 60% of the core (the tree builder's normalized sink region reached y = 33.2), and with the 50 spare flops they spread over all of it (y = 53.9). At the top, five of the eight SRAM clocks found no net of the reshaped column trees that clocks them 40 ps ahead of their input registers, and 351 buffer chains went to the SRAMs' inputs. Taking the spare flops off the clock before the tree step and hanging them on the nearest leaf of the ungated tree after it (``release_spare_clocks`` and ``hang_spare_clocks``) gave top run 27 384 buffers after the tree, every SRAM clock at least 41.4 ps ahead, and tile run 16 626.

The tile's remaining excess came from the chains. The stitch orders each strip branch by branch, and the tile's ungated branch holds only about 250 registers, so the spare flops, fixed 16 um apart, were stitched to ungated registers across the core, and the timing-driven placement pulled those registers towards them. Tile run 17 spliced each group's pair into the chain after the nearest ungated chain flop, after that placement, and took 548 buffers after the tree; its ungated sinks were back in the south (y = 34.6). The same splice at the top (top run 28) took 435 buffers against 384, 57 of them in front of spare flops against 19, because the far groups' flops then followed spine registers up to 118 um away while their clocks came from other leaves. The top keeps the stitch at the first placement, in the lanes of its ungated branch, which holds nearly every top register.

Top run 27 was taken on to its ECO stage on release 1.1's tile views:

.. code-block:: text

    eco: routed setup 30.3 ps hold 5.0 ps
    eco: round 1 put 90 hold buffers in front of endpoints under 12.0 ps
    eco: after round 1 setup 29.2 ps hold 9.5 ps
    eco: round 2 put 8 hold buffers in front of endpoints under 12.0 ps
    eco: after round 2 setup 21.0 ps hold 11.9 ps
    eco: func setup 21.6 ps hold 11.9 ps

Release build 9
---------------

One ``make signoff`` from an empty build folder in a clean clone at 142b87b, with the locked files beside it, started at 03:33. The tile passed sign-off, and the top failed one check:

.. code-block:: text

    SIGNOFF PASS crd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  clocks       14 of 16 items passed, 157 s
            fail slew/func/TT: 274.92 ps (at most 60), spare_b5_flop_1/CLK; 55 of 3011 pins over
            fail slew/shift/TT: 274.92 ps (at most 60), spare_b5_flop_1/CLK; 55 of 3011 pins over
    SIGNOFF FAIL crd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The hang had put every spare flop on the leaf whose nearest register lies nearest, and 29 of the top's 71 groups stand more than 25 um from any register: the 14 of the south strip (87 to 118 um), 12 of the west and east strips' columns (40 to 98 um) and three at the spine's ends. Their leaf wires ran that far unbuffered. The same flops set the top's port registers' spread (40.0 ps at ``spare_b0_flop_0``, which follows ``scan_in[32]``, against 25.3 ps in release 1.1) and sign-off's clock skew of 120 ps.

Tile run 18 and top run 29 are this build's levels. Both ECO stages closed in at most one round:

.. code-block:: text

    tile   eco: routed setup 5.8 ps hold 10.6 ps
    tile   eco: hold 10.6 ps meets 10.5 ps, nothing to repair
    tile   eco: func setup 19.7 ps hold 10.6 ps
    top    eco: routed setup 53.4 ps hold 6.5 ps
    top    eco: round 1 put 127 hold buffers in front of endpoints under 12.0 ps
    top    eco: after round 1 setup 52.6 ps hold 11.4 ps
    top    eco: func setup 53.3 ps hold 11.4 ps

Sign-off's figures against release 1.1 (release build 8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Build 9
   * - Tile setup at SS and hold at FF
     - +24.6 and +11.1 ps
     - +19.9 and +10.5 ps
   * - Top setup at SS and hold at FF
     - +43.4 and +11.0 ps
     - +53.2 and +11.4 ps
   * - Placed cells, tile (spares)
     - 27,490
     - 27,930 (375), 27,555 without
   * - Placed cells, top (spares)
     - 13,443
     - 14,617 (1,065), 13,552 without
   * - Cell area, tile and top
     - 4,166.15 and 2,008.86 um2
     - 4,219.86 and 2,142.33 um2
   * - Hold buffers after the tree, after global routing and in the ECO, tile
     - 495, 26, 18 (540 in the census)
     - 548, 33, 0
   * - The same, top
     - 349, 26, 133 (508 in the census)
     - 448, 37, 127
   * - Power at the workload, tile and chip (TT)
     - 2.789 and 67.40 mW
     - 2.921 and 68.82 mW
   * - Tile clock insertion and port registers' spread (sign-off ``clocks``)
     - 268.4 and 14.6 ps
     - 269.2 and 14.6 ps
   * - Top clock insertion, skew and port registers' spread (sign-off ``clocks``)
     - 465.4, 60.4 and 25.3 ps
     - 459.6, 120.0 and 40.0 ps
   * - Sign-off ``ir`` at the workload, worst rail, tile and top
     - 0.228% and 1.328%
     - 0.240% and 1.339%

Power by group from each level's sign-off power run (``make power-groups``), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Tile
     - Tile, release 1.1
     - Top
     - Top, release 1.1
   * - Clock network
     - 1.2804
     - 1.2127
     - 3.4018
     - 3.2346
   * - Registers
     - 1.1683
     - 1.1677
     - 2.9429
     - 2.9453
   * - Combinational logic
     - 0.4090
     - 0.4084
     - 0.3351
     - 0.3312
   * - Spare cells
     - 0.0633
     - 0
     - 0.1928
     - 0
   * - Macros (tiles at their own runs, SRAMs)
     - 0
     - 0
     - 61.9460
     - 60.8893
   * - Total
     - 2.9210
     - 2.7889
     - 68.8186
     - 67.4004

The spare cells draw almost only their flops' clock-pin power: 0.2 uW of the tile's 63.3 uW is leakage. The tile's clock network draws 67.7 uW more, in 30 more clock buffers and the leaf wires to the spare flops. Each tile copy draws 0.132 mW more, which with the top's own 0.36 mW makes the chip's 1.42 mW (2.1%).

Sign-off's function checks with the spares in place, at both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
   * - ``structure``
     - 6 of 6 items; no constant output, unread input or undriven pin reported
     - 6 of 6 items, the same
   * - ``equiv`` (against synthesis)
     - registers' next states 5,012 of 5,012 (4,987 in release 1.1), clocks and resets 4,987 of 4,987
     - next states 2,912 of 2,912, clocks and resets 2,869 of 2,869
   * - ``rtl`` (against the RTL)
     - the same counts as ``equiv``
     - next states 2,913 of 2,913, clocks and resets 2,862 of 2,862
   * - ``gatesim``
     - 22 of 22 runs on the synthesized and the final netlist
     - 22 of 22

Both equivalence checks compare only with ``scan_en`` = 0, where a spare flop's next state is its tied ``D``. The checks count more registers for next states than release 1.1 did (25 more in the tile, 43 more at the top) and none more for clocks and resets. Their reports do not say how the 50 and 142 spare flops were paired, so which spare flops make up those counts is not known. No check needed an ``[[allow]]`` entry.

The build ended ``make signoff: 17 steps, 2 failed`` after 9,604 s: ``top-signoff`` on the clock slew above and ``clock-check`` on skew. Its own checks and simulations:

.. code-block:: text

    PASS floorplan-final
    ok: 25 of 25 spare groups complete, in place and connected (R gates, SDFHx1_ASAP7_75t_L flops)
    ok: every held cell within 12 um of a spare group, worst 10.0 um
    ok: 375 spare cells, 46.29 um2, 1.10% of 4219.86 um2 of standard cells
    ok: 71 of 71 spare groups complete, in place and connected (R gates, SDFHx1_ASAP7_75t_L flops)
    ok: every held cell within 20 um of a spare group, worst 18.0 um
    ok: cells of the north strip and the channels, not held, lie at most 98.3 um from a group
    ok: 1065 spare cells, 131.47 um2, 6.14% of 2142.33 um2 of standard cells
    PASS flat-timing: setup 53.2 ps (limit 10.0), hold 11.4 ps (limit 10.0), over slow func, slow shift, fast func, fast shift
    PASS tile-budgets: every one of 38 input groups gets at least the tile SDC's minimum input delay
    FAIL clock-check: insertion 592.1 ps (limit 595.0), skew 134.1 ps (limit 100.0), clk at SS in func
    PASS slvt-share: tile 0.33% (92 of 27930), top 0.61% (89 of 14617) (limit 25.0%)
    PASS ir-drop: VDD tile 0.339%, top 1.721%, both 2.060%; VSS tile 0.314%, top 1.753%, both 2.067%
    PASS power groups of crd_tile add to sign-off's 2.9210 mW
    PASS power groups of crd_top add to sign-off's 68.8186 mW
    PASS scan: 34 chains, longest 1469 flops, 1725 shifts at 10.0 ns, none without SCAN_MODE (9 s)
    PASS bist: fail bits 00000000 (expected 00000000), done after 5 polls, ev_ready low 2569 cycles, 3440 cycles from the start write (10 s)
    PASS four-state: 80 signals known after reset in 3 reset orders

``clock-check``'s flat arrivals put the top's latest sink at 592.1 ps against a mean of 491.6 ps, and the tiles' flops between 458.0 and 521.2 ps. Every bus between the levels kept at least +201.8 ps of setup and +27.4 ps of hold flat, and the flag paths at least +513.6 ps and +67.5 ps. The least tile input budget margin was 11.8 ps (``cfg_seed``). The tile's chains hold 1,259 to 1,263 flops and the top's 1,469 and 1,468, and ``make netlist-sim`` shifted all 34, spare flops included.

``make hold-census`` counted 581 hold buffers in the tile and 612 at the top (540 and 508 in release 1.1), every one a ``BUFx2`` named by the flow, none of them a spare. In the tile, 317 sit on scan links (291), 147 at ``hist_old_*`` (122) and 32 at the flag inputs (44); 13 of the 581 lie on paths that start or end at a spare flop. At the top, 400 sit on scan links (252) and 190 at the SRAMs' inputs (235), and 84 lie on paths to or from a spare flop, most of them at the far groups, whose clocks arrived late. The buffer tables are ``build/hold_census/*_buffers.tsv``.

Clock chains to the far spare flops
-----------------------------------

The fix went through three trials of the top, each from an empty top build on release build 9's tile views.

- b7350c1 gave each far group (more than 25 um from any register) a chain of ``BUFx4`` clock buffers at most 25 um apart, from the register nearest to where the nearest corridor (the west or east strip, or a channel between tile columns) meets the spine, down that corridor, hung on that register's leaf. It was stopped before the tree step, because such a chain adds its own delay (five buffers for the south strip) to a leaf's, and release build 9's ``clock-check`` had by then shown 134.1 ps of skew from the same late flops.
- 08b276b started each chain as many tree levels above the leaf as it had buffers, before the SRAM clocks were hung. Top run 30 was stopped after the tree: ``Inserted 933 hold buffers``, and tile 7's SRAM clock fell to 89.0 ps behind its input registers, because the chains on upper nets changed the arrivals that the SRAM step reads.
- 383cc19 hung the spare flops after the SRAM clocks and the column balance, then moved each chain's first buffer up the tree while its flops arrived more than 15 ps after the leaf's registers. Every SRAM clock stayed at least 49.1 ps ahead, and the latest spare flop came 21.2 ps after its leaf's registers, but the resizer took 888 hold buffers after the tree (101 at register ``D`` pins and most of the rest at gate inputs), because each lifted buffer stayed where the chain had put it and hung a long wire on an upper net, which delayed every register below that net. That trial was stopped after the tree too.
- 3ca5d8a moves the first buffer with its net, to beside the net's driver. Top run 31:

.. code-block:: text

    spares: 142 spare flops hung on the ungated tree of clk, the farthest 117.8 um from a register of its net, with 102 clock buffers
    spares: 28 far clock chains moved up the tree, the latest spare flop 16.9 ps after its leaf's registers
    [INFO RSZ-0032] Inserted 391 hold buffers.

The ECO stage closed in one round:

.. code-block:: text

    eco: routed setup 38.1 ps hold 4.2 ps
    eco: round 1 put 130 hold buffers in front of endpoints under 12.0 ps
    eco: after round 1 setup 40.6 ps hold 11.5 ps
    eco: func setup 39.3 ps hold 11.0 ps

With release build 9's tile, the own checks that read both levels gave:

.. code-block:: text

    PASS clock-check: insertion 526.2 ps (limit 595.0), skew 67.8 ps (limit 100.0), clk at SS in func
    PASS flat-timing: setup 39.9 ps (limit 10.0), hold 11.4 ps (limit 10.0), over slow func, slow shift, fast func, fast shift

and ``make hold-census`` counted 548 hold buffers at the top (612 in build 9, 508 in release 1.1), 334 on scan links inside a branch, 188 at the SRAMs' inputs, and 39 on paths to or from a spare flop (84 in build 9). These two checks ran on the flow's own extraction, before sign-off's run had written its parasitics.

Sign-off's whole run on top run 31 (``-j 10``, without ``--record``, from a checkout at 3ca5d8a) passed 28 checks, with setup +39.9 ps, hold +11.0 ps, 2,147.6 um2 of cells and 69.23 mW at the workload. It failed ``record``, whose figures are still release 1.1's (power 2.7% over them, timed endpoints and wire length over too, from the spares), and ``clocks``, on two pins:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 180 s
            fail slew/func/TT: 71.586 ps (at most 60), spare_e3_flop_1/CLK; 2 of 3011 pins over
    SIGNOFF FAIL crd_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Group ``e3`` stands 41 um from its nearest register, so its chain had a single buffer, half way. Moving that buffer up the tree to beside its new net's driver left the whole way to the flops to the one buffer's output, 70.3 um of wire, which no step repairs. Groups ``n19`` and ``s0`` had single-buffer chains too, with 45.1 and 50.2 um of wire to their flops after the move, and stayed under the limit.

7b3a5ef keeps a single-buffer chain's buffer beside its flops and puts a new first buffer, ``clk_spare_<group>_0``, in front of it, which is the one moved up the tree; the move measures the arrival with both buffers, and the new buffer is taken out again where no level comes nearer than the leaf. Multi-buffer chains are unchanged: their last buffer stays within 25 um of the flops, and the lifted first buffer drives up to 82 um of wire to the second buffer's input, which sign-off's clock slew does not judge (it reads the registers' clock pins) and whose slew at the buffer input stays within ``electrical``'s 320 ps. Top run 32 (7b3a5ef on release build 9's tile, from top run 31's synthesis and floorplan, since the change redoes the top from its first placement):

.. code-block:: text

    spares: 142 spare flops hung on the ungated tree of clk, the farthest 117.8 um from a register of its net, with 102 clock buffers
    spares: 28 far clock chains moved up the tree, 3 of them of one buffer with a new first buffer, the latest spare flop 22.3 ps after its leaf's registers
    [INFO RSZ-0032] Inserted 384 hold buffers.
    eco: routed setup 38.0 ps hold 3.6 ps
    eco: round 1 put 136 hold buffers in front of endpoints under 12.0 ps
    eco: after round 1 setup 33.9 ps hold 11.7 ps
    eco: func setup 33.3 ps hold 11.7 ps

Sign-off's ``clocks`` alone on top run 32 (``--only clocks``, from a checkout at 7b3a5ef, which still had the pending row) passed every item: the worst clock slew 32.2 ps at ``spare_s1_flop_0/CLK`` (0 of 3,011 pins over 60 ps), the port registers' spread 23.3 ps; it then failed only on the row itself, ``nothing fails under the pending row crd_top:clocks: remove the row``. The row was removed in e2007b6, and release build 10 was started from it.

Release build 10
----------------

One ``make signoff`` from an empty build folder in a clean clone at e2007b6, with the locked files beside it, started at 08:23 (the build folder a link to an empty folder under ``/var/cache``). For its first hour it shared the machine with top run 32. Tile run 19 and top run 33 are its levels. Tile run 19's final netlist equals tile run 18's (release build 9) byte for byte, since nothing that the tile's flow reads changed but ``flow/lib/spares.tcl``'s top-only procedure; top run 33's final netlist and DEF equal top run 32's. The ECO stages' lines are those of tile run 18 and top run 32 above.

.. code-block:: text

    SIGNOFF PASS crd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    11:03:06   9587 s  make signoff: 17 steps, 0 failed

Every step passed: versions, tile-build, top-build, tile-signoff, top-signoff, floorplan-final, flat-timing, tile-budgets, clock-check, slvt-share, ir-drop, power-groups, hold-census, netlist-sim, four-state, views and ir-maps. Its own checks and simulations:

.. code-block:: text

    ok: 25 of 25 spare groups complete, in place and connected (R gates, SDFHx1_ASAP7_75t_L flops)
    ok: every held cell within 12 um of a spare group, worst 10.0 um
    ok: 375 spare cells, 46.29 um2, 1.10% of 4219.86 um2 of standard cells
    ok: 71 of 71 spare groups complete, in place and connected (R gates, SDFHx1_ASAP7_75t_L flops)
    ok: every held cell within 20 um of a spare group, worst 18.0 um
    ok: cells of the north strip and the channels, not held, lie at most 98.3 um from a group
    ok: 1065 spare cells, 131.47 um2, 6.12% of 2147.91 um2 of standard cells
    PASS flat-timing: setup 33.7 ps (limit 10.0), hold 11.4 ps (limit 10.0), over slow func, slow shift, fast func, fast shift
    PASS tile-budgets: every one of 38 input groups gets at least the tile SDC's minimum input delay
    PASS clock-check: insertion 524.9 ps (limit 595.0), skew 66.8 ps (limit 100.0), clk at SS in func
    PASS slvt-share: tile 0.33% (92 of 27930), top 0.56% (82 of 14655) (limit 25.0%)
    PASS ir-drop: VDD tile 0.339%, top 1.726%, both 2.065%; VSS tile 0.314%, top 1.761%, both 2.075% (limits 0.5%, 2.5%, 3.0%)
    PASS power groups of crd_tile add to sign-off's 2.9210 mW
    PASS power groups of crd_top add to sign-off's 69.2431 mW
    PASS scan: 34 chains, longest 1469 flops, 1725 shifts at 10.0 ns, none without SCAN_MODE (8 s)
    PASS bist: fail bits 00000000 (expected 00000000), done after 5 polls, ev_ready low 2569 cycles, 3440 cycles from the start write (10 s)
    PASS four-state: 80 signals known after reset in 3 reset orders

(The ``ir-drop`` line is shortened here: the log names the limits and the worst tile copy, ``g_tile[2]``, on each rail.) Every bus between the levels kept at least +207.7 ps of setup and +19.6 ps of hold flat, and the flag paths at least +503.7 ps and +67.8 ps. The least tile input budget margin was 16.9 ps (``evb_valid``). Sign-off's worst clock slew at the top was 32.2 ps (``spare_s1_flop_0/CLK``), and its ``electrical`` check found no pin over 320 ps of slew. The top's worst hold path, +11.7 ps at FF, is the scan link from ``spare_n8_flop_1`` to a ``round_queue`` register.

``make hold-census`` counted 581 hold buffers in the tile and 548 at the top, none of them a spare cell. In the tile, 279 sit on scan links inside a branch and 38 across branches (317 on scan links, against 291 in release 1.1), 147 at ``hist_old_*`` (122), 36 at ``evb_*``, 31 at ``cfg_*``, 32 at the flag inputs (44) and 14 at the scan inputs; 13 lie on paths to or from a spare flop. At the top, 333 sit on scan links inside a branch and 10 across branches (343, against 252), 189 at the SRAMs' inputs (235), 12 at ``ev_*`` and 4 between registers; 34 lie on paths to or from a spare flop (84 in build 9).

``signoff run --release`` on build 10's databases, from the same checkout with ``runs/signoff.csv`` as build 10's ``--record`` had written it, and each level with its own ``--out``:

.. code-block:: text

    SIGNOFF PASS crd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed ``lock`` and ``record``. The tile's release run went beside the top's sign-off run, and the top's after the tile's release run.

Sign-off's figures against release 1.1 (release build 8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (build 8)
     - Release 1.2 (build 10)
   * - Tile setup at SS and hold at FF
     - +24.6 and +11.1 ps
     - +19.9 and +10.5 ps
   * - Top setup at SS and hold at FF
     - +43.4 and +11.0 ps
     - +33.7 and +11.7 ps
   * - Placed cells, tile (spares)
     - 27,490
     - 27,930 (375), 27,555 without
   * - Placed cells, top (spares)
     - 13,443
     - 14,655 (1,065), 13,590 without; 105 more are the far spare flops' clock buffers
   * - Cell area, tile and top
     - 4,166.15 and 2,008.86 um2
     - 4,219.86 and 2,147.91 um2
   * - Utilization, tile and top
     - 66.59% and 66.44%
     - 67.45% and 66.59%
   * - Hold buffers after the tree, after global routing and in the ECO, tile
     - 495, 26, 18 (540 in the census)
     - 548, 33, 0 (581)
   * - The same, top
     - 349, 26, 133 (508 in the census)
     - 384, 28, 136 (548)
   * - Power at the workload, tile and chip (TT)
     - 2.789 and 67.40 mW
     - 2.921 and 69.24 mW
   * - Clock power (sign-off), tile and top
     - 1.278 and 3.235 mW
     - 1.347 and 3.840 mW
   * - Leakage (sign-off, TT), tile and top with its macros
     - 28.27 and 1,044.5 uW
     - 28.86 and 1,045.2 uW
   * - Tile clock insertion, skew and port registers' spread (sign-off ``clocks``)
     - 268.4, 36.9 and 14.6 ps
     - 269.2, 57.7 and 14.6 ps
   * - Top clock insertion, skew and port registers' spread (sign-off ``clocks``)
     - 465.4, 60.4 and 25.3 ps
     - 464.6, 57.8 and 23.3 ps
   * - Flat insertion and skew (``make clock-check``)
     - 526.6 and 69.0 ps
     - 524.9 and 66.8 ps
   * - Sign-off ``ir`` at the workload, worst rail, tile and top
     - 0.228% and 1.328%
     - 0.240% and 1.346%

The tile's clock skew in its own sign-off rose from 36.9 to 57.7 ps, as in release build 9, where the spare flops first hung on the tree; which pins set it was not read. It has no limit of its own; the die-wide flat skew, which counts it, is 66.8 ps against 100 ps. Power by group is in the specification's power section; the spare cells draw 63.3 uW in a tile (0.2 uW leakage) and 178.6 uW at the top (0.4 uW), and the top's clock network 0.61 mW more than in release 1.1.

Release 1.2
-----------

Release build 10 at e2007b6 is release 1.2: ``make signoff`` from an empty build folder gave SIGNOFF PASS at both levels and passed every own check and simulation, ``signoff/pending`` is empty, and ``signoff run --release`` passed at both levels. Left as they are: the tile's 41 and the top's 40 more hold buffers than release 1.1 (both under 1,000); the top's north strip and channels, which hold no logic that the reach rule covers, lie up to 98.3 um from a group; which spare flops make up the equivalence checks' 25 and 43 more next-state registers is not known; no metal-only change has been made with the spares.
