Specification
=============

Yerington-CRD detects cosmic-ray bursts on the detector lattice of a surface-code decoder and erases the detectors that a burst covers before the decoder sees them. The lattice has 32 rows and ``4*COLS`` columns, 48 at the chosen ``COLS`` = 12 (the plan's 64 columns would make each tile about 44% larger than its planned 25,000 cells). It sits on the front-end die between the readout link PHY, which delivers one round of detection events per ``4*COLS+1`` cycles on a 32-bit stream, and the die-to-die PHY, which takes the masked events and erasure flags on a 64-bit stream. It is built in ASAP7 at 1.0 GHz as eight hardened tiles (``crd_tile``) under one top level (``crd_top``) that also holds eight history SRAMs.

What is seen at the ports, the packet formats and the detection function are specified in the interface chapter. This chapter covers the structure that implements them.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``crd_tile`` (eight copies), ``crd_top``
   * - Clocks
     - ``clk`` (1.0 ns in ``func``, 10 ns in ``shift``, one pin), ``tck`` (40 ns, asynchronous)
   * - Modes
     - ``func`` (mission mode with memory BIST), ``shift`` (scan shift)
   * - Resets
     - ``rst_n`` (``clk`` domain, asserted asynchronously, released through a synchronizer), ``trst_n`` (TAP)
   * - Size parameter
     - ``COLS`` in ``crd_pkg``, columns per tile, 12 to 20
   * - SRAM
     - ``fakeram_256x64`` from the ASAP7 platform, one per tile, behind ``crd_history_ram``

Tile numbering
--------------

Tile column t (0 to 3, west to east) holds lattice columns ``t*COLS`` to ``t*COLS+COLS-1``. Tile t is the north tile of column t and tile t+4 the south tile. North tiles are placed R0 and hold lattice rows 0 to 15, with tile-local row i being lattice row i. South tiles are mirrored about the x axis (MX) and hold rows 16 to 31, with tile-local row i being lattice row 31-i. Tile-local row 0 is at the tile's north edge, always a lattice boundary, and tile-local row 15 at its south edge, facing the spine. Tile-local column 0 is at the west edge in both rows.

Tile
----

A tile serves 16 rows by ``COLS`` columns. Every tile port is driven by a flop or drives a flop through at most one gate, except the flag inputs, which feed the growth logic directly. ``grow_changed`` is the OR of five flops, one for changes inside the tile and one for each edge, because a single reduction over all flags fed from the flag inputs does not fit in the cycle.

Tile ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock.
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, from the top's reset pipeline.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan. ``scan_en`` also drives the test enable of every clock gate.
   * - ``evb_valid``
     - in
     - 1
     - A slice is presented.
   * - ``evb_first``
     - in
     - 1
     - With ``evb_valid``, the first slice of a round.
   * - ``evb_data``
     - in
     - 18
     - Slice of one lattice column. Bit 0 is the halo row above tile-local row 0 (always 0), bits 1 to 16 are tile-local rows 0 to 15, bit 17 is the halo row below tile-local row 15.
   * - ``cfg_seed``, ``cfg_grow``, ``cfg_limit``, ``cfg_hold``, ``cfg_enable``
     - in
     - 7, 7, 4, 6, 1
     - The round's configuration, valid with ``evb_first``.
   * - ``hist_new_valid``, ``hist_new_data``
     - out
     - 1, 64
     - Count word of one tile column, count of tile-local row i in bits ``4*i+3:4*i``.
   * - ``hist_old_valid``, ``hist_old_data``
     - in
     - 1, 64
     - Count word of the same tile column from eight rounds back, to subtract.
   * - ``grow_start``
     - in
     - 1
     - One-cycle pulse that starts growth of the oldest round not yet grown.
   * - ``grow_stop``
     - in
     - 1
     - Ends growth early: no iteration after it.
   * - ``grow_changed``
     - out
     - 1
     - The last iteration changed a flag in this tile.
   * - ``grow_done``
     - out
     - 1
     - One-cycle pulse when growth of the round has ended.
   * - ``grow_burst``
     - out
     - 1
     - Some detector in the dispatch buffer is erased.
   * - ``disp_load``
     - in
     - 1
     - One-cycle pulse: copy the grown round into the dispatch buffer.
   * - ``disp_req``
     - in
     - 1
     - Request for the next column of the dispatch buffer.
   * - ``disp_valid``, ``disp_data``
     - out
     - 1, 32
     - Answer to a request. Bits 15:0 are the masked events and bits 31:16 the erasure flags, bit i being tile-local row i.
   * - ``flag_n_in``, ``flag_n_out``
     - in, out
     - ``COLS``
     - Flags of tile-local row 0. Tied to 0 and left open at the top.
   * - ``flag_s_in``, ``flag_s_out``
     - in, out
     - ``COLS``
     - Flags of tile-local row 15, bit c being tile-local column c. Joined across the spine to the other tile of the same column.
   * - ``flag_e_in``, ``flag_e_out``
     - in, out
     - 16
     - Flags of tile-local column ``COLS-1``, bit i being tile-local row i.
   * - ``flag_w_in``, ``flag_w_out``
     - in, out
     - 16
     - Flags of tile-local column 0.

Tile protocol
~~~~~~~~~~~~~

The top keeps to these rules, and the tile relies on them.

1. A round is ``COLS+2`` slices, lattice columns ``t*COLS-1`` to ``t*COLS+COLS``, in order. Slice j (0 to ``COLS+1``) is lattice column ``t*COLS-1+j``, and ``evb_first`` marks slice 0. Slices outside the lattice carry 0. Slices may be separated by idle cycles. The first slice of a round comes after the last slice of the round before.
2. The tile keeps the event bits and the seed and eligible bits in two banks. Rounds use them alternately, starting with bank 0 after reset.
3. The count word of tile column c is presented on ``hist_new_*`` at most 4 cycles after slice c+2, one word a cycle at most, in order, ``COLS`` words a round.
4. Old count words arrive on ``hist_old_*`` in order of tile column, ``COLS`` words at a time and never in part. The tile counts them modulo ``COLS``. The top presents the old words of round r-7 after the last count word of round r and at least 4 cycles before the first slice of round r+1, so every column has been added and compared before its old count is subtracted. The tile reads a column's sums one cycle before it writes them, so an add and a subtraction meet on one column only in the same cycle (the result is then sum + new - old), never in consecutive cycles.
5. The seed and eligible bits of a round are complete 4 cycles after its last slice. ``grow_start`` comes no earlier, and only after ``disp_load`` of the round before.
6. Flags are loaded from the seeds at the end of the cycle after ``grow_start``, since ``grow_start`` passes a port flop. Each later cycle is one iteration, until the round's iteration limit is reached or ``grow_stop`` is seen. Every tile receives ``grow_start`` and ``grow_stop`` in the same cycle, so all tiles iterate in step and the flag inputs always come from the same iteration.
7. ``grow_changed`` rises in the cycle after ``grow_start`` and then shows, a cycle after each iteration, whether that iteration changed a flag in this tile. The top raises ``grow_stop`` only from the third cycle after ``grow_start``, and only after a cycle in which every tile's ``grow_changed`` was 0.
8. ``grow_done`` pulses once per ``grow_start``, ``limit + 3`` cycles after it when no stop comes (19 cycles for 16 iterations). The round control waits for the full-growth time before ``disp_load`` even after an early stop, so that every round leaves at the same offset from its last word. ``disp_load`` comes after ``grow_done`` of every tile, and only when every ``disp_req`` since the last ``disp_load`` has been answered and ``COLS`` requests have been made.
9. ``disp_load`` copies the events and the erasure flags (flag or hold count not zero) of the grown round into the dispatch buffer and updates the hold counts with the round's hold setting. The round's bank is then free. ``grow_burst`` is valid from the second cycle after ``disp_load``.
10. Each ``disp_req`` is answered with ``disp_valid`` exactly 2 cycles later, for tile columns 0 to ``COLS-1`` in order after each ``disp_load``. Requests may come in consecutive cycles, from the cycle after ``disp_load`` on.
11. ``rst`` lasts at least 2 cycles. Window sums and hold counts clear on its second cycle through registered selects, which keeps the reset off the wide nets. The flags, the banks and the dispatch buffer are not cleared, because each is written before it is read.

Each round carries its own configuration. The thresholds are taken with slice 0, and the iteration limit, hold setting and enable are kept with the round's bank and used by its growth and load.

Tile units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``crd_tile_ingress``
     - Takes slices into a three-column window, writes the event bank and forms one column of counts a slice.
   * - Window
     - ``crd_tile_window``
     - Keeps each detector's 7-bit window sum, adds the new counts, subtracts the old ones and writes the seed and eligible bits into the bank.
   * - Growth
     - ``crd_tile_growth``
     - The flag array with one iteration a cycle, the edge flags and the iteration count.
   * - Hold and dispatch
     - ``crd_tile_dispatch``
     - Hold counters, the dispatch buffer and the column read-out.

Clock gates (``crd_clock_gate``) enable ingress, each tile column of window sums (enable on the column's add or subtraction), the window's shared read and compare stage, growth, and dispatch, 16 in all at ``COLS`` = 12. The window sums are registers of their own, one per detector, but the adders and comparators are shared per tile row: a column's sums are read through a multiplexer a cycle before its add or subtraction.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``crd_ingress``
     - Input register, header decode, configuration, status snapshots, ``ev_ready``.
   * - Spine station
     - ``crd_spine_station``
     - One per tile column: the event bus register, the two tiles' slices, the zero slice after the last column, and the dispatch answers.
   * - History controller
     - ``crd_history_ctrl``
     - One per tile: writes count words at slot ``r mod 9``, reads round r-7 from slot ``(r+2) mod 9`` in idle cycles, skips subtraction until eight rounds have been written.
   * - Round control
     - ``crd_round_ctrl``
     - ``grow_start``, ``grow_stop``, done combine, ``disp_load``, rounds in flight.
   * - Output
     - ``crd_output``
     - Header, status word and column assembly with a small FIFO for backpressure.
   * - TAP
     - ``crd_tap``
     - IEEE 1149.1 controller and the registers of the interface chapter.
   * - Memory BIST
     - ``crd_mbist``
     - March C- sequencer for all eight SRAMs.
   * - Reset
     - ``crd_reset_sync``
     - Asynchronous assertion, release through two flops, bypass in ``test_mode``.

Pipeline
--------

A round moves through the detector in four steps. The figures are cycles of ``clk`` after the last column word of the round is taken, with no backpressure. They were counted in the RTL, and the bench's workload run measures the total.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register, spine bus to the east tiles, zero column, count, window add and compare, round control to ``grow_start``
     - 9
   * - ``grow_start`` to the end of 16 iterations, through the tile's port flops
     - 18
   * - ``disp_load``, hold update and copy into the dispatch buffer
     - 1
   * - Dispatch requests, the header and ``4*COLS`` column words through the stations and the output FIFO
     - ``4*COLS + 3``
   * - Last output word
     - ``4*COLS + 31``, 79 at ``COLS`` = 12

Latency beyond a round is therefore 30 cycles at every ``COLS``, against the limit of 31.

The round control waits the full-growth time even when growth stops early, so every round leaves at the same offset after its last word. A round with early growth followed by one with full growth would otherwise leave a gap on the output and cost throughput.

A tile holds three rounds: one arriving in an event bank, one growing or waiting in the other bank, and one being sent from the dispatch buffer. When ``out_ready`` falls, dispatch stops, the grown round waits in the flag array, and ``ev_ready`` falls at the next header position once two rounds are in the banks.

History memory
--------------

Slot s, word c of tile t's SRAM holds the counts of tile column c of a round with ``r mod 9 = s``, at address ``s*COLS + c``. Nine slots of at most 20 words use at most 180 of 256 words. Round r writes slot ``r mod 9`` while the tile counts its columns. In the tile's idle cycles after its last count word of round r, the controller reads round r-7 from slot ``(r+2) mod 9`` and sends the words to the tile, which subtracts them before round r+1 adds. Round r+1 writes slot ``(r+1) mod 9``, so one single-port access a cycle serves both. Subtraction starts once eight rounds have been written after a reset of the function.

Between a tile's last column of round r and its first column of round r+1 lie at least ``4*COLS+1-(COLS+2)`` = 35 cycles at ``COLS`` = 12, because every input word takes a cycle. The ``COLS`` reads and the three-cycle SRAM read path fit in that gap with room to spare.

The SRAM's inputs come from registers beside it and its output is registered beside it. Its clock-to-output of 218 ps is taken from a typical-only Liberty view derated by 10%, so figures that rest on it are estimates.

Floorplan
---------

The tiles form a four by two array in lattice order. North tiles are placed R0 and south tiles MX, so every tile's south edge faces the spine between the rows, and both tiles of a column have their clock pins across the spine from each other. The spine holds the top's logic and, under each tile column, that column's two SRAMs, upright, with their pins facing the history logic between them. A west strip carries the event stream and the clock entry at the northwest corner, an east strip the output stream at the spine, and a south strip the TAP and scan pins. Macros and pins are placed by scripts that find them by query (``flow/crd_top/macro_place.tcl``, ``flow/crd_top/pins.tcl``).

The sizes follow from the tile, whose side is set by its synthesized cell area at 58% utilization. The derivation is scripted in ``flow/crd_tile/floorplan.tcl`` and ``flow/crd_top/setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value at ``COLS`` = 12
   * - Tile cell area
     - synthesis, run tile 02
     - 3,672.3 um2
   * - Tile core
     - square root of area / 0.58, to the nearest row pair (0.54 um)
     - 79.38 um
   * - Tile die
     - core plus 1.08 um margin each side
     - 81.54 um
   * - Channel between tiles in a row
     - plan, limit 10 um
     - 8 um
   * - Spine
     - SRAM height 42 um plus the spine registers and clock trunk
     - 60 um
   * - Strips
     - west 20 um, east 20 um, south 12 um, north 4 um (tie cells of the north flags)
     -
   * - Die width
     - 20 + 4 x 81.54 + 3 x 8 + 20, on the site grid
     - 390.20 um
   * - Die height
     - 12 + 2 x 81.54 + 60 + 4, on the row grid
     - 239.22 um
   * - Bumps
     - 50 um checkerboard centred on the die, floor(die / 50) each way
     - 7 x 4, 28 bumps

A tile's south edge carries the history, event and dispatch buses and the cross-spine flags, with its clock pin at the centre. Its east and west edges carry the row flags and its north edge the boundary flags, tied off at the top. Signals route on M2 to M6 in a tile and M2 to M7 at the top, with M1 left to the cells. M8 and M9 carry power only.

Clocking
--------

``clk`` enters at the northwest corner and runs as a buffered trunk down the west strip to the spine and east along the spine to its centre. There it splits to the centre of each half of the spine and again to each tile column, so that every column is reached through the same six buffers and the same wire length. Trunk nets have a routing rule of double spacing, and clock nets route on M4 to M7. Double width as well left 72 router violations at the trunk's vias. No tracks are reserved for the trunk.

Each column has a tile buffer, which drives the clock pins of the column's two tiles, and a register tap beside it, below which the tree builder grows the column's register tree. Every ``clk`` register of the top joins the tap of the nearest column, the strips' stream registers included. After the tree is built, each SRAM clock pin is driven by a buffer of its own beside the macro (``clk_sram_*``), and that buffer's input is hung on the lowest net of the column's register tree that clocks the SRAM at least 40 ps ahead of the earliest register behind any of its inputs, to meet the SRAM's 50 ps hold. The walk starts above the leaf of that earliest register and takes no net whose driver stands more than 60 um from the pin, so each SRAM stays on its own column's tree. The SRAM's clock pin loads 25 fF, and a long wire into it is slow. In release build 6 the pin of tile 7's SRAM hung straight on the next column's tap net, 132 um away, because only its address registers were measured and they had been placed under that column's tap. The lead read 41.6 ps on placement estimates, and the routed SRAM clock came 56 ps after its write-data registers at FF, which took 623 hold buffers. Delay buffers are then put in front of each register tap until the mean arrival at the column's registers is within 10 ps of the tiles' flops, which is the mean arrival at the tile clock pins plus the tile's own insertion from its slow timing view (``max_clock_tree_path``). The SRAMs must hang first, because an SRAM clock pin on an upper net of a column's tree delays every register below it (by 53 ps in column 0 of top run 12, which hung them after the balance and missed the port registers' spread). The scripts are ``flow/crd_top/clock_trunk.tcl`` and ``flow/crd_top/clock.tcl``.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - ps
   * - Pin to tile clock pin
     - 320
   * - Tile clock pin to flops
     - 220
   * - Top registers, pin to flop
     - 540, within 30 of the tiles' mean
   * - Insertion, pin to any flop
     - 540, limit 595
   * - Skew inside a tile
     - 40
   * - Spread of tile clock pin arrivals
     - 30
   * - Die-wide skew
     - 80, limit 100

The growth flag path joins two tiles on different branches of the tree. It has about 600 ps of the 970 ps left after uncertainty. Its risk is hold, so every flag input has a hold budget at the tile level and flat hold is checked with both tiles' parasitics.

The top guarantees a minimum delay at each tile input, counted like the tile's own port budgets from the clock of the tile's reference register (the register nearest its mean arrival). The tile's SDC takes these as its minimum input delays, so that the tile does not repair hold that the top's launch already gives. For a spine input the guarantee is the earliest arrival, flat at FF, of any top flop's data at the tile's first cell, after that register's early clock. It was first measured on release 1.0 (``make tile-budgets``, release build 5) and taken less 5 ps for another build's tree and the 3 ps of the driving cell that the tile's own timing adds. That was too little. With fewer hold buffers at the top and the SRAM clocks moved, release build 6 and top run 22 measured up to 15.1 ps less than release 1.0, and top run 22 gave five groups 1.0 to 5.1 ps less than the SDC assumed. A group's minimum input delay is now the least guarantee of those two builds less 15 ps, rounded down to 5 ps, where that is under its first value. The other groups keep their first value. A flag changes no earlier than the sending tile's reference register's clock, because the sending tile holds its flag outputs to a minimum output delay of 0 ps. The tiles' mean arrivals at FF lay within 4.1 ps of each other, so a flag input's minimum delay is -10 ps. The tile's scan inputs come straight from the chip's ports and keep their 0 ps budget.

.. list-table::
   :header-rows: 1

   * - Tile inputs
     - Launched by
     - Least guarantee, release build 6 and top run 22 (ps)
     - Minimum input delay (ps)
   * - ``rst``, ``evb_valid``, ``grow_start``, ``disp_load``
     - reset, station and round-control flops
     - 63.7 (``evb_valid``)
     - 45
   * - ``evb_first``, ``cfg_enable``, ``cfg_seed``, ``cfg_grow``, ``cfg_limit``
     - station flops
     - 49.9 (``cfg_grow``)
     - 30
   * - ``evb_data``, ``cfg_hold``
     - station flops
     - 36.5 (``evb_data``)
     - 20
   * - ``hist_old_valid``, ``grow_stop``, ``disp_req``
     - history, round-control and output flops
     - 50.5 (``grow_stop``)
     - 25
   * - ``hist_old_data``
     - history read registers, on the SRAMs' early clock
     - 36.7
     - 15
   * - ``flag_e_in``, ``flag_w_in``, ``flag_s_in``
     - the neighbouring tile's flag flops
     - 44.4 (``flag_w_in``)
     - -10
   * - ``scan_in``, ``scan_en``
     - chip ports
     - 42.1 (``scan_in``)
     - 0

``make tile-budgets`` measures the guarantee on every build and fails where any input group gets less than the tile's SDC assumes. In release build 10 (release 1.2) every group got at least 16.9 ps more than its minimum input delay, the least being ``evb_valid`` (61.9 ps against 45 ps); in release build 8 (release 1.1) the least was 12.4 ps, at ``cfg_grow``. ``make flat-timing`` holds every path between the levels, flags included, to the 10 ps hold margin at FF. The column balance keeps its aim at the tiles' slowest flop. Aiming the top's registers earlier would take the hold buffers off the buses from the tiles at the top (166 in release 1.0) but shorten every guarantee above, whose buffers would then go into all eight tile copies.

``tck`` is a separate tree from the south edge to the TAP. The memory BIST start crosses from ``tck`` to ``clk`` through a two-flop synchronizer, and done and the fail bits cross back qualified by synchronized done.

Timing closure
--------------

Sign-off times two modes from one SDC a level. In ``func`` ``scan_en`` is held at 0 by case analysis. In ``shift`` ``clk`` runs at 100 MHz and ``scan_en`` is free, so that its paths to the SE pin of every scan flop and the test enable of every clock gate are held to the scan ports' 5 ns at the top and 6 ns at the tile's pin. The flow's own mode also leaves ``scan_en`` free, at 1 GHz, so that the shift paths get hold repair.

Both levels are repaired at the slow and fast corners in one session, with the macros' views at each corner. Until routing, repair works on estimated parasitics. The ECO stage (``flow/lib/eco.tcl``, run by each level's ``eco.tcl`` before the filler cells) then extracts a copy of the routed block, in a session of its own because extraction rewrites the wires it reads, on the same basis as sign-off: the kit's extraction rules with the cut resistances of the platform's RC settings, and the one SPEF read for each corner. Port budgets are taken again from the routed tree.

Hold is repaired to 12 ps on estimates. Where extraction then reads hold under 10.5 ps, the ECO puts delay buffers in front of every endpoint under 12 ps, as many as its extracted slack asks for at 10 ps a buffer (a BUFx2 adds at least 12.2 ps at FF), with every placed cell locked. It then routes the block again in detail from its guides and extracts it again, and it runs a second round if routing again leaves hold under 10.5 ps. An endpoint whose setup slack cannot take its buffers at 30 ps each first has the cells of its worst setup path moved to SLVT, and it is left and named in the log only when that does not make the room. In release build 6 such an endpoint (``evb_north[4]`` of station 0, 35.6 ps of setup for one buffer) was left at 9.8 ps of hold, because the swaps came only after the hold rounds. After each routing pass and at the end of the stage, the driver of any pin over the slew limit also takes its SLVT flavour, which drives the same wire harder. Routing again from the guides had taken one 76 um net of the top to 0.3375 ns against 0.32 ns in build 6. ``repair_timing`` is not used there, because a net that it changes loses its extracted parasitics to a placement estimate: in a trial of the top, the estimate read a station-to-station path 10 ps slower than it routes, so the resizer took the path as repaired and two rounds left it at +3.9 ps. The resizer cannot repair setup on the routed block, because it stops in the global router there, so the stage ends by moving the cells of every path under 10 ps of setup in the ``func`` mode to the SLVT flavour of their own footprint (``flow/lib/vt_swap.tcl``). The flavours differ only in their implant layers, so no wire changes and the extracted parasitics stay valid. A pass of swaps that would take hold under 10.5 ps is taken back. The swaps are timed in ``func``, as sign-off times it, because the flow's own mode times ``scan_en`` at 1 GHz, and the tile's worst path there, ``scan_en`` to an SE pin, has the 10 ns period in sign-off's ``shift`` mode.

.. list-table::
   :header-rows: 1

   * - Stage, both levels
     - Setup margin (ps)
     - Hold margin (ps)
   * - Placement to global route, estimated
     - 10
     - 12
   * - ECO, extracted
     - 10, by SLVT swaps in ``func``
     - 12 by buffers at the endpoints, where under 10.5, in up to two rounds

The margins come from the class counts of release 1.0 (run record hold-01), in which a hold margin of 20 ps on estimates put a buffer on most scan links. Routing took about 0 ps from scan links and 2 to 8 ps at the median from the tile's input ports, up to 10 ps at a single endpoint (estimated slack less extracted slack), while at the top the estimates read many paths worse than extraction. An ordinary scan link without a buffer has at least 19.4 ps of hold of its own in a tile and 15.2 ps at the top, extracted at FF. A margin of 12 ps on estimates therefore leaves those links alone, and the few endpoints that routing takes under 10.5 ps are repaired on extracted parasitics, which needs fewer buffers than a margin on estimates large enough for the worst loss. The ECO's target of 12 ps stays under an ordinary link's own slack, because every endpoint under the target gets a buffer. Its trigger sits 0.5 ps above sign-off's 10 ps, since sign-off's extraction read 0.1 ps less hold than the ECO's in release build 5. Flat timing reads a tile's paths on the real clock tree of each copy, so its hold limit is held by ``make flat-timing`` (Clocking).

At the top each port's buffer is moved to its pin before repair, so that the port never drives the long wire to its loads.

Power
-----

Supply enters only through a checkerboard of VDD and VSS bumps, which the package fixed with the RTL. The map is the committed file ``flow/bumps/crd_top.bumps``, written by ``flow/bumps/make_bumps.tcl`` from the die size.

.. list-table::
   :header-rows: 1

   * - Bump array
     - Value
   * - Pitch
     - 50 um both ways, centred on the die
   * - Pad
     - 16 x 16 um
   * - Count
     - 7 columns by 4 rows, 28 bumps, 14 VDD and 14 VSS
   * - First bump (A1)
     - VDD at (45.102, 44.610) um, VDD where column plus row is even
   * - Supplies
     - VDD 0.7 V nominal, 0.63 V at SS; VSS 0 V

Each bump lands on the M9 straps of its own net under its pad, which are the top's supply pins there (``flow/crd_top/bump_pins.tcl``). The grids are built by ``flow/crd_top/pdn.tcl`` and ``flow/crd_tile/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Level and layer
     - Direction
     - Width and spacing
     - Pitch and place
   * - Top M9
     - vertical
     - four straps of 2.0 um, 1.0 um apart (VDD, VDD, VSS, VSS)
     - one group under each bump column, 50 um
   * - Top M8
     - horizontal
     - VDD and VSS pairs of 2.0 um, 1.0 um apart
     - 12.5 um, a pair centred on each bump row
   * - Top M7
     - vertical
     - VDD and VSS pairs of 0.544 um, 0.096 um apart
     - 5.4 um over the tiles, 10.8 um elsewhere
   * - Top M6 and M5
     - horizontal and vertical
     - pairs of 0.288 um (M6) and 0.12 um (M5)
     - 5.4 um, in the spine, strips and channels and over the SRAMs
   * - Top and tile M1 and M2
     - horizontal
     - 0.018 um rails
     - every row
   * - Tile M6
     - horizontal
     - pairs of 0.288 um, the tile's supply pins
     - 10.8 um, the first 5.4 um above the south edge
   * - Tile M5
     - vertical
     - pairs of 0.12 um
     - 5.4 um

M9 and M8 carry power only. Their strap width is the kit's limit of 2 um, so M9 takes two straps of each net under every bump column, as much metal as a pad covers. Vias join every crossing of straps of one net: M9 to M8 with cut pitch 0.114 um, M8 to M7, M7 to M6 with cut pitch 0.078 um (pdngen's default arrays break the V6 and V8 spacing rules), M6 to M5 and M5 to M2. Over a tile the top's M7 straps cross the tile's M6 pins and join them by V6 arrays, which is the only path into a tile. The SRAMs' M4 supply pins are crossed by the spine's M5 straps and joined by V4.

Static drop is limited to 3% per rail at 1.25 times the power of the sustained workload. The drops of the two levels add, so the limit is shared as 0.5% in a tile and 2.5% in the top at that load, as the top's grid carries all current from the bumps while a tile's current spreads over its M6 pins. Drop scales with current, so at the workload's own power the limits are 0.4% in a tile and 2.0% in the top, which are the figures held in the sign-off limits. Each SRAM counts as 2 mW.

The drop figure of ``make ir-drop`` has one basis. Power is the typical corner's, from the workload's activity, and the current is that power at the typical corner's own 0.7 V supply. The drop is then taken as a share of the slow corner's 0.63 V, the lowest supply in the targets. This overstates the drop at SS by about a tenth, because dynamic current falls with the supply, and leaves the SS corner's higher leakage to that margin. Sign-off's own ``ir`` check takes the typical corner's power at its supply too, but judges the drop as a share of 0.7 V, so its percentages read a tenth lower than these.

Each tile copy takes the activity of its own instance in the workload (``g_tile[t].u_tile``). The tile is analysed once for each of the eight copies, and its figure on each rail is the drop of the worst copy. The top counts every copy at that copy's own power. The check stops when the workload holds no activity for a copy, when a copy has activity on fewer inputs or flops than the others, or when the copies differ from the tiles that the top places.

On release 1.2's databases (release build 10, commit e2007b6, top run 33 on tile run 19) the copies' power at the workload, typical corner, was:

.. list-table::
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Power (mW)
     - 3.487
     - 3.489
     - 3.494
     - 3.483
     - 3.485
     - 3.486
     - 3.490
     - 3.482

Tile 2 draws most, and the copies lie within 0.4% of each other. Their sum is 27.896 mW, and the top's power at the workload on this basis is 51.446 mW with each SRAM at 2 mW (26.577 and 49.235 mW in release 1.1, before the spare cells). ``make ir-drop`` measured:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile at 1.25x (limit 0.5%)
     - Top at 1.25x (limit 2.5%)
     - Both, worst of each added (limit 3%)
   * - VDD
     - 0.339% (tile 2)
     - 1.726%
     - 2.065%
   * - VSS
     - 0.314% (tile 2)
     - 1.761%
     - 2.075%

Release 1.1 (release build 8) read 0.324%, 1.695% and 2.019% on VDD and 0.312%, 1.736% and 2.048% on VSS. Release 1.0 (release build 5) read 0.326%, 1.695% and 2.021% on VDD and 0.317%, 1.738% and 2.055% on VSS, with tile 2 drawing most there too. Sign-off's ``ir`` check on release build 10 read 0.240% for the tile and 1.346% for the top at the workload, of 0.7 V (0.228% and 1.328% in release build 8, 0.229% and 1.329% in release build 5). ``make ir-maps`` draws each rail of each level from ``make ir-drop``'s node voltages (``scripts/ir_maps.py``). The map of both levels adds each copy's own drop to the drop that the top's analysis gives at that copy, and the tile's map is that of the worst copy. The maps in ``runs/ir_{tile,top,both}_{VDD,VSS}.png`` are the latest release build's. The top's worst drop lies in the spine between the bump rows, away from the tiles (VDD at x = 360 um, VSS at x = 30 um, both at y = 125 um), so the worst of the map of both levels equals the top's, below the sum of the two worsts that ``make ir-drop`` holds to its limit.

Sign-off's power run at the workload, split by group of cells (``make power-groups``, release build 10 at commit e2007b6, TT), gives in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Tile
     - Top
   * - Clock network (tree, trunk, taps, delay and SRAM clock buffers, the spare flops' clock buffers, clock gates)
     - 1.280
     - 3.840
   * - Registers
     - 1.168
     - 2.942
   * - Combinational logic
     - 0.409
     - 0.337
   * - Spare cells
     - 0.063
     - 0.179
   * - Macros (eight tiles at their own run, eight SRAMs at their typical Liberty power plus the 2 mW each that the configuration adds, an estimate)
     -
     - 61.946
   * - Total
     - 2.921
     - 69.243

The clock network and the registers draw nearly all of a tile's power, because the window and growth registers are clocked every cycle of a burst. The spare cells draw only their flops' clock-pin power and leakage (0.2 uW of the tile's 63.3 uW and 0.4 uW of the top's 179 uW are leakage). The top's clock network draws 0.61 mW more than in release 1.1, in the 105 clock buffers and the wires that reach its far spare flops. Fill, decap and tap cells draw none in the Liberty views.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a change of function found after the masks are made can be done in metal alone. The spares are added by the flow, not by the RTL, in groups that are fixed after the first global placement and before the chains are stitched (``flow/lib/spares.tcl``, called from each level's ``scan_stitch.tcl``). Every spare is named ``spare_<group>_<cell>``.

Each group holds what a small change needs: any two-input function, a 2:1 mux, an enable or a synchronous reset in front of a register, a register, and a hold fix.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Reason
   * - ``NAND2x1``
     - 2
     - any two-input function with the inverters, and a 2:1 mux as NAND-NAND
   * - ``NOR2x1``
     - 2
     - a synchronous reset or clear in front of a register, and OR functions
   * - ``INVx1``
     - 3
     - select and output inversion of a mux, and the ``QN`` of a spare flop turned to ``Q``
   * - ``AOI22x1``
     - 1
     - a 2:1 mux or an enable (hold or load) in one cell, with an inverter
   * - ``OAI22x1``
     - 1
     - the same in the other polarity
   * - ``XNOR2x2``
     - 1
     - comparison and parity, the XNOR size that synthesis uses in both levels
   * - ``BUFx2``
     - 2
     - hold fixes, the ECO stage's own hold buffer
   * - ``SDFHx1``
     - 2
     - registers, the chains' own scan flop in the flavour of every flop (LVT)
   * - ``TIELOx1``
     - 1
     - the group's tie, which drives every spare gate input and both flops' ``D``

A group is 15 cells and 1.852 um2 in two rows, 3.996 um wide: the gates below, the tie and the two flops above. The gates and the tie take the flavour of most of the level's combinational cells, which is RVT at both levels, because a metal-only change cannot move a cell to another implant later. No gate matches the platform's don't-use patterns (``*xp*``, ``*x1p*``). ``SDF*`` is on that list only to keep synthesis from mapping to scan flops, which the flow swaps in itself.

Gate outputs are left open, so no spare input floats and none toggles. The gates, the tie and its net are ``dont_touch``, which keeps timing repair, hold repair and ``remove_buffers`` away. Spare flops are not, since the tree builder and the chain stitch cannot work on a ``dont_touch`` flop. The SLVT swaps of the ECO stage skip every ``spare_`` cell. A hold buffer may still go in front of a spare flop's ``SI`` like on any chain link. ``global_connect`` skips ``dont_touch`` cells, so each spare's supplies are joined when it is created. Every spare is placed FIXED, and its place is recorded in the database with it.

Spare flops are taken off the clock while the tree is built and are then hung on the leaf net of the ungated tree whose nearest register lies nearest to them (``release_spare_clocks`` and ``hang_spare_clocks``), so no clock gate stands between them and ``clk``. Left on ``clk`` through the tree step, the spare flops spread over the whole core had pulled both levels' ungated trees out to every group: the top then took 1,750 hold buffers after the tree against 384, because five SRAM clocks fell behind their input registers (top runs 26 and 27), and the tile 738 against 626 (tile runs 15 and 16). At the top, 29 groups stand more than 25 um from any register: those of the south strip, most of the west and east strips' columns and three at the spine's ends. Their flops are reached from the register nearest to where the nearest corridor (the west or east strip, or a channel between tile columns) meets the spine, along that corridor, through clock buffers (``BUFx4``, LVT) at most 25 um apart (``SPARE_CLOCK_REPEAT``). The top's spares hang after the SRAM clocks and the column balance, and each such chain's first buffer is then moved up the tree a level at a time, to beside the driver of the net it takes, while its flops arrive more than 15 ps after the registers of the leaf it started from (``lift_spare_clocks``). A chain of a single buffer keeps that buffer beside its flops, and a new first buffer (``clk_spare_<group>_0``) is the one moved. Left unbuffered in release build 9, those leaf wires of up to 118 um gave a clock slew of 275 ps at the spare flops and a flat skew of 134.1 ps. With the single buffer itself moved (top run 31), group ``e3``'s flops hung on a 70 um wire and saw 71.6 ps. In release build 10 the top has 105 such clock buffers (three of them new first buffers), its latest spare flop arrives 22.3 ps after the registers of its leaf at the tree step, and sign-off's worst clock slew is 32.2 ps, at ``spare_s1_flop_0``.

The top's spare flops are stitched with the chains after the first global placement, in the lanes of the ungated branch, where nearly every top register lies. In the tile, most registers are behind clock gates and the ungated branch holds about 250, mostly near the south edge. Spare flops stitched in its lanes pulled those registers across the core in the timing-driven placement (626 hold buffers after the tree in tile run 16, against 548 without that pull in tile run 17), so the tile's spare flops join the chains after that placement (``SPARE_SPLICE``). Each group's pair goes in after the nearest ungated chain flop, between it and its successor (``splice_spare_flops``). Spliced so at the top, the far groups' flops followed spine registers 118 um away, and 57 of their links took hold buffers after the tree against 19 (top runs 28 and 27).

Groups stand on a regular grid and are moved to the nearest free place for two rows, clear of tap cells, macros, halos and keep-outs.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Keep-outs
     - Every cell within
   * - ``crd_tile``
     - 5 by 5 at the centres of a square grid over the 79.38 um core (15.88 um pitch), each within 3 um of its point
     - tap cells
     - 12 um
   * - ``crd_top``
     - two rows along the spine 14.5 um either side of the trunk, 20 um apart from the centre of the west strip to that of the east strip; one group 6 um above the trunk in each spine gap between tile columns; a row along the south strip and columns down the west and east strips, about 30 um apart; each within 10 um of its point
     - the trunk's band along the spine's centre (8 um), the trunk's turn at the northwest corner, 3 um beside each SRAM for its clock buffer, and 2 um along the core's edge for the port buffers
     - 20 um, for the cells of the spine and of the west, east and south strips

The top's north strip holds only the tie cells of the north tiles' boundary flags, and the channels between tile columns only a few repeaters. Neither is held to the reach.

The floorplan and scan check (``scripts/check_floorplan.py``) reads the placed database in CI and both final databases in ``make signoff`` (``make floorplan-final``). It fails when a group is missing or incomplete, when a spare has the wrong cell type or has moved from its recorded place, when a spare gate or tie is not ``dont_touch``, when a spare connects to anything but its group's tie, the ungated ``clk``, its chain and its supplies, when a cell lies farther than the reach from a complete group, or when the spares are under 1% of the level's standard-cell area. ``make tile-floorplan-check-fails`` shows it failing on five kinds of damage to one group of the placed tile: a gate moved, a gate swapped to SLVT, a gate output connected to logic, a gate removed, and a flop's clock disconnected.

On release build 10's final databases (commit e2007b6) the check passed at both levels: in the tile 25 of 25 groups complete, in place and connected, every cell within 10.0 um of a group, and 375 spare cells of 46.29 um2, 1.10% of the standard-cell area; at the top 71 of 71 groups, every held cell within 18.0 um, and 1,065 spare cells of 131.47 um2, 6.12%. The top's cells outside the reach rule, in the north strip and the channels, lie at most 98.3 um from a group.

Sign-off's function checks ran with the spares in place at both levels, in release build 10 (commit e2007b6, tile run 19 and top run 33), and saw the spare flops so:

.. list-table::
   :header-rows: 1

   * - Check
     - ``crd_tile`` (50 spare flops)
     - ``crd_top`` (142 spare flops)
   * - ``structure``
     - 6 of 6 items passed: no latch, loop, constant output, unread input, undriven pin or fighting driver outside the lists, so no spare needed an ``[[allow]]`` entry
     - the same
   * - ``equiv`` (final netlist against the synthesized one)
     - 157 of 157 outputs; next states of 5,012 of 5,012 registers; clocks and resets of 4,987 of 4,987
     - 67 of 67 outputs; next states of 2,912 of 2,912 registers; clocks and resets of 2,869 of 2,869; 2,032 of 2,032 macro inputs
   * - ``rtl`` (final netlist against the RTL)
     - the same counts as ``equiv``
     - next states of 2,913 of 2,913 registers; clocks and resets of 2,862 of 2,862; 2,032 of 2,032 macro inputs
   * - ``gatesim``
     - 22 of 22: the 11 bench tests on the synthesized netlist, which has no spares, and on the final netlist, which has them, each from four starting states
     - 22 of 22, the same

Both equivalence checks compare only with ``scan_en`` = 0, where a spare flop's next state is its tied ``D``. For next states they count 25 more registers in the tile and 43 more at the top than release 1.1 did, and for clocks and resets the same number as release 1.1; their reports do not say how the spare flops were paired, so which spare flops make up those counts is not known. The spare flops' scan shift is checked by ``make netlist-sim``, which shifts every chain of the chip's final netlist, spare flops included.

Seed mask
---------

Release 1.3 adds the seed mask of the interface chapter to the top as a change in metal alone on release 1.2's spare cells. The tiles and the top's base layers, placement, clock tree, ports and pins are release 1.2's. The frozen RTL and flow stay as they are, so that ``make`` still builds release 1.2. The change is kept in ``eco/mask``: patches to the top's RTL (``crd_ingress.sv`` and ``crd_top.sv``), to the model, to the case generator, to a copy of the bench and to the four-state list, which ``make eco-mask-sources`` applies to a copy under ``build/eco_mask/src``, and the ECO stage (``flow/crd_top/eco_mask.tcl``), which ``make eco-mask`` runs on release 1.2's routed top.

Logic
~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``in_mask``
     - Register of ``ev_data[25]``, loaded every cycle and read only with ``in_config``, so the header's bit 25 is the only new endpoint on the ``ev_data`` cone
   * - ``config_load``
     - ``in_config & ~in_mask``: loads the configuration word and selects the ``round_config`` bypass of a round header taken right after the packet
   * - ``mask_load``
     - ``in_config & in_mask``: loads ``seed_mask`` from ``in_payload[7:0]``
   * - ``seed_mask[7:0]``
     - The live mask, all ones at the function's reset (``rst_n`` or memory BIST), as the configuration word
   * - ``cfg_enable`` of tile t
     - ``evb_config.enable`` of station ``t mod 4`` and ``seed_mask[t]``, one net a tile

The mask needs no copy per round. A tile registers its ``cfg_*`` inputs every cycle and uses them only at its round's first slice. A mask packet taken in cycle m and a round header in cycle m+1 change the register at the end of m+1, one cycle before tile column 0 samples, and the round ahead of the packet was sampled by tile column 3 at least ten cycles earlier. The eight paths from ``seed_mask`` to the tiles' ``cfg_enable`` pins are therefore single-cycle paths, held to the tile's ``cfg_*`` input budget of 550 ps, and ``make flat-timing`` lists each of them (``mask_to_tile_0`` to ``mask_to_tile_7``).

Gates from spare cells
~~~~~~~~~~~~~~~~~~~~~~

``make eco-mask-synth`` synthesizes the patched RTL as the flow synthesized release 1.2 (``files.synth`` of the ECO's sign-off). It gives the nine new registers and, for each mask bit, a 2:1 mux with a synchronous set in front of the register (an AO21, an OA21 and a NAND2 a bit, beside a shared NOR2 for the load and an AND2 for the reset). The ECO builds the same next-state functions from spare cells, and sign-off's ``equiv`` proves them equal. The flops of release 1.2 store their register's value and drive ``QN``, so the configuration flops' and the payload flops' ``QN`` nets carry the inverted values, and the mask bits are built to use that polarity.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
   * - ``in_mask``
     - one ``SDFHx1``, its ``D`` on the buffered ``ev_data[25]`` net nearest the ingress
   * - ``config_load``
     - ``NAND2`` of ``in_config`` (the output of the inverter that drove the select) and ``in_mask``'s ``QN``, and an ``INVx1`` that drives the select net of the 25 configuration muxes again; the buffer that drove the muxes' other select term takes the ``NAND2`` output, and the two loads of that buffer that are not muxes (the ingress's stop term and a scan link) move to ``in_config``'s ``QN``
   * - ``mask_load`` and its inverse
     - ``NOR2`` of ``in_config``'s and ``in_mask``'s ``QN``, and an ``INVx1``
   * - take (load and not reset), keep (neither load nor reset)
     - a ``NOR2`` each with the function reset, each followed by a ``BUFx2``, and a ``BUFx2`` beside each far group of mask bits
   * - ``seed_mask[t]``
     - one ``SDFHx1`` and one ``AOI22``: D = AOI22(take, ``in_payload[t]`` inverted, keep, ``QN``), which loads the payload bit, holds the bit, or sets it in reset; a ``BUFx2`` beside a bit far from its payload register
   * - ``cfg_enable`` of tile t
     - ``NOR2`` of the station's enable register ``QN`` and ``seed_mask[t]``'s ``QN``, in a group within reach of the station; ``BUFx2`` every 60 um on the way from the mask bit and, where the tile pin lies 60 um or more away, on the way to it

The spare flops keep their clocks on the ungated tree and their chain links, so the chains keep their order and length, and the used gates keep ``dont_touch``. No cell is added, removed, moved or resized.

The change needs, at the ingress, 9 flops, 8 ``AOI22``, 1 ``NAND2``, 3 ``NOR2``, 2 inverters and 2 buffers, and beside each station 2 ``NOR2``, with buffers on the long nets. The groups within the 20 um reach of each unit's cells hold far more (``make eco-mask`` prints the count):

.. list-table::
   :header-rows: 1

   * - Unit (cells' extent, um)
     - Groups within 20 um
     - Spares in them
   * - ingress (102.1 to 199.9 by 122.6 to 150.7)
     - c1, c2, n4 to n10, s5 to s8 (13)
     - 26 flops, 13 ``AOI22``, 13 ``OAI22``, 26 ``NAND2``, 26 ``NOR2``, 39 inverters, 26 buffers
   * - station 0 (26.8 to 125.9 by 143.1 to 152.3)
     - c1, n0 to n7, w3 (10)
     - 16 ``NOR2``
   * - station 1 (107.9 to 200.7 by 134.7 to 152.3)
     - c1, c2, n4 to n10 (9)
     - 16 ``NOR2``
   * - station 2 (196.7 to 284.4 by 92.6 to 152.0)
     - c2, c3, n9 to n15, s9 to s15 (16)
     - 32 ``NOR2``
   * - station 3 (218.5 to 361.7 by 92.3 to 152.0)
     - c3, e2, e3, n10 to n19, s10 to s19 (23)
     - 45 ``NOR2``

The ingress's cells are taken nearest the ``in_config`` register from its own groups, and each tile's gate nearest its station's enable register from the station's groups. In mask runs 5 to 8 (``runs/mask-01-eco.rst``; mask runs 7 and 8 are release builds 11 and 12, ``runs/release-05.rst``) the change used the same 55 spare cells: 9 flops, 8 ``AOI22``, 1 ``NAND2``, 11 ``NOR2``, 2 inverters and 24 buffers, in groups c1, c2, n3 to n9, n11, n14, s3, s5 to s7 and s14. ``build/eco_mask/used_spares.txt`` names each cell and what it becomes, and the floorplan and scan check reads that list.

Routing the change
~~~~~~~~~~~~~~~~~~

Every net whose pins change loses its wire: the new nets, the tie nets of the groups used, and the existing nets that gain or lose a pin (in mask run 5, 92 nets, 46 of them with wires). They are routed on M2 to M5 in a session of the router of their own, read from the edited design's DEF, in which every other routed net is held as special wiring, which the router takes as fixed metal and never moves (``flow/crd_top/eco_mask_route.py``). The new wires are then copied into the edited database, whose other wires never left it. A held net whose wire leaves a new pin no legal access (one in each of mask runs 2 to 6) is routed again with the changed nets in a second pass.

The router keeps its spacing rules against fixed metal but not the convex-corner rule of M2 to M4 (20 nm corner to corner). After each pass the router's own check runs over the new wires with every wire regular again (``flow/crd_top/eco_mask_check.tcl``), and lists each spot where a new wire breaks a rule against another net. The next pass repairs those spots. It reads the checked design's DEF and takes every new net and each held net at fault as an ordinary routed net with its wire, with guides one gcell around that wire, on M2 to M6, so that the router keeps every rule between them and moves only what a violation needs. Every other net stays special wiring. A clock net at fault stays special too, since the tree is frozen, and so does a net with metal above M6; its spot gets a blockage, which keeps the new wire's corner clear. At a spot between two new wires, where the router found no fault, one of them stays special with a blockage over the spot and the other is routed around it. The repair copies back every net whose wire it changed, and the held nets among them are listed in ``repaired_nets.txt``. The passes go on until the check finds nothing, eight passes at most.

The change leaves the base layers and the layers above V5 as they were. ``make eco-mask-layers`` compares the ECO's GDS with release 1.2's layer by layer and names every layer that differs; on mask run 1 and on release 1.3's mask runs 7 and 8 that was M1 to M6 and V1 to V5, eleven masks that the change costs, and no base layer. Sign-off's ``[frozen]`` table of ``crd_top_mask`` holds the base layers, placement, clock tree, ports, pins, pin order and outline to release 1.2's routed top, and V6 to M9 as layers.


Test
----

Every ``clk`` flop is on a scan chain except the reset synchronizer and the ``ev_ready`` flop, which need an asynchronous clear that no ASAP7 scan flop has, and the TAP, which must keep its state while the chains shift. A tile has four chains and the top two, each of at most 2,000 flops. Chains never cross a level, so no lockup latch is needed. Scan flops are swapped in after the floorplan and stitched by location after global placement. ASAP7 scan flops have only an inverted output, so the chains invert at each flop.

``scan_en`` acts only while the SCAN_MODE instruction is loaded, which also makes ``rst_n`` reach the ``clk`` registers without the synchronizer. The same internal scan enable drives the test enable of every clock gate.

Mutant survivors
~~~~~~~~~~~~~~~~

Sign-off's mutant check leaves mutants that no input of the chip can reach. Each is argued equivalent here, and the logic behind it is a finding for the next RTL change. It is not removed under the freeze.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``crd_tile_window``: an add-read bit of ``added_and_removed`` inverted, and the ``take_both`` term stuck at 0
     - Both act only when a count word is added and an old word subtracted on the same column in one cycle. Old words are read only in the idle cycles after a tile's last count word of a round and reach the window within about 16 cycles, while the tile's next count word is at least about 36 cycles away. Input gaps only widen that distance, and no reads happen for eight rounds after reset. The same-column path (``same_column``, ``take_both``, ``added_and_removed`` and the ``same_column`` arm of ``compare_sum``) is unreachable.
   * - ``crd_history_ctrl``: bit 1 of the ``reads_left`` decrement inverted
     - From its load of 12 the counter then steps 12, 13, 14, 11, 8, 9, 10, 7, 4, 5, 6, 3, 0, which is still 12 non-zero cycles. It is read only as not zero, so the reads are the same.
   * - ``crd_tile_window``: ``compare_valid`` stuck at 1
     - It drives only the pipe clock gate's enable. Every register on that clock is loaded under the original enable before it is used, so the extra clock edges change nothing that is read. It costs power only.
   * - ``crd_tile_window``: ``count_select`` bit 8 inverted in ``same_column``
     - It changes ``compare_sum`` only in subtraction cycles, where ``count_select`` is 0, and ``compare_sum`` is loaded again before any bank write.
   * - ``crd_tile_growth``: reset value of the growth start flop
     - The tile then runs one growth of at most 17 cycles right after its reset. Its flags, remaining count and stop are loaded again at the next real ``grow_start``, at least a round later, and the round control ignores ``grow_changed`` and ``grow_stop`` outside growth.
   * - ``crd_tile_window``: bit 87 (row 12, sum bit 3) of the subtraction read's running value stuck at 0 where column 10 is ORed in
     - The read ORs the window sums of the columns whose ``subtract_select`` bit is set. That select is ``old_column`` or its rotation, and ``old_column`` is a ring that holds a single 1 from reset on, so at most one column is selected. While column 10 is selected, the running value from columns 0 to 9 is 0 in every bit, and when it is not, that stage's result is not used. The read, the window sums and the banks are the same for every input, and the same holds for any bit and any column.

The bench checks that every round leaves exactly ``4*COLS + 31`` cycles after its last word while ``out_ready`` is held high (79 at ``COLS`` = 12), which catches ``grow_done`` raised outside growth.

Freeze
------

The RTL is frozen from the commit that adds this section. Later changes to ``rtl/`` are ECOs: the frozen RTL and scripts stay as they are, and a change is a patch in ``eco/`` with a script on the routed database and a sign-off configuration of its own. The bump map ``flow/bumps/crd_top.bumps`` is fixed by the package with the RTL, and ``make top-bumps`` refuses to write a new one unless ``BUMP_MAP_REOPEN=1`` is given.

The outlines that 58% starting utilization gives are the goals for both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Derivation
     - Outline
     - die_area_um2
   * - ``crd_tile``
     - 3,672.3 um2 of synthesized cells / 0.58 = 6,331.6 um2, a square core of 79.57 um taken to the nearest row pair (79.38 um, 58.3%), plus 1.08 um each side
     - 81.54 x 81.54 um
     - 6,648.8
   * - ``crd_top``
     - 20 + 4 x 81.54 + 3 x 8 + 20 = 390.16 um on the 0.108 um site pair grid, by 12 + 2 x 81.54 + 60 + 4 = 239.08 um on the 0.54 um row pair grid
     - 390.204 x 239.220 um
     - 93,344.6
