Runs
====

Every run that decided something, with its record. Timing is at SS for setup and FF for hold, on placement parasitics with ideal clocks before 4_cts, with the built tree from 4_cts on, and on the global route or extracted parasitics from 5_1_grt on. Area counts the macros at the top. Overflow is the global placer's final overflow, and DRC counts the detailed router's violations. Rows at ``6_final`` give sign-off's own figures from the whole run on that database.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - COLS
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - crd_tile
     - 1
     - 16
     - 3_place
     - -126.5
     - -451.7
     - -0.4
     -
     -
     - 34,368
     - 5,236.8
     - tile-01
   * - crd_tile
     - 2
     - 16
     - 3_place
     - -0.2
     - -0.2
     - -0.4
     -
     -
     - 34,354
     - 5,242.7
     - tile-01
   * - crd_tile
     - 3
     - 16
     - 3_place
     - +2.0
     - 0
     - -16.4
     -
     -
     - 34,229
     - 5,145.1
     - tile-01
   * - crd_tile
     - 3
     - 16
     - 4_cts
     - -11.9
     - -425.2
     - +9.9
     -
     -
     - 39,041
     - 5,621.2
     - tile-01
   * - crd_tile
     - 4
     - 12
     - 3_place
     - +11.8
     - 0
     - -16.8
     -
     -
     - 25,951
     - 3,958.7
     - tile-02
   * - crd_tile
     - 5
     - 12
     - 3_place
     - +26.1
     - 0
     - -16.8
     -
     -
     - 25,935
     - 3,957.3
     - tile-02
   * - crd_tile
     - 5
     - 12
     - 4_cts
     - -5.7
     - -11.9
     - +9.3
     -
     -
     - 29,589
     - 4,319.3
     - tile-02
   * - crd_tile
     - 6
     - 12
     - 4_cts
     - -5.7
     - -11.9
     - +9.3
     -
     -
     - 29,589
     - 4,319.3
     - tile-03
   * - crd_tile
     - 6
     - 12
     - 6_final
     - +12.8
     - 0
     - +7.5
     - 0
     - 0
     - 29,648
     - 4,324.3
     - tile-03
   * - crd_tile
     - 7
     - 12
     - 6_final
     - +16.6
     - 0
     - +11.0
     -
     - 0
     - 30,367
     - 4,376.0
     - release-01
   * - crd_tile
     - 8
     - 12
     - 6_final
     - +16.6
     - 0
     - +11.0
     -
     - 0
     - 30,367
     - 4,376.0
     - release-01
   * - crd_tile
     - 9
     - 12
     - 6_final
     - +16.7
     - 0
     - +10.8
     -
     - 0
     - 30,367
     - 4,376.0
     - release-01
   * - crd_tile
     - 10
     - 12
     - 5_3 ECO
     - +31.7
     - 0
     - +11.8
     -
     - 0
     - 27,558
     - 4,201.1
     - release-02
   * - crd_tile
     - 11
     - 12
     - 6_final
     - +28.3
     - 0
     - +10.6
     -
     - 0
     - 27,451
     - 4,163.3
     - release-02
   * - crd_tile
     - 12
     - 12
     - 6_final
     - +28.3
     - 0
     - +10.6
     -
     - 0
     - 27,451
     - 4,163.3
     - release-03
   * - crd_tile
     - 13
     - 12
     - 5_3 ECO
     - +24.1
     - 0
     - +11.5
     -
     - 0
     - -
     - -
     - release-03
   * - crd_top
     - 1
     - 16
     - 3_place
     - +94.8
     - 0
     - -12.1
     - 0.0997
     -
     - 11,960
     - 58,337.7
     - top-01
   * - crd_top
     - 3
     - 16
     - 3_place
     - -160.3
     - -927.8
     - -21.9
     - 0.0987
     -
     - 12,130
     - 79,516.3
     - top-01
   * - crd_top
     - 4
     - 16
     - 3_place
     - +62.6
     - 0
     - -22.1
     - 0.0980
     -
     - 12,134
     - 79,515.6
     - top-01
   * - crd_top
     - 5
     - 16
     - 3_place
     - +60.3
     - 0
     - -22.1
     - 0.0998
     -
     - 12,071
     - 76,263.5
     - top-01
   * - crd_top
     - 6
     - 12
     - 3_place
     - -34.7
     - -884.0
     - -22.1
     - 0.0988
     -
     - 11,882
     - 61,124.3
     - top-01
   * - crd_top
     - 7
     - 12
     - 3_place
     - -12.7
     - -397.2
     - -17.3
     - 0.0983
     -
     - 12,028
     - 61,345.7
     - top-01
   * - crd_top
     - 8
     - 12
     - 3_place
     - -32.1
     - -984.8
     - -17.4
     - 0.0999
     -
     - 12,087
     - 60,643.3
     - top-01
   * - crd_top
     - 11
     - 12
     - 4_cts
     - -49.2
     - -2,264.9
     - -10.9
     -
     -
     - 14,094
     - 60,849.2
     - top-02, top-03
   * - crd_top
     - 11
     - 12
     - 5_1_grt
     - -36.9
     - -1,410.7
     - +5.3
     - 0
     -
     - 14,472
     - 60,877.3
     - top-03
   * - crd_top
     - 11
     - 12
     - 5_2_route, stopped
     -
     -
     -
     - 0
     - 72
     -
     -
     - top-03
   * - crd_top
     - 12
     - 12
     - 6_final
     - +4.2
     - 0
     - -2.0
     - 0
     - 0
     - 14,388
     - 60,872.2
     - top-03
   * - crd_top
     - 13
     - 12
     - 5_2_route, extracted
     - +9.9
     - 0
     - +4.4
     - 0
     - 0
     -
     -
     - top-04
   * - crd_top
     - 14
     - 12
     - 6_final, no ECO
     - +41.7
     -
     - -3.9
     - 0
     - 0
     -
     -
     - top-04
   * - crd_top
     - 14
     - 12
     - ECO forced, extracted
     - +37.6
     - 0
     - +13.1
     - 0
     - 0
     -
     -
     - top-04
   * - crd_top
     - 15
     - 12
     - 6_final
     - -0.2
     - -0.2
     - +10.9
     -
     - 0
     - 15,982
     - 61,000
     - release-01
   * - crd_top
     - 16
     - 12
     - 6_final
     - +53.3
     - 0
     - +10.9
     -
     - 0
     - 15,982
     - 61,000
     - release-01
   * - crd_top
     - 17
     - 12
     - 6_final
     - +53.3
     - 0
     - +10.9
     -
     - 0
     - 15,982
     - 61,000
     - release-01
   * - crd_top
     - 18
     - 12
     - 6_final
     - +25.2
     - 0
     - +11.1
     -
     - 0
     - 16,246
     - 61,019
     - release-01

   * - crd_top
     - 19
     - 12
     - 5_3 ECO
     - +52.4
     - 0
     - +11.5
     -
     - 0
     - -
     - -
     - release-02
   * - crd_top
     - 20
     - 12
     - 6_final
     - +35.2
     - 0
     - +9.8
     -
     - 0
     - 14,146
     - 60,870
     - release-02
   * - crd_top
     - 21
     - 12
     - 5_3 ECO
     - +30.5
     - 0
     - +11.1
     -
     - 0
     - -
     - -
     - release-03
   * - crd_top
     - 22
     - 12
     - 6_final
     - +49.4
     - 0
     - +11.5
     -
     - 0
     - 13,469
     - 60,821
     - release-03
   * - crd_tile
     - 14
     - 12
     - 6_final
     - +24.6
     - 0
     - +11.1
     -
     - 0
     - 27,490
     - 4,166.1
     - release-03
   * - crd_top
     - 23
     - 12
     - 6_final
     - +49.4
     - 0
     - +11.5
     -
     - 0
     - 13,469
     - 60,821
     - release-03
   * - crd_top
     - 24
     - 12
     - 5_3 ECO
     - +43.5
     - 0
     - +11.1
     -
     - 0
     - -
     - -
     - release-03
   * - crd_top
     - 25
     - 12
     - 6_final
     - +43.4
     - 0
     - +11.0
     -
     - 0
     - 13,443
     - 60,817
     - release-03
   * - crd_tile
     - 15
     - 12
     - 4_cts
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release-04
   * - crd_tile
     - 16
     - 12
     - 4_cts
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release-04
   * - crd_tile
     - 17
     - 12
     - 4_cts
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release-04
   * - crd_tile
     - 18
     - 12
     - 6_final
     - +19.9
     - 0
     - +10.5
     - 
     - 0
     - 27,930
     - 4,220
     - release-04
   * - crd_tile
     - 19
     - 12
     - 6_final
     - +19.9
     - 0
     - +10.5
     - 
     - 0
     - 27,930
     - 4,220
     - release-04
   * - crd_tile
     - 20
     - 12
     - 6_final
     - +19.9
     - 0
     - +10.5
     - 
     - 0
     - 27,930
     - 4,220
     - release-05
   * - crd_tile
     - 21
     - 12
     - 6_final
     - +19.9
     - 0
     - +10.5
     - 
     - 0
     - 27,930
     - 4,220
     - release-05
   * - crd_tile
     - 22
     - 12
     - 6_final
     - +19.9
     - 0
     - +10.5
     - 
     - 0
     - 27,930
     - 4,220
     - release-06
   * - crd_tile
     - 23
     - 12
     - 6_final
     - +19.9
     - 0
     - +10.5
     - 
     - 0
     - 27,930
     - 4,220
     - release-06
   * - crd_top
     - 26
     - 12
     - 4_cts
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release-04
   * - crd_top
     - 27
     - 12
     - 5_3 (ECO)
     - +21.6
     - 0
     - +11.9
     - 
     - 
     - -
     - -
     - release-04
   * - crd_top
     - 28
     - 12
     - 4_cts
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release-04
   * - crd_top
     - 29
     - 12
     - 6_final
     - +53.2
     - 0
     - +11.4
     - 
     - 0
     - 14,617
     - 60,950
     - release-04
   * - crd_top
     - 30
     - 12
     - 4_cts
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release-04
   * - crd_top
     - 31
     - 12
     - 5_3 (ECO)
     - +39.3
     - 0
     - +11.0
     - 
     - 
     - -
     - -
     - release-04
   * - crd_top
     - 32
     - 12
     - 5_3 (ECO)
     - +33.3
     - 0
     - +11.7
     - 
     - 
     - -
     - -
     - release-04
   * - crd_top
     - 33
     - 12
     - 6_final
     - +33.7
     - 0
     - +11.7
     - 
     - 0
     - 14,655
     - 60,956
     - release-04
   * - crd_top
     - 34
     - 12
     - 6_final
     - +33.7
     - 0
     - +11.7
     - 
     - 0
     - 14,655
     - 60,956
     - release-05
   * - crd_top
     - 35
     - 12
     - 6_final
     - +33.7
     - 0
     - +11.7
     - 
     - 0
     - 14,655
     - 60,956
     - release-05
   * - crd_top
     - 36
     - 12
     - 6_final
     - +33.7
     - 0
     - +11.7
     - 
     - 0
     - 14,655
     - 60,956
     - release-06
   * - crd_top
     - 37
     - 12
     - 6_final
     - +33.7
     - 0
     - +11.7
     - 
     - 0
     - 14,655
     - 60,956
     - release-06
   * - crd_top_mask
     - 1
     - 12
     - 6_final
     - 
     - 
     - 
     - 
     - 
     - 14,655
     - 
     - mask-01-eco
   * - crd_top_mask
     - 2
     - 12
     - 6_final
     - +32.9
     - 0
     - +10.2
     - 
     - 26
     - 14,655
     - 60,956
     - mask-01-eco
   * - crd_top_mask
     - 3
     - 12
     - 5_route
     - 
     - 
     - 
     - 
     - 
     - 14,655
     - 
     - mask-01-eco
   * - crd_top_mask
     - 4
     - 12
     - 5_route
     - 
     - 
     - 
     - 
     - 
     - 14,655
     - 
     - mask-01-eco
   * - crd_top_mask
     - 5
     - 12
     - 5_route
     - 
     - 
     - 
     - 
     - 
     - 14,655
     - 
     - mask-01-eco
   * - crd_top_mask
     - 6
     - 12
     - 5_route
     - 
     - 
     - 
     - 
     - 0
     - 14,655
     - 
     - mask-01-eco
   * - crd_top_mask
     - 7
     - 12
     - 6_final
     - +33.8
     - 0
     - +10.0
     - 
     - 0
     - 14,655
     - 60,956
     - release-05
   * - crd_top_mask
     - 8
     - 12
     - 6_final
     - +33.8
     - 0
     - +10.0
     - 
     - 0
     - 14,655
     - 60,956
     - release-05
   * - crd_top_mask
     - 9
     - 12
     - 6_final
     - +33.8
     - 0
     - +10.0
     - 
     - 0
     - 14,655
     - 60,956
     - release-06
   * - crd_top_mask
     - 10
     - 12
     - 6_final
     - +33.8
     - 0
     - +10.0
     - 
     - 0
     - 14,655
     - 60,956
     - release-06

Tile run 19 and top run 33 (release build 10, at commit e2007b6, with sign-off's figures) are release 1.2, with the spare cells; tile run 19 equals tile run 18, and top run 33 top run 32, in their final netlists. Tile run 14 and top run 25 (release build 8, at commit 30cca43, with sign-off's figures) are release 1.1; tile run 14 equals tile run 13, and top run 25 top run 24, in every figure of the ECO stage. Tile run 9 and top run 18 (release build 5, on a replaced build machine) are release 1.0. Tile run 10 and top run 19 are release 1.1's trial, whose rows give the ECO stage's own figures (``func`` setup, extracted hold) and the cell count and area of the flow's final report; tile run 11 and top run 20 are release build 6's, with sign-off's figures (the top's sign-off failed on one net's slew). Tile run 12 and top run 23 are release build 7's, at commit 93d7286, with sign-off's figures (both levels signed off; the build failed only ``tile-budgets``). Tile run 13 and top run 24 are the trial of commit a083f44, with the ECO stage's own figures. Top runs 21 and 22 are trials of the top's ECO stage and SRAM clocks on release build 6's tile views: run 21 gives the ECO stage's own figures, and run 22 a sign-off run's (not signed off only because of the then stale open item on slew and its unrecorded figures). Tile run 8 and top run 17 (release build 3) equal tile run 7 and top run 16 in every figure. The top's area counts its 58,808 um2 of SRAMs and tiles. Rows of run 11 before ``6_final`` come from ``make top-figures``, on the flow's constraints and the stage's own parasitics. The pictures are ``crd_tile_routed.png`` (tile run 14), ``crd_top_routed.png`` (top run 12, macros and the M8 and M9 grid), ``crd_top_clock.png`` (top run 12, clock nets on M4 to M7), ``crd_tile_placed.png`` (tile run 5), ``crd_top_placed.png`` (top run 8) and ``crd_top_floorplan.png`` (top run 25: tiles, SRAMs, spine cells and the clock nets on M2 to M7). ``ir_{tile,top,both}_{VDD,VSS}.png`` are the static drop maps of release build 10 at 1.25 times the workload's power, drawn by ``scripts/ir_maps.py`` (``make ir-maps``) from ``make ir-drop``'s node voltages; each picture's title gives its worst drop.

Tile runs 15 to 17 and top runs 26 to 28 are trials of the spare flops' clocks and chains, stopped after the tree step or, for top run 27, after the ECO stage (on release 1.1's tile views): their hold-buffer counts after the tree are in the record release-04. Tile run 18 and top run 29 are release build 9's, at commit 142b87b, with sign-off's figures: the tile signed off, and the top failed only sign-off's clock slew at its far spare flops (the build also failed ``clock-check`` on skew). Both counts of cells include the spare cells (375 in the tile, 1,065 at the top). Top runs 30 and 31 are trials of the far spare flops' clock chains on release build 9's tile views: run 30 (08b276b) was stopped after the tree, and run 31 (3ca5d8a) passed ``clock-check`` and ``flat-timing`` and failed sign-off's ``clocks`` on two spare flop clock pins (71.6 ps of slew). Top run 32 (7b3a5ef, on release build 9's tile views) is the trial of the single-buffer chains' new first buffer, with the ECO stage's own figures; sign-off's ``clocks`` alone passed on it. ``crd_tile_spares.png`` (tile run 18, the same layout as tile run 19) and ``crd_top_spares.png`` (top run 33, with the clock nets on M2 to M7) mark the spare groups in yellow, drawn by ``make tile-image`` and ``make top-image``.

Tile run 21, top run 35 and mask run 8 are release build 12's (commit bf63ad1, from an empty build folder; the record release-05), with sign-off's figures: release 1.3 at bf63ad1. They equal tile run 20, top run 34 and mask run 7 in every sign-off figure, and the ECO stage of mask run 8 repeated mask run 7's passes line for line. Tile run 20, top run 34 and mask run 7 are release build 11's (commit 4ad56a7 for every file that its steps used; the record release-05), with sign-off's figures, the build before. Tile run 20 and top run 34 equal tile run 19 and top run 33 in every sign-off figure. Mask run 7 is the seed mask's ECO on top run 34, and its figures are from the release run of ``crd_top_mask``; its DRC column counts the routing check's violations. Mask run 6 (the ECO stage's repair passes, on top run 33) ended at the router's own check with no violation, and no sign-off ran on it; its DRC column is that check's. ``crd_top_mask.png`` (mask run 7, drawn by ``make eco-mask-image``) shows the area of the change: the changed nets in yellow and the used spare cells in the second highlight colour.

Tile run 22, top run 36 and mask run 9 are release build 13's (commit 134ff3e, from an empty build folder; the record release-06), with sign-off's figures: release 1.3 at 6463676. Their SDCs time ``scan_en`` in scan shift, and every figure of the table equals release build 12's. Tile run 23, top run 37 and mask run 10 are the layout stages of a clean clone of commit 96c8fca, release 1.3's files, built beside them on the same machine from an empty build folder and timed by sign-off's timing group alone, with the SDCs that held ``scan_en`` in both modes. Their databases equal those of tile run 22, top run 36 and mask run 9 byte for byte, dates aside.

Mask runs 1 to 5 take the seed mask's ECO stage (``make eco-mask``) on top run 33's routed database, release 1.2's, and none was made from an empty build folder. Mask runs 1 and 2 ran the ECO stage as it stood before commit 443b150 (run 2 without the buffer after each take and keep ``NOR2``, run 1 also without the buffers at far loads) and were judged by sign-off's configuration ``crd_top_mask`` without its bench-based checks; run 1's figures beyond its cell count were not kept, and run 2's DRC column counts sign-off's corner-spacing misses at the routing check (the deck found 21). Mask runs 3 and 4 (at 443b150 and with the blockage passes) and mask run 5 (2f98b31) were stopped in the ECO stage's routing passes, and no sign-off ran on them. Every mask run added, removed, moved and resized no cell, so its cell count is top run 33's.
