Release 1.3: the seed mask
==========================

Release 1.3 is release 1.2's tiles under release 1.2's top with a per-tile seed mask added in metal alone on the top's spare cells. A mask packet, a configuration header with bit 25 set, loads the mask from its payload bits 7:0, and a tile whose bit is 0 seeds no burst of its own (``doc/interface.rst``, Seed mask; the specification's section on the seed mask). The RTL, the bump map, the outlines and the locked files are those of release 1.2; the change lives in ``eco/mask`` as patches that make applies to a copy of the sources, in the ECO stage ``make eco-mask`` on the routed top, and in its own sign-off configuration ``signoff/crd_top_mask.toml``. The trials that led to the ECO stage are in the record mask-01-eco. Release 1.3 is commit bf63ad1, built and signed off by release build 12 below; release build 11, the build before it, failed only its sign-off step of the ECO'd top, on two rows left in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - Patches of the top's RTL, the model, the case generator, the bench and the four-state list; the mask case; the checks that the locked bench lines stay and that no locked input case sets header bit 25
     - 7309254
   * - The ECO stage, its sign-off configuration, the GDS layer comparison, the floorplan check's ECO mode and the eight mask paths in flat timing
     - 443b150
   * - The ingress's cells from the groups within its reach, a buffer after each take and keep ``NOR2``
     - 2f98b31
   * - ``make signoff`` runs the seed mask beside release 1.2's levels
     - be9249d
   * - Repair passes after the router's check: the new nets and the held nets at fault as ordinary routed nets
     - 4ad56a7
   * - ``signoff/pending`` emptied
     - 0de486a

Release build 12
----------------

One ``make signoff`` ran in a clean clone of commit bf63ad1 with an empty build folder, with the locked files beside it and ``signoff/pending`` empty, from 22:34 to 02:07 (12,779 s). Its levels are tile run 21 and top run 35, and its ECO is mask run 8. Every step passed:

.. code-block:: text

    versions, tile-build, tile-signoff, top-build, mask-sources, mask-build,
    top-signoff, mask-signoff, mask-layers, mask-floorplan, mask-flat-timing,
    mask-tile-budgets, mask-clock-check, mask-slvt-share, mask-ir-drop,
    mask-power-groups, mask-hold-census, mask-netlist-sim, mask-views,
    mask-ir-maps, floorplan-final, flat-timing, tile-budgets, clock-check,
    slvt-share, ir-drop, power-groups, hold-census, netlist-sim, four-state,
    views, ir-maps, mask-four-state: PASS
    02:07:09  12779 s  make signoff: 33 steps, 0 failed

    SIGNOFF PASS crd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  frozen       13 of 13 items passed, 79 s
    PASS  routing      6 of 6 items passed, 319 s
    PASS  drc          3 of 3 items passed, 1396 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS crd_top_mask: 30 passed; not applicable: antenna, rebuilt, faults, record

The build's sign-off runs wrote their figures with ``--record``, and ``runs/signoff.csv`` came out of all three byte for byte as committed, so tile run 21, top run 35 and mask run 8 repeat the sign-off figures of build 11's tile run 20, top run 34 and mask run 7. The ECO stage's own lines (``route_1.log`` to ``route_4.log``, ``check_2.log`` to ``check_4.log``) are line for line those of build 11 quoted below, and its lists of used spares and of changed, rerouted and repaired nets are the same files (compared with ``diff`` and ``cmp``). The result lines of every own check on the ECO'd top are build 11's apart from run times (the two builds' step logs compared line by line): flat timing +33.8 and +10.0 ps with the same eight mask paths, clock-check 524.9 and 66.8 ps, drop 2.065% and 2.075% at both levels, 548 hold buffers, the netlist simulation's ``tap``, ``bist``, ``bist_fault`` and ``scan`` (34 chains, longest 1,469 flops), 55 used spares in the floorplan check's ECO mode and the same eleven changed masks.

From the same clone, ``signoff run --release`` on build 12's databases, each configuration with its own ``--out``, gave:

.. code-block:: text

    SIGNOFF PASS crd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 59 s
    PASS  routing      6 of 6 items passed, 577 s
    PASS  drc          3 of 3 items passed, 2350 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.033769 hold_slack_ns=0.01 timed_endpoints=18500 ... rerouted_nets=108
    SIGNOFF PASS crd_top_mask: 31 passed; not applicable: antenna, rebuilt, faults

Release build 11
----------------

One ``make signoff`` ran in a clean clone with an empty build folder, with the locked files beside it, from 17:57 to 21:15 (11,847 s). It started at commit 3261f9a. At 19:46, before the seed mask's steps began, the clone was moved to 4ad56a7, whose three changed files (``flow/crd_top/eco_mask_route.py``, ``flow/crd_top/eco_mask_check.tcl`` and a list of files to delete in ``eco/mask/rules.mk``) only the ECO stage uses. Every file that a step of the build read was therefore that of 4ad56a7, and the tile and top steps had read the same content at 3261f9a. The build's levels are tile run 20 and top run 34, and its ECO is mask run 7.

.. code-block:: text

    versions           PASS
    tile-build         PASS
    tile-signoff       PASS
    top-build          PASS
    mask-sources       PASS
    mask-build         PASS
    top-signoff        PASS
    mask-signoff       FAIL (exit 1, see build/signoff_logs/mask-signoff.log)
    mask-layers        PASS
    mask-floorplan     PASS
    mask-flat-timing   PASS
    mask-tile-budgets  PASS
    mask-clock-check   PASS
    mask-slvt-share    PASS
    mask-ir-drop       PASS
    mask-power-groups  PASS
    mask-hold-census   PASS
    mask-netlist-sim   PASS
    mask-views         PASS
    mask-ir-maps       PASS
    floorplan-final    PASS
    flat-timing        PASS
    tile-budgets       PASS
    clock-check        PASS
    slvt-share         PASS
    ir-drop            PASS
    power-groups       PASS
    hold-census        PASS
    netlist-sim        PASS
    four-state         PASS
    views              PASS
    ir-maps            PASS
    mask-four-state    PASS
    21:14:53  11847 s  make signoff: 33 steps, 1 failed

The one failing step is ``crd_top_mask``'s sign-off run, and both of its failures name ``signoff/pending``: the rows for corner spacing against held wires still stood, and nothing failed under them.

.. code-block:: text

    FAIL  routing      6 of 7 items passed, 368 s
            fail pending/*: nothing fails under the pending row crd_top_mask:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1438 s
            fail pending/*: nothing fails under the pending row crd_top_mask:drc: remove the row
    figures: ... setup_slack_ns=0.033769 hold_slack_ns=0.01 ... rerouted_nets=108
    SIGNOFF FAIL crd_top_mask (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, faults, record

0de486a emptied ``signoff/pending``, and 8fa955f committed the figures that the run recorded. From the clone at 8fa955f, ``signoff run --release`` on build 11's databases, each configuration with its own ``--out``, then gave:

.. code-block:: text

    SIGNOFF PASS crd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       13 of 13 items passed, 90 s
    PASS  routing      6 of 6 items passed, 629 s
    PASS  drc          3 of 3 items passed, 2509 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.033769 hold_slack_ns=0.01 timed_endpoints=18500 ... rerouted_nets=108
    SIGNOFF PASS crd_top_mask: 31 passed; not applicable: antenna, rebuilt, faults

Release build 12 then repeated the whole build from an empty folder with the rows taken out (above).

The ECO in build 11
-------------------

The ECO stage's own lines (``build/eco_mask/route_*.log`` and ``check_*.log``):

.. code-block:: text

    eco route: 15164 nets held as special wiring, 92 to route
    eco route: 1 violations against held nets net1907; they are routed again in the next pass
    eco route: 90 nets copied; held nets routed again in full: net1907
    eco check: 17 violations between new wires and others; the next pass repairs them with _00074_ ... net2017
    eco route: repair of 93 new nets and 14 held nets, 2 blockages, new nets held: none
    eco route: the repair changed 17 nets, 13 of them held: _00074_ _00187_ _01038_ _01112_ _01385_ _03391_ _07025_ _07315_ _09031_ net1831 net1840 net1947 net2017
    eco check: 3 violations between new wires and others; the next pass repairs them with _01063_ _01385_ net2541
    eco route: repair of 105 new nets and 2 held nets, 1 blockages, new nets held: _01385_
    eco route: the repair changed 4 nets, 2 of them held: _01063_ net2541
    eco check: no violation between a new wire and another net

The two blockages of the first repair stood at the spots on the clock nets ``clknet_leaf_15_clk_tap_1_net_regs`` and ``clknet_leaf_18_clk_tap_0_net``, which stayed special wiring, so the new wires moved away from them. 55 spare cells were used (1 ``NAND2``, 11 ``NOR2``, 2 inverters, 8 ``AOI22``, 24 buffers and 9 flops; ``build/eco_mask/used_spares.txt`` names each and what it became). 108 nets were routed again: the 92 whose pins changed, ``net1907``, whose wire had blocked a new pin in the first pass, and 15 held nets that the repairs moved. The floorplan and scan check's ECO mode passed on the ECO'd top with those 55 cells listed, and reports the unused spares left near the ingress and each station:

.. code-block:: text

    ok: 55 spare cells used: nand2 1, nor2 11, inv 2, aoi22 8, buf 24, flop 9
    ok: u_ingress: 332 registers, 9 spare groups within 20 um (c1 c2 n4 n5 n6 n7 n8 n9 n10), unused nand2 17, nor2 11, inv 25, aoi22 3, oai22 9, xnor2 9, buf 4, tie 9, flop 11
    ok: g_station[0]: 98 registers, 8 spare groups within 20 um (c1 n0 n1 n2 n4 n5 n6 w3), unused nand2 15, nor2 9, inv 22, aoi22 4, oai22 8, xnor2 8, buf 10, tie 8, flop 11

``make eco-mask-layers`` compared the ECO's GDS with top run 34's layer by layer: none of the 17 base layers differs, and the changed masks are M1 to M6 and V1 to V5, eleven in all. M1 differs in 203 small polygons (0.037 um2 in all), which were not read one by one; V6 to M9 are unchanged, as sign-off's ``frozen`` also found.

.. code-block:: text

    changed masks: M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0, V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0, M6 drawing 60/0

Flat timing on the ECO'd top with release 1.2's tile lists the eight paths from the mask register to the tiles' ``cfg_enable`` pins (setup at SS, hold at FF, in ps):

.. code-block:: text

    mask_to_tile_0   573.9   104.8      mask_to_tile_4   591.8    96.8
    mask_to_tile_1   593.9    93.9      mask_to_tile_5   614.4    82.8
    mask_to_tile_2   446.5   158.6      mask_to_tile_6   489.7   139.1
    mask_to_tile_3   392.8   181.3      mask_to_tile_7   401.0   177.2
    PASS flat-timing: setup 33.8 ps (limit 10.0), hold 10.0 ps (limit 10.0), over slow func, slow shift, fast func, fast shift

The worst hold path of the ECO'd top is a new one, ``u_ingress.in_payload[2]`` into mask bit 2's flop (``spare_c1_flop_1``), at +10.0 ps in flat timing and +0.0100 ns in sign-off at FF, against the 10 ps of the specification: met, with nothing to spare. Its capture clock reaches the spare flop 41.7 ps after the payload register's, since the flop hangs on the far end of the ungated tree. A spare buffer in front of the ``AOI22`` would add margin, but only four buffers are left within 20 um of the ingress, and no run has tried it.

Every own check on the ECO'd top with release 1.2's tile passed in build 11, each in folders of its own (``build/level_checks_mask`` and the others that ``scripts/signoff.sh`` names):

.. code-block:: text

    PASS tile-budgets: every one of 38 input groups gets at least the tile SDC's minimum input delay
    PASS clock-check: insertion 524.9 ps (limit 595.0), skew 66.8 ps (limit 100.0), clk at SS in func
    PASS slvt-share: tile 0.33% (92 of 27930), top 0.56% (82 of 14655) (limit 25.0%)
    PASS ir-drop: VDD tile 0.339% (limit 0.5%, g_tile[2].u_tile), VDD top 1.726% (limit 2.5%), VDD both 2.065% (limit 3.0%), VSS tile 0.314% ...
    PASS power groups of crd_top add to sign-off's 69.2445 mW
    hold_buffers 548, worst_hold_extracted 10.0                        (make hold-census, top)
    PASS tap, PASS bist, PASS bist_fault, PASS scan: 34 chains, longest 1469 flops   (make netlist-sim on the ECO'd netlist)
    PASS eco-mask-four-state, PASS views, PASS ir-maps

The power split still counts the 55 used spares in its group of spare cells, since it groups the top's cells by name; the used cells' power is within that group's 0.1786 mW. Sign-off's ``gatesim`` of ``crd_top_mask`` ran the twelve bench runs, the ``mask`` run among them, on the ECO'd netlist (24 of 24 items passed), and ``equiv`` proved it against the resynthesized patched RTL.

Against release 1.2
-------------------

From sign-off and the own checks; release 1.2's figures are release build 10's, which build 11's tile run 20 and top run 34 repeat in every sign-off figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (top run 33)
     - Release 1.3 (mask runs 7 and 8)
   * - Top setup at SS and hold at FF (sign-off)
     - +33.7 and +11.7 ps
     - +33.8 and +10.0 ps
   * - Flat setup and hold
     - +33.7 and +11.4 ps
     - +33.8 and +10.0 ps
   * - Cells placed at the top; added, removed, moved, resized
     - 14,655
     - 14,655; 0, 0, 0, 0
   * - Spare cells used
     - 0
     - 55 of the top's 1,065
   * - Nets routed again
     - 
     - 108
   * - Changed masks
     - 
     - 11 (M1 to M6, V1 to V5)
   * - Top's wire length
     - 206,319 um
     - 208,061 um
   * - Power at the workload, chip (TT)
     - 69.243 mW
     - 69.245 mW
   * - Top's clock power, leakage with macros (sign-off, TT)
     - 3.840 mW, 1,045.2 uW
     - 3.840 mW, 1,045.2 uW
   * - Top's clock skew and port registers' spread (sign-off ``clocks``)
     - 57.8 and 23.3 ps
     - 57.8 and 23.4 ps
   * - Clock insertion and die-wide skew (``make clock-check``)
     - 524.9 and 66.8 ps
     - 524.9 and 66.8 ps
   * - Static drop at 1.25x, both levels, VDD and VSS
     - 2.065% and 2.075%
     - 2.065% and 2.075%
   * - Hold buffers at the top
     - 548
     - 548

The tile's clock skew
---------------------

Release 1.2's record left open why the tile's sign-off skew (``clock_skew_ns``, the spread of clock arrival over every clock pin at SS) rose from 36.9 to 57.7 ps. Tile run 20's sign-off timing (``timing/func/SS/sta.tsv``) gives 57.68 ps, from ``u_window.seed_bank[10]`` at 232.6 ps to ``spare_r4c2_flop_1`` at 290.2 ps. The earliest pin stands alone: it is the only sink of ``clkbuf_4_8__f_u_window.pipe_clk``, a level-4 buffer of the window's gated tree, whose other 1,118 sinks sit one level deeper, behind a leaf buffer, at 257.7 to 270.0 ps, and the next earliest pin of the whole tile is 17.0 ps later (``u_ingress.event_bank[197]``, 249.6 ps). The latest pins are the spare flops on the ungated tree's leaves: 7 of the 12 latest, the latest register of the design at 286.3 ps (``u_dispatch.read_column[3]``). Without the one early pin the spread would be 40.6 ps, and without the spare flops 53.8 ps. So the figure is set by one register that the tree builder hung on a buffer of its own, one level short of its branch, and by the spare flops only for the last 3.9 ps. Tile run 21's timing file, from release build 12, differs from tile run 20's only in the folder of the SDC that it names (compared with ``diff``), so the same pins set the skew in release 1.3's build. Which pins set release 1.1's 36.9 ps was not read, since no build of release 1.1 is kept. The tile's port registers' spread, which the specification bounds, stayed at 14.6 ps.

Not checked
-----------

- The worst hold path has no margin beyond the 10 ps (above). Flat timing rounds each slack to 0.1 ps before it compares it with the limit; a session of flat timing at FF in ``func`` alone on build 11's ECO'd top, with the worst slack printed unrounded, read +10.000112 ps, and sign-off's own figure is +0.010000 ns. The check still compares rounded figures.
- The router's corner-spacing rule against special wiring: the repair passes rely on the router's own check of the whole area after each pass, not on the router's view in its session, which once kept a violation between two ordinary nets (mask run 6).
- The rest of release 1.2's list stands: the SRAM's own slow and fast models, devices in LVS, antenna rules and netlist simulation with delays.
