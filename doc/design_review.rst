Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked concrete cases through it. Each fault below was shown with a failing case, and the plan was changed. The last column names the test or run that covers the fix. Bench runs are named by their ``+test`` argument, and a named check prints ``CHECK`` and its row when it passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full rate the first columns of round r+1 reach the west tiles while round r is still growing and before it is copied to dispatch. With a single event map and a single set of seed and eligible bits, round r would be sent with the events of round r+1 and grow on its eligibility.
     - Serious
     - Two banks of events and seed and eligible bits, chosen by round parity. Growth reads the bank of its own round. A tile holds three rounds (two banks and the dispatch buffer), and ``ev_ready`` falls in a header position while two rounds are still in the banks.
     - Bench ``CHECK R1``: back-to-back rounds with bursts in lattice columns 0 to 31 grown to the limit, against the model. Bench backpressure run filling all three stages.
   * - R2
     - ``rst_n`` in mid-round while the readout PHY keeps sending: without framing, a column word is taken as a header after release and every later header falls in a column slot.
     - Serious
     - ``rst_n`` is the link reset shared with both PHYs, which restart at a packet boundary. Headers carry a kind code and a round number. A header of unknown kind is counted and dropped, and ingress looks for a header again.
     - Bench ``CHECK R2``: ``rst_n`` alone in mid-traffic with a header in the first cycle after release, and the bad-header run with the error count read back from a status word.
   * - R3
     - Memory BIST between rounds leaves every SRAM word at 0, so the next subtractions remove nothing and window sums overflow. A start bit still high on the ``tck`` side restarts the test after an ``rst_n`` pulse while traffic writes the SRAMs.
     - Serious
     - The function is held in reset while the test runs and leaves it from reset, so subtraction restarts after eight rounds. Start acts on a rising edge whose history flop resets to 1. A run cut short by ``rst_n`` reads as not done.
     - Bench ``CHECK R3``: BIST through the TAP between rounds, then traffic against the model from the reset state; ``rst_n`` in mid-test, then MBIST_STATUS through the TAP.
   * - R4
     - A configuration word between rounds r and r+1: the east tile still compares round r, growth of round r uses the iteration limit later and the hold setting later still, while the west tile already compares round r+1. No single switching cycle suits all of them.
     - Serious
     - A configuration packet applies to the first round whose header follows it. The whole configuration travels with that round's slice 0, thresholds are taken there, and the iteration limit, hold setting and enable are kept with the round's bank.
     - Bench ``CHECK R4``: configuration packets back to back with rounds, applied per round by the model.
   * - R5
     - ``rst_n`` falls late in a cycle, ``ev_ready`` is still 1 at the next edge, a word is taken and lost as the input register resets.
     - Minor
     - ``ev_ready`` is a flop cleared asynchronously by ``rst_n`` and held at 0 until the tiles' reset has ended.
     - Bench reset run: reset asserted with ``ev_valid`` high at every phase of a cycle, and an assertion that no handshake completes in reset.
   * - R6
     - The first latency budget left out the east tile's last count, which waits for the zero column after the lattice, and the port flop of ``grow_start``.
     - Minor
     - The east spine station makes the zero column in the cycle after the last column word, and dispatch requests are issued ahead of the header.
     - Bench ``FIGURE round_latency`` in the workload run, with growth to 16 iterations.
   * - R7
     - A window clock gate enabled by ingress alone misses the subtraction cycles, which come in a round's idle cycles.
     - Minor
     - Each tile column's window gate is enabled by an add or a subtraction in that column.
     - Bench rounds 9 and later against the model; mutants on the gate enable.
   * - R8
     - The clock budget counted only tile flops. Spine registers on a column tap and the input register beside the clock pin arrive hundreds of picoseconds earlier than tile flops, far beyond the skew limit, and the buses between levels would need thousands of hold buffers.
     - Serious
     - Top registers, strips included, are balanced to the tiles' flops, and the top's clock tree is given each tile's internal insertion.
     - Flat timing script: insertion and die-wide skew at SS, hold at FF on every bus between levels.
   * - R9
     - SRAM input hold at FF is about 30 ps short on the register-to-SRAM paths when the SRAM clock pin is on the same tree level as its input registers.
     - Minor
     - Each SRAM clock pin has a buffer of its own beside the macro, hung on the lowest net of its own column's register tree that clocks it at least 40 ps ahead of the earliest register behind any of its inputs, before the columns are balanced, so that its load is in the balance.
     - Top timing at FF after the clock tree (sign-off run of the top); run records top-02, top-04 and release-03; SRAM input class of the hold census.
   * - R10
     - The clock trunk was planned east along the spine on M7, which is vertical in ASAP7, and its delay on default clock RC was underestimated.
     - Minor
     - The trunk is a buffered line down the west strip and along the spine with a two-level split to the columns, with double spacing and clock routing on M4 to M7. No tracks are reserved and the wires keep their default width, since double width broke ASAP7's rectangle rule at the vias. Insertion budget 540 of 595 ps.
     - Flat clock insertion script (``make clock-check``) and run record top-02.
   * - S1
     - Masking held detectors out of the seeds stops a burst from spreading while its patch is held: a neighbour that becomes eligible next to a held seed stays unerased for up to the hold length.
     - Serious
     - Every seed starts growth, held or not. A flagged detector reloads its hold count, so a patch stays erased for the hold setting after the last round in which it was flagged.
     - Bench named check of a held seed with an eligible neighbour in the next round.
   * - S2
     - Memory BIST started during traffic resets the function without resetting either PHY, cutting the output stream in mid-packet and leaving ingress to take a column word as a header.
     - Serious
     - A BIST start stops ingress at the next header position, waits for every taken packet to leave, and only then holds the function in reset and runs the test.
     - Bench named check: BIST started after event word 20 of a round while an earlier round is being sent, framing checked on both streams.
   * - S3
     - The iteration limit and hold setting were latched at ``grow_start``, after a configuration packet that follows round r's last word, so round r ran with the new limit and hold and the old thresholds.
     - Serious
     - The whole configuration is captured at each round's header and kept with the round's bank.
     - Bench named check: a limit of 2 sent right after round r's last word leaves round r at 16 iterations.

The review also worked these through and found them consistent: the mirrored row mapping and the pairing of flags across the spine, the SRAM slot arithmetic (round r-7 in slot (r+2) mod 9, at most 180 of 256 words), the south-edge pin count against the M5 tracks, the spine height against the SRAM, bus lengths at 1 GHz, the setup budget of the flag path, scan chain lengths at ``COLS`` = 20, and the SLVT share. The IR-drop split was changed to 0.5% in a tile and 2.5% in the top at 1.25 times the workload's power, because a tile's own drop is small and the top carries the bump-fed grid.

Release 1.1
-----------

The plan to recover the hold buffers of release 1.0 had the same kind of review before work began. Each fault below was shown with a failing case from the project's records, and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A lower hold margin on estimates alone: the tile lost 9.1 ps of hold in routing (20 ps estimated, +10.9 ps extracted), so a 16 ps margin leaves endpoints near 7 ps. The ECO then fires, and ``repair_timing -hold`` with a 15 ps target works on every endpoint under 15 ps, which takes in every ordinary scan link and puts back most of the buffers.
     - Serious
     - The margin on estimates is set from the hold that routing took from each class of endpoint. The ECO repairs to a target between the sign-off margin and an ordinary link's own slack, is triggered a little above the sign-off margin, and runs a second round when routing again leaves hold under the trigger.
     - Run record hold-01 (class counts and routing loss); release 1.1 build record (hold-buffer counts, ECO log lines, sign-off hold).
   * - H2
     - Once the tile's ECO repairs hold, it routes the whole tile again from the guides, which cost the top 10.9 ps of setup in release build 1. The tile had no SLVT swap, and the resizer cannot repair setup on a routed block, so all eight copies could lose most of their setup margin.
     - Serious
     - Both levels' ECO stages end with SLVT swaps to the 10 ps setup margin, timed on the sign-off ``func`` mode, since the flow's own mode times ``scan_en`` at 1 GHz and its worst tile path, ``scan_en`` to an SE pin, has the 10 ns period in sign-off's ``shift`` mode.
     - Release 1.1 build record (tile ECO log lines); tile sign-off setup.
   * - H3
     - A lockup latch in a chain: sign-off's structure check allows no unlisted latch, the floorplan and scan check counts a latch as a non-scan flop and breaks the chain there, and the netlist chain tracer stops at it, so ``make netlist-sim`` fails. The top is already stitched branch by branch and has few gated flops.
     - Moderate
     - Latches only where the class counts call for them. The counts do not: with the chains ordered branch by branch, release 1.0 has 69 hold buffers on links across clock branches in a tile and 14 at the top, against 2,546 and 2,184 on links inside one branch, which the hold margin put there. No latch was added, so the structure check, both tracers and the stitch at both levels are unchanged.
     - Run record hold-01 (class counts); netlist scan simulation on the release 1.1 netlists.
   * - H4
     - New minimum input delays at the tile: sign-off's port budgets in the tile's configuration still said 0 ps and -50 ps, the tile's scan inputs are driven from a chip port with a 0 ps budget rather than a top flop, and the column balance aimed the top's registers 3 to 13 ps after the tile's slowest flop, so the buses from the tiles need hold fixes at the top.
     - Moderate
     - Sign-off's port budgets move with the SDC. Inputs driven from a chip port keep the chip's budget. The top's guarantee at each tile input is measured flat at FF, stated in the specification and checked on every build. The balance keeps its aim at the tiles' slowest flop, because the counts put 166 buffers on the buses from the tiles at the top against several hundred on the spine inputs in each of the eight tile copies.
     - ``make tile-budgets`` (the top's guarantee at each tile input group against the tile's SDC, flat at FF); flat timing at FF on every bus and flag path (``make flat-timing``); tile and top sign-off port budgets.

Release 1.2
-----------

The plan to add spare cells to both levels had the same kind of review before work began. Each fault below was shown with a failing case from the project's files and the sign-off command's notes, and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - Every spare ``dont_touch``: OpenROAD refuses to connect or disconnect a pin of a ``dont_touch`` instance, so the chain stitch, the top's trunk script (which moves every ``clk`` register pin to a column tap) and the tree builder stop at a spare flop, and the ECO stage cannot buffer a scan link into one. ``global_connect`` also skips ``dont_touch`` instances, so the spares would get no supply.
     - Serious
     - ``dont_touch`` on spare gates, tie cells and tie nets only. Spare flops are left free and carry the ``spare_`` prefix, which the SLVT swaps skip. Each spare's supplies are joined when it is created. Groups are created after the first global placement. Spare flops are off the clock while the tree is built and are hung on the ungated tree after it.
     - Floorplan and scan check on both final databases (``make floorplan-final``: types, places, connections, supplies); CI's check of the placed databases; sign-off ``grid`` and ``lvs``.
   * - SP2
     - A 'tool:' row for a function check that cannot see a spare flop would leave the verdict SIGNOFF OPEN, and ``--release`` allows no open row. The spares need no entry in sign-off, and a chained spare flop reported as a constant register is cured by an ``[[allow]]`` entry with a reason.
     - Serious
     - ``structure``, ``equiv``, ``rtl`` and ``gatesim`` must pass with the spares in place, and each result is recorded from a run. Only a real fault of the command would go to a 'tool:' row.
     - Sign-off runs of release 1.2 at both levels; the specification's table of what each check saw of the spare flops.
   * - SP3
     - The top placed 13,443 instances against its 14,000 estimate. Spare groups along the spine and strips add several hundred cells, so a count with spares reads over the estimate.
     - Moderate
     - Placed counts are stated with and without spares. The size estimates are compared with the count without spares, with the spares beside it.
     - README size rows from release 1.2's sign-off.
   * - SP4
     - RVT spare flops: the flow gives every flop its first flavour (LVT), so an RVT ``SDFHx1`` is not the chains' flop and is 23.6 ps slower from clock to output at SS. A metal-only change cannot swap a threshold voltage later, and the smallest RVT sizes are on the platform's don't-use list.
     - Serious
     - Spare flops are the chains' own flop in its flavour, taken from the design when the groups are made. Spare gates take the flavour of most of the level's combinational cells. No gate matches the platform's don't-use patterns.
     - Floorplan and scan check (cell types against the level's own flop and majority flavour); release 1.2 sign-off timing.
   * - SP5
     - Spare flops stitched between gated neighbours: a link with one side on an ungated branch gets no clock-path credit, so each such link would take a hold buffer and undo part of release 1.1.
     - Moderate
     - Spare flops hang on a leaf of the ungated tree. At the top they are stitched in the lanes of the ungated branch, because the stitch orders each strip branch by branch. In the tile they follow the nearest ungated chain flop, spliced in after the timing-driven placement. The hold census classes their links with the rest.
     - ``make hold-census`` on release 1.2.

Release build 10 (commit e2007b6, ``runs/release-04.rst``), the build of release 1.2, ran every row's check. ``make floorplan-final`` passed on both final databases, sign-off passed at both levels, and its ``grid``, ``lvs``, ``structure``, ``equiv``, ``rtl`` and ``gatesim`` passed with no ``[[allow]]`` entry. ``make hold-census`` put 13 of the tile's 581 hold buffers and 34 of the top's 548 on paths to or from a spare flop. README's size rows give the placed counts without the spares against the estimates and the spares beside them. Release build 9 (commit 142b87b) had run the same checks, and its top had missed the clock slew at the far spare flops; 84 of its 612 top hold buffers were on such paths, most of them at the far groups, whose clocks arrived late.

The review also worked these through and found them consistent: the spares move neither outline goal, a 5 by 5 grid on the tile's 79.38 um core puts every point within 11.2 um of a grid point, 25 groups are about 1.1% of the tile's cell area, the chains gain 50 flops a tile and stay far under 2,000, the stitch and both chain tracers take scan flops of any flavour, and the spares add only leakage and clock-pin power against drop limits with room.

Release 1.3 adds a per-tile seed mask to release 1.2's top as a change in metal alone on its spare cells. Its plan had the same kind of review, with these results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ME1
     - A mask latched per round at the stations: tiles t and t+4 share their station's ``evb_config.enable``, so each station would need a second enable register loaded on ``bus_in_valid && header``, which comes from ``ev_valid``, the cone of the top's worst path (+33.7 ps at SS into a station's configuration register). A spare ``SDFHx1`` has no enable, so its hold mux and the extra loads would cost an estimated 20 to 35 ps with no resize or SLVT swap to win it back. Carrying the mask in the header's bits 31:25 would also put a mux on the ``ev_data`` cone. A mask packet taken right before a round header would give that round the mask packet's payload as its configuration word unless both uses of ``in_config`` exclude bit 25.
     - Serious
     - A live mask register in the ingress, loaded in the cycle after a mask header and reset with the configuration, and one gate beside each station for each tile's ``cfg_enable``, so tiles t and t+4 get nets of their own. A tile uses ``cfg_*`` only at its round's first slice, and after a mask packet in cycle m and a round header in m+1 the register changes at the end of m+1, before tile column 0 samples, so the mask applies per round with single-cycle paths. The only new register on the ``ev_data`` cone captures header bit 25, and the configuration load and the ``round_config`` bypass both exclude it. The eight paths from the mask register to the tile pins are buffered with spare buffers and listed in flat timing.
     - Bench ``mask`` run (mask packets right before a round header and at other distances); ``make flat-timing`` on the ECO'd top (``mask_to_tile_0`` to ``mask_to_tile_7``); sign-off of ``crd_top_mask`` (``slack``, ``equiv``).
   * - ME2
     - The locked bench cannot run a new case: ``+test=mask`` ends ``BENCH FAIL unknown test mask``, and a locked name cannot be reused without replacing a locked case. Runs under ``[[extra_bench]]`` count for coverage and mutants only and not at a release, so at ``--release`` the new logic would have no test. The bench allows twelve runs and the design file has eleven.
     - Serious
     - The new test is part of the ECO's patch: ``eco/mask/bench.patch`` adds one test to a copy of the bench and changes no locked line (``make eco-mask-bench-lines`` fails if a locked line is dropped or changed, and ``make eco-mask-bench-lines-fails`` shows it failing). ``designs/crd_top_mask.json`` runs the patched bench with the eleven locked runs and the new one, twelve in all, with no ``[[extra_bench]]``. The project's bench, cases and lists stay equal to the locked copies.
     - Sign-off ``lock`` on both levels and on ``crd_top_mask``; ``bench``, ``gatesim``, ``coverage`` and ``mutants`` of ``crd_top_mask``.
   * - ME3
     - The floorplan and scan check counts a group as complete only while every cell is tied and ``dont_touch``, and measures the reach only to complete groups. Once a spine group drives mask logic, cells beside it lie about 23 um from the next complete group, over the top's 20 um, and no cell can be added to close the gap.
     - Moderate
     - The reach, share and type rules stay on release 1.2's database, which the frozen base layers tie to the ECO'd top. On the ECO'd top the check reads the ECO's list of used spares by name, fails on any other spare that moved, lost ``dont_touch`` or connects to anything but its tie, clock, chain and supplies, counts the used spares and reports the unused spares left near the ingress and each station.
     - ``make eco-mask-floorplan`` on both tops; ``make eco-mask-floorplan-fails`` with an unlisted used spare.
   * - ME4
     - Sign-off of the ECO as first written: ``levels`` needs the tile's sign-off to be on the same RTL as the top's design file, and the package is part of the tile's RTL, so a patch that touches it fails; the count of used spares is not a figure of the run, so a goal on it cannot be judged; a 'tool:' row makes the verdict SIGNOFF OPEN and ``--release`` allows none; a configuration named ``crd_top`` shares release 1.2's record rows.
     - Serious
     - The patch touches only the top's own RTL, the model, the case generator, the bench copy and the four-state list, and the ECO's design file takes every other source from the frozen tree. Used spares are counted by the floorplan check. A 'tool:' row would mean that release 1.3 is not signed off, and the README would say so. The configuration ``crd_top_mask`` includes the locked ``crd_top`` limits and has record rows of its own; ``signoff validate`` and ``--only lock`` were run on it first, and ``make signoff`` records its rows.
     - Sign-off of ``crd_top_mask`` and its ``--release`` run.
   * - ME5
     - A release 1.2 part takes a mask packet as a configuration packet, since it keeps payload bits 24:0: ``0x2200007F`` (tile 7 masked) loads seed 127, grow 0, limit 0, hold 0 and enable 0, so no tile seeds from the next round. The IDCODE and the status word are the same in both releases, so a host cannot tell them apart at the ports.
     - Minor
     - The interface chapter states what release 1.2 does with a mask packet. The integration notes tell a host that does not know the release to follow its first mask packet with a status request before the next round header, and to send its configuration again if the status word's ``config`` field changed. A packet applies only from the next round header, so no round runs with the wrong configuration.
     - Bench ``mask`` run (a status request right after a mask packet, its ``config`` field unchanged); the interface chapter and the integration notes.

All of these checks have run on release builds 11 and 12 (``runs/release-05.rst``): ``lock``, ``design``, ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``equiv``, ``rtl``, ``slack`` and ``frozen`` of ``crd_top_mask`` on mask runs 7 and 8, ``make eco-mask-bench-lines``, ``make config-headers``, ``make eco-mask-floorplan`` and their failing cases, and ``make flat-timing`` on the ECO'd top with the eight mask paths. Build 11's own sign-off run of ``crd_top_mask`` failed only on two rows still in ``signoff/pending`` under which nothing failed; with them taken out, build 12's own sign-off run of ``crd_top_mask`` and its ``--release`` run gave SIGNOFF PASS, ``routing`` and ``drc`` among the passes.

The review also checked that the tile registers ``cfg_*`` in port registers every cycle and uses them at the round's first slice, that no locked case sets header bit 25 in a configuration header (``make config-headers`` parses every locked input case and counts its configuration headers), and that the lock check passes on a configuration of another name that includes the locked ``crd_top`` limits, so no new locked file is needed and the earlier releases still pass ``lock``.
