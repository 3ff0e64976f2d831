Seed mask: the ECO on release 1.2's top
=======================================

The seed mask of release 1.3 is a change in metal alone on release 1.2's spare cells (the specification's section on the seed mask). The runs below took the ECO stage (``make eco-mask``) on release build 10's routed top, which is release 1.2's (commit e2007b6), and ran sign-off's configuration ``crd_top_mask`` on the result. They are mask runs 1 to 6 in the run table. Release build 11, whose ECO is mask run 7, is in the record release-05.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - Patches of the top's RTL, the model, the case generator, the bench and the four-state list; the mask case; the checks that the locked bench lines stay and that no locked input case sets header bit 25
     - 7309254
   * - The ECO stage, its sign-off configuration, the GDS layer comparison, the floorplan check's ECO mode and the eight mask paths in flat timing
     - 443b150
   * - ``make signoff`` and CI run the seed mask
     - be9249d

Function
--------

The patched RTL passed every function check of ``crd_top_mask`` before any layout (``signoff run signoff/crd_top_mask.toml --only lock,design,bench``, then ``--only coverage,mutants``): the twelve runs in 5.5 s together (the new ``mask`` run 0.25 s, 13,083 cycles), lines 99.70% and branches 97.41%, mutants 26 of 30 and 19 of 20 caught. Two of the drawn mutants fell in the new logic (``seed_mask[3]`` inverted at the enable gate, ``config_load`` stuck at 0), and the workload run caught both. Eleven hand-made faults of the new logic (among them the mask ignored at ``cfg_enable``, header bit 26 taken for 25, the old bypass on ``in_config`` and a wrong reset value) all fail the ``mask`` run, and eight of them pass every locked run. ``make config-headers`` read 45 configuration headers in the nine locked input cases, none with bit 25 set, and the patched generator wrote all twenty case files byte for byte.

First sign-off runs
-------------------

Mask run 1 used 43 spare cells. Every mask bit's take and keep terms came from one ``NOR2x1`` across eight groups up to 63 um apart, and two changed nets had reached ``V5`` and ``M6`` in release 1.2:

.. code-block:: text

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 17 pins over; worst spare_s4_aoi22/B1 0.5003 ns (at most 0.32)
    FAIL  frozen       13 of 15 items passed
            fail layer/V5: 2 changes: evb_config[99] (VIA56 gone from 289.596 137.552), spare_n7_flop_1_QN (VIA56 gone ...)
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed

Mask run 2 put a spare ``BUFx2`` beside every far load of those terms and of the payload bits (57 cells) and took ``V5`` and ``M6`` out of the held layers. The router left one short against a held net, ``g_tile[1].u_history_ram.req_wdata[30]``, whose wire covered a spare buffer's pin, and the stage routed that net again in a second pass. Sign-off then passed ``equiv``, ``rtl``, ``structure``, ``slack``, ``frozen``, ``clocks``, ``ir``, ``power`` and ``lvs`` and failed three checks:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 13 pins over; worst spare_n7_buf_0/A 0.4637 ns (at most 0.32)
    FAIL  routing      5 of 8 items passed
            fail rules/Corner_Spacing/M3: 20 in .../routing/violations.txt: _00004_ and _01102_ at 114.147 148.596 um, ...
    FAIL  drc          3 of 5 items passed
            fail rule/M3.S.6: 20 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (131.57, 144.51) in crd_top, ...
    figures: setup_slack_ns=0.032911 hold_slack_ns=0.010219 rerouted_nets=96 cells_added=0 cells_moved=0 cells_resized=0

The slew came from the ``NOR2x1`` itself, which still drove five buffers spread over the spine. Each term now has a ``BUFx2`` right after its ``NOR2``, which drives the near loads and the far buffers.

Corner spacing against held wires
---------------------------------

The 26 corner-spacing misses (3 on M2, 20 on M3, 3 on M4) all lie between a new wire and a held one. The ECO stage holds every other wire as special wiring in the router's session, and the router keeps its spacing rules against such fixed metal but not the convex-corner rule (20 nm corner to corner). Its own report after routing was clean, and ``drt::check_drc`` over the new wires, run on the database with every wire regular again, finds the same pairs that sign-off found. That check is now a step of the ECO stage (``flow/crd_top/eco_mask_check.tcl``), which feeds the next routing pass.

Three ways of using it were tried:

- Mask run 3 routed the held nets of each violation again with the changed ones. The 26 held nets of the first check, three leaves of the clock tree among them, gave 28 new pairs with other held nets, and the run was stopped.
- Mask run 4 routed every changed net again around blockages over the violations' spots. The count fell from 25 to 9 over two passes, but each pass moved the new wires elsewhere, and one blockage beside a pin kept the router busy on a violation it could not mend (a blockage exists only in the router's session). The run was stopped.
- Mask run 5 (2f98b31) takes the ingress's cells from the groups within reach of it (55 cells) and, after the first check, routes again only the new nets at fault, from the last pass's database, around the blockages. Its checks found 17 and then 16 violations, and its fourth pass (11 nets around 33 blockages) was still working on five violations against the blockages after 20 minutes. It was stopped, so no sign-off ran on it.

A session that keeps the held nets as ordinary routed nets, with guides for the changed nets alone (global routing on M2 to M7 with no capacity left on M6 and M7, so that the nets already routed count as done), sees every rule. Its detailed routing started from 633 markers over the whole design, had 147 after the first iteration, and stopped in the second, twice, on the same pin of a net that the change does not touch:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 633.
    [INFO DRT-0199]   Number of violations = 147.
    [ERROR DRT-1231] Pin u_output.g_entry\[0\].word\[7\]$_DFF_P_/D does not have access point

With that pin's net (``u_output.write_word[7]``) routed again as well and the router held to three iterations, it went from 647 to 147 markers and stopped in the second iteration on another untouched pin, ``u_ingress.g_status\[2\].snapshot\[54\]$_DFF_P_/SI``. A third session kept the 7,524 held nets within 3 um of the new nets' guides as ordinary routed nets and the rest as special wiring; it had 640 markers after its first iteration, 95 after the second and 83 after the fourth, stopped on the same ``word[7]`` pin, and was not taken further.

Repair passes
-------------

The stage now keeps the first pass as it was, with every other wire held as special wiring, and repairs what the check finds (4ad56a7). A repair pass reads the checked design's DEF and takes the new nets and the held nets at fault as ordinary routed nets with their wires, with guides one gcell around each wire, on M2 to M6. Every other net stays special wiring, and so does a clock net at fault, whose spot gets a blockage. The router then keeps every rule between the nets that it may move, and it moves only what a violation needs. Mask run 6 took the stage on release build 10's top. Make ran its first two passes and its first check; the first repair stopped on a changed net left with one pin and no wire (``evb_config[49]``), which a repair now skips, and the repairs and checks after that were run by hand while the stage was written:

.. code-block:: text

    eco route: 1 violations against held nets net1907; they are routed again in the next pass
    eco route: 90 nets copied; held nets routed again in full: net1907
    eco check: 17 violations between new and held wires; the next pass repairs them with the held nets _00074_ ... net2017
    eco route: repair of 93 new nets and 14 held nets, 2 blockages
    eco route: the repair changed 17 nets, 13 of them held: _00074_ _00187_ _01038_ _01112_ _01385_ ...
    eco check: 2 violations between new and held wires; the next pass repairs them with the held nets _01063_ net2541
    eco route: the repair changed 3 nets, 2 of them held: _01063_ net2541
    eco check: note: 1 violations name only routed nets
    eco route: repair of 107 new nets and 0 held nets, 1 blockages, new nets held: _01385_
    eco route: the repair changed 1 nets, 0 of them held:
    eco check: no violation between new and held wires

The two clock spots were on ``clknet_leaf_15_clk_tap_1_net_regs`` and ``clknet_leaf_18_clk_tap_0_net``. In the session before it, the router had kept a corner 18.2 nm from another between ``mask_bit_n_2_2`` and the repaired ``_01385_`` on M3, both of them ordinary routed nets, and a session with just those two nets routed found no fault there either. The check found it on the whole design. So a spot between two new nets now holds one of them as special wiring with a blockage over the spot, and the other one goes round it. The router's own check thus cleared mask run 6 over the new wires. ``make signoff`` then took the same stage in release build 11, whose passes went 17, 3 and 0; the record of that build is ``runs/release-05.rst``.

After the trials
----------------

The GDS layer comparison and the floorplan check's ECO mode first ran on mask run 1's result: no base layer differed, M1 to M6 and V1 to V5 did, and the check counted 43 used spares (1 NAND2, 11 NOR2, 2 inverters, 8 AOI22, 12 buffers and 9 flops) with the chains at 1,469 and 1,468 flops. Both also ran on their failing cases. Mask run 7 is the ECO of release build 11, and its sign-off, the own checks on the ECO'd top and the release runs are in the record release-05.
