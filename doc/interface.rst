Interface
=========

This chapter specifies what is seen at the ports of ``crd_top`` and at the registers behind the test access port. It is written to be verified from. It describes release 1.3, whose top adds the seed mask packet to release 1.2. Release 1.2 behaves the same in every other respect, and what it does with a mask packet is given with the packet. Sizes are given for ``COLS`` = 12, the value in ``crd_pkg``, which makes the lattice 48 columns by 32 rows. With another value every lattice width below becomes ``4*COLS``.

Ports
-----

All ports except the TAP are synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Link word clock, 1.0 GHz in mission mode, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Link reset, active low, asserted asynchronously.
   * - ``ev_data``
     - in
     - 32
     - Event stream word.
   * - ``ev_valid``
     - in
     - 1
     - Event stream word valid.
   * - ``ev_ready``
     - out
     - 1
     - The detector takes ``ev_data`` in a cycle where ``ev_valid`` and ``ev_ready`` are both 1.
   * - ``out_data``
     - out
     - 64
     - Output stream word.
   * - ``out_valid``
     - out
     - 1
     - Output stream word valid.
   * - ``out_ready``
     - in
     - 1
     - The receiver takes ``out_data`` in a cycle where ``out_valid`` and ``out_ready`` are both 1.
   * - ``tck``
     - in
     - 1
     - Test clock, 25 MHz at most, asynchronous to ``clk``. It is high and low for at least 20 ns each, and it may stop at 0 or 1.
   * - ``tms``
     - in
     - 1
     - Test mode select, sampled on the rising edge of ``tck``.
   * - ``tdi``
     - in
     - 1
     - Test data in, sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - 1
     - Test data out, changes on the falling edge of ``tck``. It is 0 outside Shift-IR and Shift-DR.
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. It acts only while the SCAN_MODE instruction is loaded.
   * - ``scan_in``
     - in
     - 34
     - Scan chain inputs, four for each tile and two for the top.
   * - ``scan_out``
     - out
     - 34
     - Scan chain outputs.

Both streams follow the usual valid/ready rules. A sender never withdraws ``valid`` or changes the word until it is taken. ``ev_ready`` does not depend on ``ev_valid`` or ``ev_data`` in the same cycle, so the readout PHY may wait for ``ev_ready`` before it raises ``ev_valid``. ``out_valid`` does not depend on ``out_ready`` in the same cycle.

Event stream
------------

The event stream is a sequence of packets. A packet starts with a header word. A round packet is a header and 48 column words. Configuration and status request packets are a header word alone. After reset the first word taken is in the header position.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:28
     - kind
     - 1 round, 2 configuration, 3 status request. Every other value is an unknown kind.
   * - 27:26
     - reserved
     - Ignored.
   * - 25
     - mask
     - In a configuration header, 1 makes the packet a mask packet. Ignored in other kinds.
   * - 24:0
     - payload
     - Round number in bits 15:0 for a round, the configuration word for a configuration packet, the seed mask in bits 7:0 for a mask packet, ignored for a status request.

A header word of unknown kind is dropped and counted in the status packet's error count, and the next word is again in the header position. Framing lost upstream is restored by ``rst_n``.

Column words
~~~~~~~~~~~~

Column word k (k = 0 to 47) of a round carries lattice column k. Bit i is the detection event of lattice row i (1 means an event). Detector (i, k) is lattice row i, lattice column k. Rows 0 to 15 are served by the north tiles, rows 16 to 31 by the south tiles, and lattice columns ``12*t`` to ``12*t+11`` by tile column t.

Configuration word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
     - Description
   * - 6:0
     - seed
     - 24
     - Seed threshold. A detector whose window sum is at least this value is a seed.
   * - 13:7
     - grow
     - 12
     - Growth threshold. A detector whose window sum is at least this value is eligible.
   * - 17:14
     - limit
     - 15
     - Growth iteration limit minus one, so 0 to 15 give 1 to 16 iterations.
   * - 23:18
     - hold
     - 4
     - Hold setting, the number of rounds that a detector stays erased after the last round in which it was flagged.
   * - 24
     - enable
     - 1
     - 0 stops new seeds. Detectors already held keep counting down and stay erased until their count ends.

A configuration packet applies to every round whose header is taken after it, until the next configuration packet. A round in progress when the packet arrives keeps the configuration that its own header found, for its thresholds, iteration limit and hold setting alike. Two configuration packets in a row leave the second one in force. A value of 0 for either threshold makes every detector a seed or eligible, and a value above 72 makes none.

Seed mask
~~~~~~~~~

A mask packet is a configuration header with bit 25 set. Payload bit t is the seed mask bit of tile t, in the tile numbering of the specification's floorplan section (north tiles 0 to 3 from west to east, south tiles 4 to 7 below them). Payload bits 24:8 and header bits 27:26 are ignored. A tile whose mask bit is 0 starts no growth of its own. Its events still count in its neighbours' 3x3 sums, so a noisy region at its edge can seed a neighbouring tile, and growth from there enters it.

The mask applies per round in the same way as the configuration word. A round takes the mask in force when its header is taken, so a mask packet right before a round header applies to that round. Two mask packets in a row leave the second one in force. A mask packet changes neither the configuration word nor the ``config`` field of the status word, and gives no output. The mask cannot be read back. It is all ones after ``rst_n`` and after a memory BIST run, as the configuration word returns to its reset values, so a host that never sends a mask packet sees the function of release 1.2.

Release 1.2 has no mask. It takes a mask packet as a configuration packet and loads payload bits 24:0 as the configuration word. ``0x2200007F`` (tile 7 masked) then loads seed threshold 127, growth threshold 0, iteration limit 0, hold 0 and enable 0, so no tile seeds from the next round on. Both releases give the same IDCODE and status word, so a host cannot tell them apart at the ports. The integration notes say how a host that does not know the release finds out.

Output stream
-------------

Each round packet taken on the event stream gives one output round packet: a header word and 48 column words. Each status request gives one status word. Configuration and mask packets and unknown headers give nothing. Output packets leave in the order in which their packets were taken on the event stream, and no word is dropped, repeated or reordered under backpressure on either stream.

Round header word
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:60
     - kind
     - 1
   * - 59:17
     - reserved
     - 0
   * - 16
     - burst
     - 1 if any detector of the round is erased.
   * - 15:0
     - round
     - The round number from the input header.

Column words
~~~~~~~~~~~~

Output column word k carries lattice column k. Bits 31:0 are the masked events, bit i being the event of row i with every erased detector cleared to 0. Bits 63:32 are the erasure flags, bit ``32+i`` being 1 when detector (i, k) is erased.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:60
     - kind
     - 2
   * - 59:57
     - reserved
     - 0
   * - 56:32
     - config
     - The configuration that the next round header would take, in the layout of the configuration word.
   * - 31:16
     - errors
     - Header words of unknown kind dropped since reset, saturating at 65,535.
   * - 15:0
     - rounds
     - Round headers taken since reset, modulo 65,536.

The status word is a snapshot taken when its request is taken, so it counts every packet ahead of the request and none after it. It leaves after the output of every round taken ahead of the request and before the output of any round taken after it. With ``out_ready`` held at 1 it leaves 8 cycles after its request is taken, or in the cycle after the output word ahead of it leaves, whichever is later.

Detection
---------

The function is defined on rounds in the order in which their headers are taken, counted from the last reset or memory BIST run. The reference model in ``model/crd_model.py`` computes the same function, with the seed mask once ``eco/mask/model.patch`` is applied to it (``make eco-mask-sources``).

1. The count of detector (i, k) is the number of events among the nine detectors (i-1 to i+1, k-1 to k+1) of the round, with detectors outside the lattice counted as 0. It lies between 0 and 9.
2. The window sum of a detector is the sum of its counts over the round and the seven rounds before it, or over all rounds since reset when there are fewer.
3. A detector of tile t is a seed when its window sum is at least the round's seed threshold, the round's enable is 1 and bit t of the round's seed mask is 1. It is eligible when its window sum is at least the round's growth threshold, whatever the mask.
4. Growth starts with every seed flagged. Each iteration flags every eligible detector that has a flagged 4-neighbour (north, south, east or west) in the lattice. Flags are never cleared during growth. After the round's iteration limit of iterations the flags are final. Tile edges and the spine do not stop growth.
5. Each detector has a hold count, 0 after reset. A detector is erased in the round when it is flagged or its hold count is not 0. After the round, the hold count of a flagged detector is loaded with the round's hold setting, and any other nonzero hold count falls by one.

Growth that reaches a fixed point before the iteration limit may stop early, which does not change the result. Growth from a seed in an unmasked tile flags eligible detectors of a masked tile as in any other tile, and held detectors of a masked tile count down as before.

Timing
------

``out_ready`` held at 1 means 1 in every cycle since the block last held no packet.

Throughput is one word a cycle on both streams. With ``out_ready`` held at 1, ``ev_ready`` is 1 in every cycle after reset has ended, whatever the mix of packets, except while status requests fill their queue. Four status requests queue before the output FIFO, which holds six more words, so up to ten can wait. A request that would overflow the queue waits with ``ev_ready`` at 0.

Round latency is the time from the cycle in which the last column word of a round is taken to the cycle in which the last column word of its output leaves. With ``out_ready`` held at 1 it is at most 31 cycles more than a round, which is 80 cycles at ``COLS`` = 12. The design gives ``4*COLS + 31`` cycles, 79 at ``COLS`` = 12, as measured by the bench's workload run.

``ev_ready`` is 0 in a header position when two rounds are still in the tiles before dispatch, because the tiles have only two event banks. It is also 0 while a status request would overflow its queue, during reset and the cycles after it given below, and at every header position from 6 cycles after a memory BIST start's Update-DR until the test ends. Inside a round ``ev_ready`` stays 1.

``out_valid`` can fall between words of a round when ``out_ready`` has been 0, while the words behind are fetched from the tiles. With ``out_ready`` held at 1 a round's 49 words leave in consecutive cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 2 ``clk`` cycles low, 4 with SCAN_MODE loaded
     - Returns the ``clk`` function to its reset state: stream state, configuration (to its reset values), seed mask (all ones), counters, window sums, hold counts and the memory BIST sequencer. Storage that is always written before it is read (event banks, flags, the dispatch buffer) keeps its contents. ``ev_ready`` falls in the cycle in which ``rst_n`` falls, through an asynchronous clear, and ``out_valid`` falls at the next edge. Both stay 0 until the reset has ended inside the tiles, 8 cycles after ``rst_n`` rises at the latest. The TAP is not affected. With SCAN_MODE loaded, ``rst_n`` rises synchronously to ``clk``, because no synchronizer stands between it and the registers.
   * - ``trst_n``
     - 40 ns low, with ``tck`` running or stopped
     - Puts the TAP in Test-Logic-Reset, which loads IDCODE into the instruction register and clears the MBIST_CTRL start bit and ``test_mode``. ``tdo`` is 0 while ``trst_n`` is low. A memory BIST run in progress goes on, and its result stays readable. The ``clk`` domain is not affected. ``trst_n`` must be low at power-up, and is released while ``tck`` is low and ``tms`` is 1.

The readout PHY and the die-to-die PHY are reset with ``rst_n`` and restart their streams at a packet boundary. The first word offered after reset is taken as a header. Five ``tck`` cycles with ``tms`` at 1 also reach Test-Logic-Reset, as the IEEE 1149.1 state machine defines, and Test-Logic-Reset has the effect given for ``trst_n``. A path that passes Update-DR writes the selected register on the way, so a 1 shifted into MBIST_CTRL starts a run.

Resets may overlap in any order. After ``rst_n`` and ``trst_n`` together, both domains start from their reset state.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine. Instruction and data registers shift least significant bit first, from ``tdi`` towards ``tdo``. Update-IR and Update-DR act on the falling edge of ``tck``.

Instructions
~~~~~~~~~~~~

The instruction register has 4 bits. Capture-IR loads ``0001``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Description
   * - 0001
     - IDCODE
     - 32 bits
     - Captures ``0x1C7D0001``. Selected in Test-Logic-Reset.
   * - 0010
     - SCAN_MODE
     - 1 bit, bypass
     - Sets ``test_mode`` while loaded, which lets ``scan_en`` act and makes ``rst_n`` reach the ``clk`` registers directly, without the reset synchronizer.
   * - 0011
     - MBIST_CTRL
     - 1 bit
     - Capture loads the start bit, Update-DR writes it.
   * - 0100
     - MBIST_STATUS
     - 9 bits
     - Captures ``{fail[7:0], done}``, ``done`` in bit 0.
   * - 1111
     - BYPASS
     - 1 bit
     - Captures 0. Every unlisted code also selects BYPASS.

The IDCODE is version 1 in bits 31:28, part number ``0xC7D0`` in bits 27:12, manufacturer code 0 in bits 11:1 (to be set at chip integration) and 1 in bit 0.

Memory BIST
~~~~~~~~~~~

Writing the start bit from 0 to 1 starts one memory BIST run. The start bit crosses into the ``clk`` domain through a two-flop synchronizer, and only its rising edge there starts a run. After ``rst_n`` the edge detector starts as if the bit had been 1, so a start bit left at 1 through a reset starts nothing. To run the test again, write 0 and then 1.

A run goes through these steps:

1. ``ev_ready`` is 0 at every header position from 6 ``clk`` cycles after Update-DR.
2. Every packet already taken leaves on the output stream. The output stream ends at a packet boundary. This step waits for ``out_ready`` as long as it takes.
3. The ``clk`` function is held in reset and all eight history SRAMs are tested in parallel with a March C- sequence over all 256 words, with data backgrounds of all zeros and all ones.
4. The function leaves reset as after ``rst_n``. The configuration returns to its reset values, the counters restart from 0, and the first eight rounds after the test do not subtract old counts.

``done`` reads 1 once a run has ended, and ``fail[t]`` reads 1 when the SRAM of tile t gave a wrong word. Tile numbering is given in the specification's floorplan section (north tiles 0 to 3 from west to east, south tiles 4 to 7). ``done`` and the fail bits cross into the ``tck`` domain through a synchronizer on ``done``, and the fail bits are captured only when the synchronized ``done`` is 1, otherwise as 0. Starting a run clears ``done`` and the fail bits. A start while a run is draining or testing is ignored. A run cut short by ``rst_n`` reads ``done`` = 0 until another run ends. Because ``done`` crosses through two ``tck`` flops, a capture within two ``tck`` cycles after ``rst_n`` falls can still read the old ``done`` with the fail bits already cleared, so status is read at least two ``tck`` cycles after a reset.

The test itself takes 2,560 cycles, one March operation a cycle. ``ev_ready`` is 1 again at the 2,570th to 2,575th rising ``clk`` edge after Update-DR or after the edge at which the drain's last output word leaves, whichever is later. ``done`` rises in the cycle in which the function is released.

A start bit written while ``rst_n`` is low, or within 2 ``clk`` cycles after it rises, may start no run. A start bit cleared by ``trst_n`` within 3 ``clk`` cycles of its Update-DR may start no run.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Status request and a round's output
     - The status word leaves after every round whose header was taken before the request and before every round taken after it.
   * - Configuration packet and a round in flight
     - The round keeps the configuration that its header found. The packet applies from the next round header.
   * - Two configuration packets with no round between
     - The second is in force.
   * - Memory BIST start and traffic
     - The test waits for the next header position and for every taken packet to leave. No word is lost on either stream.
   * - Memory BIST and ``rst_n``
     - ``rst_n`` stops the run. ``done`` reads 0.
   * - SRAM write and read in one cycle
     - The write is done first and the read waits. The schedule in the specification makes them meet only in a round's idle cycles, where no write is pending.
   * - ``rst_n`` and ``trst_n``
     - Independent. Either may be asserted during the other.
