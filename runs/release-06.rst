Release 1.3: scan_en timed in shift
===================================

Until commit 041678a both levels' SDCs held ``scan_en`` at 1 by case analysis in the ``shift`` mode and at 0 in ``func``. A port held constant starts no timed path, so the input delay on ``scan_en`` (5 ns in ``shift`` at the top, 6 ns at the tile's pin) applied in neither sign-off mode, and nothing bounded the change of ``scan_en`` between shift and capture. ``scan_en & test_mode`` drives the SE pin of every scan flop on all 34 chains and the test enable of every clock gate. Commit 041678a leaves ``scan_en`` free in ``shift``, as the flow's own mode does, so that its paths are timed at 100 MHz against the budget, and keeps ``func`` as it was. No RTL, flow setting or layout changed. Commit 134ff3e changes only the written reasons of two crossings in the top's sign-off configurations.

Before the change
-----------------

Release 1.3's databases were built again for this record: a clean clone of commit 96c8fca (release 1.3's files, bf63ad1 with documents) with an empty build folder ran the tile, the top and the seed mask's ECO to GDS (tile run 23, top run 37, mask run 10), and ``signoff run --only timing`` timed each configuration with the SDCs of that commit. Every report of the ``shift`` mode reads the case analysis from the SDC, and none of its timed endpoints has a path from ``scan_en`` (``timing/shift/CORNER/sta.tsv``, column of startpoints, 0 rows at SS and at FF in all three). The worst ``shift`` paths start at ``scan_in``:

.. code-block:: text

    set_case_analysis 1 [get_ports {scan_en}]                                      (effective.sdc, all three)
    crd_tile      setup/shift/SS 3.7653 ns, scan_in[0] to u_dispatch.g_column[0].g_row[8].hold_count[1]$_DFF_P_/SI
    crd_top       setup/shift/SS 4.5869 ns, scan_in[0] to g_tile[0].u_tile/scan_in[0]
    crd_top_mask  setup/shift/SS 4.5875 ns, scan_in[0] to g_tile[0].u_tile/scan_in[0]

After the change
----------------

Release build 13 is one ``make signoff`` in a clean clone of commit 134ff3e with an empty build folder and the locked files beside it, from 09:49 to 13:48 (14,317 s), beside the clone of 96c8fca above, which shared the machine for its first three hours, and the release runs below, which began beside its last hour. Its levels are tile run 22 and top run 36, and its ECO is mask run 9. Every step passed:

.. code-block:: text

    versions           PASS
    tile-build         PASS
    tile-signoff       PASS
    top-build          PASS
    mask-sources       PASS
    mask-build         PASS
    top-signoff        PASS
    mask-signoff       PASS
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
    13:47:36  14317 s  make signoff: 33 steps, 0 failed

The own checks repeat release build 12's result lines, among them:

.. code-block:: text

    PASS flat-timing: setup 33.7 ps (limit 10.0), hold 11.4 ps (limit 10.0), over slow func, slow shift, fast func, fast shift
    PASS flat-timing: setup 33.8 ps (limit 10.0), hold 10.0 ps (limit 10.0), over slow func, slow shift, fast func, fast shift   (ECO'd top)
    PASS clock-check: insertion 524.9 ps (limit 595.0), skew 66.8 ps (limit 100.0), clk at SS in func
    PASS slvt-share: tile 0.33% (92 of 27930), top 0.56% (82 of 14655) (limit 25.0%)
    PASS scan: 34 chains, longest 1469 flops, 1725 shifts at 10.0 ns, none without SCAN_MODE (8 s)   (ECO'd netlist)

Flat timing now times ``scan_en`` in its ``shift`` sessions too. Its worst ``shift`` paths there start at ``u_tap.test_mode`` (setup) and inside the tiles (hold), not at ``scan_en``. ``make tile-budgets`` gained a group, below.

Sign-off now times ``scan_en`` to 5,053 endpoints in the tile (the SE pins of its scan flops, spare flops included, and of its 16 clock gates) and to 2,954 at the top (the top's scan flops and 9 clock gates, and the eight tiles' ``scan_en`` pins against the tile's Liberty). Figures from each run's ``timing/shift/CORNER/sta.tsv``, the worst endpoint of all whose path starts at ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup endpoint
     - Worst hold endpoint
   * - ``crd_tile``, tile run 22
     - +3,555.6
     - +15.0
     - ``u_dispatch.g_column[6].g_row[7].hold_count[3]`` SE
     - ``u_window.g_column[10].column_sum[63]`` SE
   * - ``crd_top``, top run 36
     - +4,127.9
     - +41.9
     - ``u_output.g_entry[4].u_gate.u_icg`` SE
     - ``u_mbist.fail[5]`` SE
   * - ``crd_top_mask``, mask run 9
     - +4,128.2
     - +41.9
     - ``u_output.g_entry[4].u_gate.u_icg`` SE
     - ``u_mbist.fail[5]`` SE

At the tiles' pins the top gives at least +4,243.0 ps of setup at SS and +112.3 ps of hold at FF. Setup is also met at FF (+3,669.1 ps in the tile, +4,477.0 ps at the top) and hold at SS (+17.2 and +87.6 ps). Sign-off's worst ``shift`` setup is now a ``scan_en`` path at every corner of all three configurations, and in the tile so is the worst ``shift`` hold at SS and TT (+17.2 ps at SS, against +19.5 ps before). The worst ``shift`` hold at FF and every ``func`` figure are those of release build 12, and so are each level's worst setup (+19.9, +33.7 and +33.8 ps) and hold (+10.5, +11.7 and +10.0 ps). ``make tile-budgets`` now times ``scan_en`` in ``shift`` as a 39th input group: the top guarantees it 101.7 ps against the tile SDC's 0 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before (tile run 23, top run 37, mask run 10)
     - After (tile run 22, top run 36, mask run 9)
   * - Endpoints with a path from ``scan_en``, tile, top, ECO'd top
     - 0, 0, 0
     - 5,053, 2,954, 2,954
   * - ``timed_endpoints``, tile
     - 20,402
     - 25,455
   * - ``exceptions``, tile, top, ECO'd top
     - 2, 8, 8
     - 1, 7, 7
   * - Port registers' clock spread in ``shift`` at SS, tile and top (limit 500 ps)
     - 14.6 and 23.3 ps, 291 and 235 registers
     - 36.6 and 29.3 ps, 5,037 and 2,938 registers

In ``shift`` every register behind ``scan_en`` is now a port register, so the spread is taken over all of them; the limit there is 5% of the 10 ns period. In ``func`` it stays 14.6 and 23.3 ps against 50 ps.

The layout did not change
-------------------------

The SDC is an input of synthesis, so release build 13 built every stage again. Its databases equal the clone of 96c8fca's (``flow/lib/fingerprint.py``, which leaves out the dates in a SPEF or GDS): the tile's and the top's ``6_final`` GDS, DEF, ODB, netlist, SPEF and SDC, the tile's views (LEF, netlist, SPEF, SDC, GDS and Liberty at all three corners), and the ECO'd top's GDS, DEF, ODB, netlist and list of used spares. The seed mask's synthesized netlist differs only in the build folder's name in its source attributes.

Release runs
------------

``signoff run --release`` ran on build 13's databases from a clean clone, each configuration with its own ``--out``. ``crd_tile`` and ``crd_top`` started at commit ed548f9, which adds the figures that build 13 recorded for them, and ``crd_top_mask`` at 6463676, which adds its own; the clone moved to 6463676 while the first two ran, and that commit changes only the ECO'd top's row in ``runs/signoff.csv``:

.. code-block:: text

    crd_tile
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        30 of 30 items passed, 945 s
    PASS  drc          3 of 3 items passed, 1764 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    crd_top
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 260 s
    PASS  drc          3 of 3 items passed, 3292 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    crd_top_mask
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 76 s
    PASS  routing      6 of 6 items passed, 671 s
    PASS  drc          3 of 3 items passed, 3156 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.033769 hold_slack_ns=0.01 timed_endpoints=18500 exceptions=7 ... rerouted_nets=108
    SIGNOFF PASS crd_top_mask: 31 passed; not applicable: antenna, rebuilt, faults

Not checked
-----------

The SRAM's slow and fast models, which do not exist, devices in LVS, antenna rules and netlist simulation with delays, as in release build 12. The ``scan_en`` paths were read from each run's endpoint list, whose worst paths at each corner were not read in full report form except the ones that sign-off's slack items name.
