Integration notes
=================

Yerington-CRD is delivered as one hardened block, ``crd_top``, which contains eight hardened ``crd_tile`` blocks and eight ``fakeram_256x64`` SRAMs. It sits on the front-end die between the readout link PHY and the die-to-die PHY. This chapter gives what chip integration needs to place, supply, clock, test and time the block. The port behaviour is specified in the interface chapter, and the structure in the specification. Measured figures come from release build 10, the build of release 1.2 (``make signoff`` from an empty build folder at commit e2007b6, record ``runs/release-04.rst``; top run 33 on tile run 19) unless a figure names another run.

Views
-----

``make views`` writes the hand-off views of both levels into ``build/views``, from the final databases of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - View
     - ``crd_top``
     - ``crd_tile``
   * - Layout
     - ``crd_top.gds``, with the tiles merged in
     - ``crd_tile.gds``
   * - Abstract
     - ``crd_top.lef``
     - ``crd_tile.lef``
   * - Timing
     - ``crd_top_{slow,fast,typical}.lib``
     - ``crd_tile_{slow,fast,typical}.lib``
   * - Netlist
     - ``crd_top.v``, tiles as instances of ``crd_tile``
     - ``crd_tile.v``
   * - Parasitics
     - ``crd_top.spef``
     - ``crd_tile.spef``
   * - Constraints
     - ``crd_top_func.sdc``, ``crd_top_shift.sdc``
     - ``crd_tile_func.sdc``, ``crd_tile_shift.sdc``

Each Liberty view is written in a session of its own with only that corner's libraries loaded, and without a driving cell on the inputs. The ASAP7 extraction rules have one process corner, so each level's SPEF holds for all three corners. The SRAM has a typical Liberty model only, so every timing figure through an SRAM is an estimate, derated by 10% at the slow corner. ``make signoff`` builds the views as its ``views`` step, which passed in release build 10.

Placement on the die
--------------------

The block is 390.204 x 239.220 um. Signals route on M2 to M7, and M8 and M9 carry power only. Pins lie on the die edge as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``clk``
     - north
     - M7
     - 10 um from the west edge
   * - ``rst_n``
     - north
     - M5
     - 12 um from the west edge
   * - ``ev_valid``, ``ev_ready``, ``ev_data[31:0]``
     - west
     - M4
     - from y = 234.08 um down at a 0.96 um pitch
   * - ``out_valid``, ``out_ready``, ``out_data[63:0]``
     - east
     - M4
     - centred on the spine (y = 123.54 um) at a 0.768 um pitch
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - south
     - M5
     - sixteen pins under each tile column, at a 0.96 um pitch
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``scan_in[33:32]``, ``scan_out[33:32]``
     - south
     - M5
     - centred on the channel between tile columns 1 and 2

The readout PHY should sit at the northwest corner and the die-to-die PHY on the east edge beside the spine, because the port budgets below assume short wires to them.

Supply
------

Power enters only through the bump array that the package fixed with the RTL: 28 bumps of 16 um on a 50 um checkerboard centred on the block, 14 VDD and 14 VSS, the first (A1, VDD) at (45.102, 44.610) um. The map is ``flow/bumps/crd_top.bumps``. Each bump lands on two 2 um M9 straps of its own net, which are the block's supply pins. There is no other supply connection. The specification's power section describes the grids of both levels.

Clock
-----

``clk`` is the link word clock, 1.0 GHz in mission mode and 100 MHz in scan shift, on one pin. ``tck`` runs at up to 25 MHz and is asynchronous to ``clk``. The clock trunk and the balancing of the top's registers to the tiles' flops are described in the specification's clocking section.

Measured on the routed layout of release 1.2 (release build 10, top run 33 on tile run 19):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Insertion from the ``clk`` pin, flat, SS, func
     - top flops 466.0 to 524.9 ps (mean 497.4), tile flops 458.1 to 520.7 ps (means 497.8 to 502.0 by tile), SRAM clock pins 421.9 to 452.9 ps
     - ``make clock-check``
   * - Die-wide skew, flat, SS
     - 66.8 ps
     - ``make clock-check``
   * - The top's clock arrival for ``clk``, from which the port budgets count
     - 464.6 ps at SS, 348.7 ps at TT, 282.6 ps at FF
     - top sign-off (``clock_arrival_clk_func_*``)
   * - Spread of the port registers' clock arrival
     - 23.3 ps (limit 50 ps)
     - top sign-off (``port_skew_ns``)
   * - Insertion inside a tile, from its ``clk`` pin
     - 269.2 ps at SS, skew 57.7 ps
     - tile sign-off, tile run 19

The readout PHY's elastic buffer sees the stream registers clocked about 465 ps (SS) after the ``clk`` pin, and the spread above around that figure.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Reference
   * - Event stream (``ev_*``)
     - 400 ps input and output delay
     - ``clk``
   * - Output stream (``out_*``)
     - 350 ps input and output delay
     - ``clk``
   * - TAP (``tms``, ``tdi``, ``tdo``)
     - 16 ns
     - ``tck``
   * - Scan (``scan_*``)
     - 5 ns in scan shift
     - ``clk`` at 100 MHz

Budgets are taken from the mean clock arrival at the port registers, as the SDC of each mode states. The uncertainty is 30 ps for setup and 8 ps for hold. ``scan_en`` is held at 0 in mission mode and timed in scan shift, where it reaches the SE pin of every scan flop and the test enable of every clock gate. In release build 13 every port path met its budget within the top's worst slack of +33.7 ps (setup, SS) and +11.7 ps (hold, FF), in both modes; the worst setup path is the input ``ev_valid`` to station 0's ``evb_config[11]`` register. ``scan_en`` met its 5 ns with at least +4,127.9 ps of setup at SS and +41.9 ps of hold at FF, and the tiles' own ``scan_en`` paths met the 6 ns that their SDC allows at their pins with +3,555.6 and +15.0 ps. The top's worst hold path is a scan link inside the top, from a spare flop; sign-off's report names no port's worst hold path apart from it, and none was read (release build 8's was ``ev_data[26]`` to station 0's ``evb_south[6]`` register).

Resets
------

``rst_n`` is the link reset, shared with both PHYs, which restart their streams at a packet boundary. It is asserted asynchronously, must stay low for at least 2 ``clk`` cycles, and is released through a two-flop synchronizer. With SCAN_MODE loaded it bypasses the synchronizer, so it must then stay low for at least 4 ``clk`` cycles and rise synchronously to ``clk``. ``ev_ready`` falls in the cycle in which ``rst_n`` falls, and both streams are idle until 8 cycles after ``rst_n`` rises. ``trst_n`` resets the TAP alone. The TAP has no power-on reset, so ``trst_n`` must be low at power-up, stay low for at least 40 ns with ``tck`` running or stopped, and be released while ``tck`` is low and ``tms`` is 1. Five ``tck`` cycles with ``tms`` at 1 also reach Test-Logic-Reset, but a path through Update-DR writes the selected register on the way. The resets may overlap in any order. The interface chapter's Resets table gives each minimum length and what each reset clears. ``make four-state`` starts the RTL from unknown values and applies ``rst_n`` for 2 ``clk`` cycles and ``trst_n`` for 40 ns in three orders, without SCAN_MODE; in release build 10 it found all 80 observed signals known after reset.

Test
----

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register (IDCODE, SCAN_MODE, MBIST_CTRL, MBIST_STATUS, BYPASS). There are no boundary-scan cells. The TAP starts in Test-Logic-Reset only through ``trst_n`` low at power-up (Resets). A board that ties ``trst_n`` high can power up with SCAN_MODE loaded, which lets ``scan_en`` act and takes ``rst_n`` past its synchronizer. The IDCODE's manufacturer field is 0 and must be set at chip integration.

Memory BIST tests all eight SRAMs in parallel with March C-:

1. Load MBIST_CTRL and write the start bit 0, then 1.
2. Load MBIST_STATUS and capture ``{fail[7:0], done}`` until ``done`` reads 1. The test runs once the rounds already taken have left, and the interface chapter's Memory BIST section gives its length and the edge at which ``ev_ready`` is 1 again. The ``clk`` function is held in reset meanwhile.
3. A pass reads every fail bit 0. Tile t's SRAM is fail bit t.

On release build 10's final netlists (``make netlist-sim``, zero-delay, SRAMs from the project's behavioural model), a run read ``done`` after 5 polls, held ``ev_ready`` low for 2,569 ``clk`` cycles and ended 3,440 cycles after the start write, with every fail bit 0; with one stuck-at-0 cell put into tile 5's SRAM model, it read fail bit 5 alone.

Scan uses 34 chains: four in each tile t on ``scan_in[4*t+3:4*t]`` and ``scan_out[4*t+3:4*t]``, and two in the top on bits 33 and 32. Chains invert at every flop, because ASAP7 scan flops have only an inverted output. To enter scan, load SCAN_MODE through the TAP, which enables ``scan_en`` and lets ``rst_n`` reach the registers directly. Shift at 100 MHz on ``clk`` with ``scan_en`` high. The tile chains hold 1,256 to 1,263 flops and the top's 1,469 and 1,468, spare flops included; the longest needs 1,469 shifts. ``make netlist-sim`` shifted a pattern through all 34 chains at 10 ns on release build 10's final netlists (zero-delay), and saw no chain shift without SCAN_MODE.

Spare cells
-----------

Both levels carry spare cells for changes of function in metal alone: 25 groups in each tile on a 5 by 5 grid and 71 at the top along the spine, the strips and the spine's gaps between tile columns. The specification's section on spare cells gives the group, the grid and the rules that the floorplan and scan check holds. Every spare is named ``spare_<group>_<cell>``, for example ``spare_r2c3_aoi22`` in a tile or ``spare_s7_flop_0`` at the top, so a change can pick the group nearest to its logic by name and place.

Each group has two NAND2, two NOR2, three inverters, an AOI22, an OAI22, an XNOR2 and two BUFx2 in RVT, two scan flops (``SDFHx1``, LVT) and a tie cell. Every gate input and both flops' ``D`` are on the group's tie net ``spare_<group>_low``, and gate outputs are open. The spare flops are on the ungated clock tree and on the scan chains already, with ``D`` tied low, so a register used later needs no change to the tree or to the chains, and its ``QN`` keeps driving the next flop's ``SI`` beside the new logic. The gates, the tie cell and the tie net are ``dont_touch``, which must be lifted for the pins that a change reconnects. The top's far groups, in the south strip, down the west and east strips and at the spine's ends, are clocked through chains of ``BUFx4`` clock buffers named ``clk_spare_<group>_<n>`` along the strips and the channels between tile columns; a spare flop used there keeps that clock.

A metal-only change on a final database follows the flow's incremental routing: ``global_route -start_incremental``, reconnect the spare pins (each input taken off the tie net and put on its new net), remove the wires of every net touched with ``odb::dbWire_destroy``, ``global_route -end_incremental``, then ``detailed_route``. The result is written as the final database of its own flow variant and reported and streamed from there. Base layers stay as they are only if no cell is added, moved or resized, so any buffering that the change needs must come from the spare ``BUFx2`` cells.

Seed mask
---------

Release 1.3 adds a per-tile seed mask to the top (the interface chapter's section on the seed mask). A host that knows it talks to release 1.3 sends a mask packet, a configuration header with bit 25 set and the mask in bits 7:0, at any packet boundary, and the mask applies from the next round header.

Release 1.2 takes a mask packet as a configuration packet, and both releases give the same IDCODE and status word. A host that does not know the part's release must therefore send its first mask packet with payload bits 24:8 set so that bits 24:0 differ from the configuration in force, follow it with a status request before the next round header, and compare the status word's ``config`` field with the configuration that it sent last. Release 1.3 leaves the field unchanged. If it changed, the part is release 1.2: the host sends its configuration packet again and does without the mask. A packet applies only from the next round header, so no round runs with the wrong configuration.

The change is made in metal on release 1.2's spare cells, so release 1.3 has release 1.2's base layers, placement, ports, pins, clock tree and tiles. Which masks differ, and by how much, is given in the specification's section on the seed mask.

Power
-----

Sign-off's ``power`` check on release build 10 (release 1.2) gives 69.24 mW at TT for the sustained workload's activity, from a simulation without cell delays (glitch power left out). Of that, 61.95 mW is in the macros: the eight tiles at 2.921 mW each from the tile's own run (23.37 mW), and 38.58 mW for the eight SRAMs, which rests only on their typical Liberty model and the 2 mW each that the configuration adds, and is an estimate. The top's own cells take 7.30 mW. ``make ir-drop`` takes 51.4 mW for the whole block on its own basis (each SRAM at 2 mW, each tile copy at its own power from the workload, 3.482 to 3.494 mW), and the specification's power section gives the drop figures and the maps.

Split by group of cells (``make power-groups``), a tile draws 1.280 mW in its clock network, 1.168 mW in registers, 0.409 mW in combinational logic and 0.063 mW in spare cells; the top's own cells draw 3.840, 2.942, 0.337 and 0.179 mW, and its macros 61.946 mW. The spares and the clock buffers that reach them cost the chip 1.84 mW (2.7%) against release 1.1 (67.40 mW in release build 8), nearly all of it clock power.

Figures that are estimates
--------------------------

The SRAM has a typical Liberty view only. Every path into or out of an SRAM is timed on it, derated by 10% at the slow corner, and the SRAMs' power and their share of the drop are estimates. The memory BIST figures come from the project's SRAM model, not from a model of the memory's silicon.

What is not signed off
----------------------

Release 1.3, the current release, is release 1.2's tiles under release 1.2's top with the seed mask made in metal on its spare cells (``runs/release-05.rst``). Its SDCs time ``scan_en`` in scan shift since commit 041678a (``runs/release-06.rst``). Release build 13's ``make signoff``, from an empty build folder at commit 134ff3e with ``signoff/pending`` empty, built both levels, signed off ``crd_tile`` and ``crd_top``, ran the ECO, signed off the ECO'd top (``crd_top_mask``) and passed every own check on it, 33 steps and 0 failed; ``signoff run --release`` on its databases then gave SIGNOFF PASS at all three configurations. Its layout equals release build 12's (commit bf63ad1) byte for byte. The new worst hold path, into the mask register, meets the 10 ps of flat timing with nothing to spare. Release 1.2, with the spare cells, is release build 10, one ``make signoff`` from an empty build folder at commit e2007b6 with the locked limits beside the checkout: SIGNOFF PASS at both levels, every own check passed, and ``signoff run --release`` on its databases passed at both levels (``runs/release-04.rst``). Release 1.1 (release build 8, commit 30cca43, ``runs/release-03.rst``) and release 1.0 (release build 5, commit b2be94c, ``runs/release-01.rst``) had passed sign-off, every own check and the release runs too. Not checked by any run: timing with the SRAM's own slow and fast models, which do not exist; devices in LVS, since the kit has no LVS deck (sign-off traced metal and vias to the cells' pins); antenna rules, which the kit does not have; the netlist simulations with delays.
