Esterhazy-CMP interface
=======================

Esterhazy-CMP takes a 512-bit AXI4-Stream of interleaved blocks, compresses each block on one of six engines, and returns LZ4 blocks on a 512-bit AXI4-Stream. The compression rules themselves are in "Compression rules of the engine". All times are in cycles of ``clk`` unless ``hclk`` is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.25 GHz
   * - ``rst_n``
     - 1
     - in
     -
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - 1
     - in
     -
     - register bus clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     -
     - register bus reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - 512
     - in
     - clk
     - input bytes, byte ``i`` in bits ``8i+7:8i``
   * - ``s_axis_tkeep``
     - 64
     - in
     - clk
     - valid bytes, contiguous from bit 0; not all ones only with ``s_axis_tlast``
   * - ``s_axis_tid``
     - 3
     - in
     - clk
     - input slot, 0 to 5
   * - ``s_axis_tlast``
     - 1
     - in
     - clk
     - last beat of the slot's current block
   * - ``s_axis_tvalid``
     - 1
     - in
     - clk
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - clk
     - beat accepted when high with ``s_axis_tvalid``; from a flop
   * - ``s_axis_credit``
     - 6
     - out
     - clk
     - one-cycle pulse: one more beat may be sent on slot ``i``
   * - ``m_axis_tdata``
     - 512
     - out
     - clk
     - compressed bytes
   * - ``m_axis_tkeep``
     - 64
     - out
     - clk
     - valid bytes, contiguous from bit 0; not all ones only with ``m_axis_tlast``
   * - ``m_axis_tdest``
     - 8
     - out
     - clk
     - block tag: input slot in bits 7:5, the slot's block count (mod 32, 0 for the slot's first block after ``rst_n``) in bits 4:0
   * - ``m_axis_tlast``
     - 1
     - out
     - clk
     - last beat of a compressed block
   * - ``m_axis_tvalid``
     - 1
     - out
     - clk
     - beat valid; from a flop
   * - ``m_axis_tready``
     - 1
     - in
     - clk
     - beat taken when high with ``m_axis_tvalid``
   * - ``dma_queue_depth``
     - 16
     - in
     - clk
     - receive queue depth of the DMA block, in descriptors
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     -
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 17
     - in, out
     - both
     - chains 0 to 15 on ``clk``, each passing through one chain of every engine; chain 16 on ``hclk``

Input stream
------------

The input carries up to six blocks at once, one on each slot (``s_axis_tid``), interleaved at any beat granularity. Within a slot the bytes form one stream that is cut into a block every 4,096 bytes and at every ``s_axis_tlast``. A beat with ``s_axis_tkeep`` all zero is not allowed. A ``s_axis_tlast`` on the beat that completes 4,096 bytes ends that block and makes no empty block.

The input rate of 40,000 bytes per 1000 cycles holds for 4 KB blocks at the fast and normal levels with all six slots active and ``m_axis_tready`` high, since a slot feeds one engine at a time and five engines carry at most 40 bytes a cycle before block overhead.

Flow control is by credits, one per beat and slot. After ``rst_n`` is released, ``s_axis_tready`` has risen and the first copy of the registers has reached the core, the top pulses every ``s_axis_credit[i]`` three times, on three consecutive cycles. Each later pulse on ``s_axis_credit[i]`` gives one more credit, when a beat of slot ``i`` has left its slot buffer. The sender spends one credit for every beat it presents with ``s_axis_tvalid``, and presents a beat of slot ``i`` only while it holds a credit of slot ``i``. The sender must discard all its credits whenever ``s_axis_tready`` is low, since a low ``s_axis_tready`` means the core is in reset or has been sent more than its credits allow. While ``s_axis_tready`` is low the sender also drops ``s_axis_tvalid``, and after a reset it starts every slot at a block boundary. A beat sent without a credit is a protocol error from which only ``rst_n`` recovers.

``s_axis_tready`` does not depend on the beat that is presented. It is low while the core is in reset and rises at the second ``clk`` edge after the first one at which ``rst_n`` is sampled high. Otherwise it falls only when the sender breaks the credit rule.

Output stream
-------------

Every compressed block leaves as whole 512-bit beats of one engine's output, with ``m_axis_tlast`` on its last beat and ``m_axis_tdest`` on every beat. Beats of different blocks may interleave, at beat granularity, and each block's beats are in order. Blocks may end in any order, two blocks of one slot on one engine included (see "Engine binding and ordering"), so a receiver sorts them by ``m_axis_tdest``. The dispatcher never binds a block whose slot and count equal those of a block whose last beat has not left, so a tag is unique among the blocks in flight. The output follows AXI4-Stream: ``m_axis_tvalid`` does not wait for ``m_axis_tready``, and a beat stays unchanged until it is taken. While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tdest`` and ``m_axis_tlast`` keep the values of the last beat (after a reset the sideband fields are 0, and ``m_axis_tdata`` may change once, at the edge at which the reset acts), so that an idle output does not toggle.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock and synchronous reset (active low, from the top's synchronizer)
   * - ``in_valid``, ``in_data``, ``in_keep``, ``in_last``, ``in_level``
     - 1, 64, 8, 1, 8
     - in
     - block input link; ``in_level`` is read on a block's first word
   * - ``in_ready``
     - 1
     - out
     - registered ready of the block input link
   * - ``out_valid``, ``out_data``, ``out_keep``, ``out_last``
     - 2, 128, 16, 2
     - out
     - compressed output in two lanes, lane ``L`` in ``out_valid[L]``, ``out_data[64L+63:64L]``, ``out_keep[8L+7:8L]`` and ``out_last[L]``
   * - ``out_ready``
     - 2
     - in
     - registered ready of each output lane, ``out_ready[L]`` for lane ``L``
   * - ``done_valid``, ``done_size``
     - 1, 13
     - out
     - one-cycle report that a block's last sequence has closed, with its compressed size in bytes
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 16, 16
     - in, in, out
     - scan; ``scan_out`` is 0 until chains are stitched

``in_level`` bits 1:0 hold the level (0 fast, 1 normal, 2 deep, 3 deep), bits 3:2 the window (1 to 4 KB), bits 5:4 the lazy margin (driven as 01 and unread in the base design, driven from ``MARGIN`` and read in the margin revision, see "Lazy margin"), bits 7:6 are reserved and driven as 0. ``in_keep`` is all ones on every word but a block's last, where it is contiguous from bit 0 and not zero. Each lane's ``out_keep`` follows the same rule. Bytes are little-endian within a word: the first byte of the stream is in bits 7:0. Bytes that the keep bits do not mark carry no defined value, on the engine links and on ``m_axis_tdata`` alike.

Links
-----

Every valid/ready link between the top and an engine is registered at both ends: the block input and each of the two output lanes. The receiver has a FIFO at its edge, of four words at the top's lane inputs and five at the engine's block input, and drives ready high, from a flop, only while at least three entries are free. The sender holds a registered copy of ready and sends a word in every cycle in which that copy is high and it has a word. A word is taken in the cycle in which the receiver sees valid, whatever ready shows then. The path has exactly three flops: the receiver's ready flop, the sender's copy of ready, and the sender's output register, whose word is written into the receiver's FIFO at the next edge with no register in between. Ready is 0 in reset and rises only after the receiver's own reset has ended. With this rule at most three words are in flight after ready falls, so none is ever lost.

The engine takes a block's words at one a cycle at the fast and normal levels and one every two cycles at the deep level, from any sender that keeps this rule. Between blocks it holds ``in_ready`` low while it sweeps 10 indices of every dictionary macro, and it lowers ``in_ready`` behind a block's last word and ahead of a block's 512th word, so that the next block's words do not wait inside the engine behind a 4 KB block. Behind a shorter block, the words already sent when ``in_ready`` falls wait through the sweep. A sender must therefore expect ``in_ready`` to fall for about 10 cycles at every block boundary.

"Three entries free" counts after the word that leaves the FIFO in the same cycle and the word that arrives in it. The engine's block input uses four of its entries for a block at the fast or normal level, so ready is high only while at most one entry stays occupied, and all five for a deep block, whose beats wait two cycles each for their second lookup. It takes the level from the block's first word.

Each block leaves on one output lane, all of its words and its ``out_last`` included. Lane 0 carries the blocks that the engine has received with an even count since ``rst_n``, lane 1 those with an odd count, so consecutive blocks of an engine use different lanes. The engine moves to the other lane at each block's first word. A lane takes a new block only after it has sent its previous block's last word, and the engine holds ``in_ready`` low at a block's first word until then. The engine reports ``done_valid`` in block order when the last sequence of a block has closed, which may be before the block's last literals have left on its lane. It takes the next block while the last one's literals are still leaving on the other lane.

LZ4 writes the length of a literal run before its literals, so a run's literals can leave only after the run has ended, at up to 8 bytes a cycle. The sequences that close in the meantime wait in the lane's queue of 32 entries and the storage in front of it, and while these are full the engine holds ``in_ready`` low. More than 36 sequences closing while a run leaves can hold the input. A 4 KB block at the fast or normal level is done within 528 cycles of its first word when it starts on an idle engine or behind a 4 KB block at those levels, its lane has sent the lane's previous block, and at most 32 of its sequences close while one of its literal runs leaves. Other blocks can take longer, as "Esterhazy-CMP implementation plan", section "Budgets", lists with its figures. The next block does not wait for the previous block's literals, but its input follows their readout once it is 16 words ahead of it, which holds it to the rate at which the previous block's lane drains. The engine also holds ``in_ready`` low for a few cycles when its queue of beat records fills, which dense chains of extended matches can cause.

While the input pauses inside a block, the engine holds back the last word it has taken, whose lookups need the first bytes of the next word, and passes the words before it on to match extension and packing. Beyond this it bounds no output latency while the input pauses.

Register map
------------

The register slave is AHB-Lite on ``hclk``, 32-bit registers at word addresses, with zero wait states and an OKAY response to every access. Reads of unlisted addresses and of unlisted bits return 0, and writes to them are ignored. Byte lanes are little-endian: the byte at address offset ``k`` is on bits ``8k+7:8k``. Byte and halfword writes write only their lanes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C5A_4301
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - bit 0 ``force``: use ``forced_level`` for every block; bits 2:1 ``forced_level``
   * - 0x008
     - ``DEPTH_FAST``
     - RW
     - 0x0000_0800
     - bits 15:0: a queue depth at or above this gives the fast level
   * - 0x00C
     - ``DEPTH_DEEP``
     - RW
     - 0x0000_0040
     - bits 15:0: a queue depth at or below this allows the deep level
   * - 0x010
     - ``SIZE_POOR``
     - RW
     - 0x0000_0F00
     - bits 12:0: an engine whose last block compressed to this size or more gets the fast level next
   * - 0x014
     - ``SIZE_GOOD``
     - RW
     - 0x0000_0800
     - bits 12:0: an engine whose last block compressed to this size or less may get the deep level next
   * - 0x018
     - ``WINDOWS``
     - RW
     - 0x0000_003C
     - window code per level: bits 1:0 fast, 3:2 normal, 5:4 deep (code ``c`` gives ``1024 * (c + 1)`` bytes)
   * - 0x01C
     - ``MARGIN``
     - RW
     - 0x0000_0001
     - margin revision only: bits 1:0 ``margin``, the lazy margin in bytes sent with every block (0 counts as 1)
   * - 0x020
     - ``BLOCKS_FAST``
     - RO
     - 0
     - blocks whose first word has gone to an engine at the fast level
   * - 0x024
     - ``BLOCKS_NORMAL``
     - RO
     - 0
     - blocks whose first word has gone to an engine at the normal level
   * - 0x028
     - ``BLOCKS_DEEP``
     - RO
     - 0
     - blocks whose first word has gone to an engine at the deep level
   * - 0x02C
     - ``IN_BYTES``
     - RO
     - 0
     - input bytes accepted, modulo 2^32
   * - 0x030
     - ``OUT_BYTES``
     - RO
     - 0
     - output bytes taken on ``m_axis``, modulo 2^32
   * - 0x034
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low, modulo 2^32

The RW registers are copied to ``clk`` and the counters to ``hclk`` continuously. Each copy is a request and acknowledge handshake through two-flop synchronizers, and the next copy starts when the last one has been acknowledged, every 3 ``hclk`` cycles.

- The copy that carries a write starts within 3 ``hclk`` cycles after the end of the write's data phase and reaches the core's copy at the third ``clk`` edge after its start. This bound, 3 ``hclk`` cycles and 3 ``clk`` cycles, is what this document calls one round trip.
- The level controller's decisions follow a changed copy two ``clk`` cycles after it arrives. A write applies to the blocks bound after that.
- A counter read returns a copy taken between 3 and 6 ``hclk`` cycles before the end of the read's data phase, except for the first copy after a reset. The six counters of one copy are from the same ``clk`` cycle.

These figures take each synchronizer to pass a change at the second edge after it, as the RTL does.

Level decision
--------------

The level controller keeps, for every engine, the decision for that engine's next block. It recomputes it from the current ``dma_queue_depth`` (registered at the pin) and the engine's last ``done_size`` within 8 cycles of the engine's ``done_valid``, and also whenever the thresholds change. Before an engine's first report its last size counts as 0. A block uses the decision held when it is bound. A block bound while its engine's previous block is still in flight therefore uses the size of the block before that one. This keeps the engines busy, at the cost of one block of delay in the level's reaction.

1. If ``CONTROL.force`` is set, the level is ``CONTROL.forced_level`` (3 counts as deep).
2. Else if the depth is at least ``DEPTH_FAST`` or the last size is at least ``SIZE_POOR``, the level is fast.
3. Else if the depth is at most ``DEPTH_DEEP`` and the last size is at most ``SIZE_GOOD``, the level is deep.
4. Else the level is normal.

The window is the ``WINDOWS`` field of that level. The dispatcher sends the decision in ``in_level`` with the block's first word. The margin bits are 01 in the base design and the core's copy of ``MARGIN`` in the margin revision.

Lazy margin
-----------

The margin revision adds the ``MARGIN`` register. At the normal and deep levels the engine defers a match only when the next position's candidate is longer by at least the margin, as "Compression rules of the engine" states, and a margin of 0 counts as 1. The reset value of 1 gives the base design's output. In the base design address 0x01C is unmapped and reads 0, and every block has a margin of 1.

``MARGIN`` is copied to ``clk`` with the other RW registers. The dispatcher takes the core's copy when it binds a block and sends it in ``in_level[5:4]`` of the block's first word, and the engine keeps it for the whole block. A write therefore applies to the blocks bound after the new value has reached the core, within one round trip of the write. A block bound within that round trip gets the old or the new margin. The decisions follow a changed copy two cycles after it arrives, while the margin is taken from the copy at binding, so a block bound in those two cycles gets the new ``MARGIN`` with the level and window decided before the copy. A write while a block is being received or compressed does not change that block. Because the margin travels in the same copy as the thresholds, a write that changes ``MARGIN`` also counts as a change of the thresholds, and the level controller recomputes every engine's decision.

.. list-table::
   :header-rows: 1

   * - reset
     - effect on ``MARGIN``
   * - ``hresetn`` alone
     - ``MARGIN`` returns to 1. The core keeps its copy of the old value until the first copy after the reset arrives, within 8 ``hclk`` cycles after the reset ends, so blocks bound until then get the old margin. A write in the first ``hclk`` cycle after the reset ends is taken, and blocks bound from one round trip after the write, and from 8 ``hclk`` cycles after the reset ends, get the written margin.
   * - ``rst_n`` alone
     - ``MARGIN`` keeps its value. The core's copy returns to 1, but no block is bound before the first copy after the reset has arrived, so every block after the reset gets the register's value. A write during the reset, or in the first ``hclk`` cycle after it ends, applies from one round trip after the write, and from 8 ``hclk`` cycles after the reset ends. A block bound earlier gets the old or the new margin.
   * - both
     - ``MARGIN`` returns to 1, and so does every block's margin.

Engine binding and ordering
---------------------------

When a slot's block starts, the dispatcher binds it to the lowest-numbered idle engine. The top keeps a bind parity for each engine, which names the lane of the engine's next block and changes at every binding to the engine, and for each engine and lane the tag of the block on that lane. An engine is idle when it is not receiving a block and the lane of its bind parity is free. A lane is busy from the binding of its block until the word with the block's ``out_last`` has left the lane's link FIFO at the top, where it waits in the lane's beat assembly for its turn on ``m_axis``. When no engine is idle the slot waits, and its credits stop once its buffer is full. Two slots that start blocks in the same cycle are bound in slot order, the lower slot first.

Each of a lane's beats carries the tag of the block bound to that lane in ``m_axis_tdest``. Since an engine's consecutive blocks drain on different lanes, a short block can end on ``m_axis`` well before the longer block that the same engine took before it, also when both come from one slot: a 64-byte block bound after a 4 KB incompressible block ends about 500 cycles before it. The engine is not idle again until the first block's last word has been taken, so a third block goes to another engine if one is idle first. Receivers sort blocks by ``m_axis_tdest``.

Resets
------

``rst_n`` and ``hresetn`` are synchronized in their own domains, and every control flop has a synchronous reset. Data registers behind a valid bit or a clock gate have none. The kit's scan flop has no asynchronous reset, so each synchronizer samples its pin like a data input: a reset must be held low across at least one rising edge of its running clock. The domain's flops reset at the next rising edge (the engines' port flops ``in_ready`` and ``out_valid`` at that edge, their other flops one edge later), and they leave reset two edges after the pin has been sampled high again. After ``rst_n`` is released the engines clear their dictionaries (128 cycles), with ``in_ready`` low until then, and the top raises ``s_axis_tready`` and issues three credits per slot.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - Every block in flight is lost: slot buffers, engine links, engines and output beats are emptied, ``m_axis_tvalid`` falls, and the counters return to 0. Counter reads return 0 from the third ``hclk`` edge after the reset acts until the first copy taken after the reset has arrived, within 8 ``hclk`` cycles after ``rst_n`` rises. The sender must discard its credits when ``s_axis_tready`` falls and start again with the three credits per slot issued after reset. The registers on ``hclk`` keep their values and are copied into the core again once the reset ends. A register write made during the reset takes effect after it.
   * - ``hresetn`` alone
     - The registers return to their reset values. ``ahb_hreadyout`` is high and the slave takes an access in the first cycle after the reset ends. The core keeps working with the old thresholds until the copy of the reset values arrives, within 8 ``hclk`` cycles after ``hresetn`` rises. Counter reads give the core's counters, which ``hresetn`` does not clear. Until the first copy taken after the reset has arrived, within 9 ``hclk`` cycles after ``hresetn`` rises, counter reads return 0.
   * - both
     - Everything returns to its reset state.

While either reset is asserted both halves of each crossing are held in reset. Each reset pin is synchronized into both domains, and each domain's synchronized reset is synchronized into the other domain too. Each synchronized reset also raises a request, which holds the other domain's half in reset until the request has been withdrawn there. A half leaves reset only after its own request has been answered and withdrawn, and two of its own edges after the other domain's synchronized reset has ended. So neither half leaves reset before the other half's flops have taken their reset, also after a pulse that spans edges of its own clock and none of the other's, and the first copy after any reset counts as a change of every register. A reset that lasts 6 ``hclk`` cycles or more ends its request inside the reset. The core's copy of the registers agrees with the register slave within 9 ``hclk`` cycles after the later reset ends, and counter reads give the core's counters within 10. The first credits wait for the first register copy after ``rst_n``, so while ``hresetn`` stays asserted the input gets no credit, even after ``rst_n`` has been released.

Where requests meet
-------------------

Each case below gives the outcome where two requests meet on one register, buffer, lane, port or cycle, or states that their order is free.

Register bus
~~~~~~~~~~~~

- A write followed at once by a read of the same register returns the written value, because the register takes the write at the end of the write's data phase, which is the read's address phase. A read followed at once by a write returns the old value.
- A byte or halfword write merges its lanes into the register's current value. A transfer of a word or more writes all four lanes.
- Only ``ahb_htrans[1]`` is decoded, so NONSEQ and SEQ transfers are taken and IDLE and BUSY ones are not. An address phase is taken only while ``ahb_hready`` is high.
- An AHB write to a threshold while a copy is crossing: the copy in flight carries either the old or the new value. The next copy, which starts within one round trip, carries the new value.
- A ``MARGIN`` write and a binding within one round trip of it: the block gets the old or the new margin, and keeps it to its end. A block bound in the two cycles after the copy with the new margin arrives gets that margin with the level and window decided before the copy. When one copy carries a new ``CONTROL`` and a new ``MARGIN``, such a block therefore gets the new margin with the old level.
- Writes to different registers: a copy takes every register at one ``hclk`` edge, so the core sees two writes in the order in which they were made. Between their copies it may hold the first write without the second, and a block bound then uses that mix. Fields of one register, such as ``CONTROL.force`` and ``CONTROL.forced_level``, reach the core together. In the margin revision a block can also get a mix that no order of the writes gives, as the ``MARGIN`` case above states.
- A copy that changes no register leaves every decision as it is. A copy that changes any register, and the first copy after either reset, makes the level controller recompute the decisions of all six engines (see "Levels" below).
- An AHB read of a counter while a copy is crossing returns the last complete copy. The six counters of one copy are taken in one ``clk`` cycle. A counter includes an event two cycles after it for ``BLOCKS_*`` and ``STALL_CYCLES``, three cycles after it for ``OUT_BYTES``, and four for ``IN_BYTES``, which counts a beat when it enters its slot buffer, the cycle after the beat is accepted on ``s_axis``.
- A transfer whose address phase falls in the first cycle after ``hresetn`` is released is taken, although the synchronized reset stays asserted for one more edge: the address phase has no reset, and a write in its data phase takes priority over the reset.
- A threshold write whose address phase is on the first ``hclk`` edge at which ``hresetn`` is high, and the first copy after that reset: the copy starts only after the write has taken effect, so it carries the written value, and the core never uses the reset value that the write replaces.

Input, credits and binding
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A beat on slot 6 or 7 is taken and dropped. It returns no credit and is not counted in ``IN_BYTES``.
- A beat whose slot buffer is full (a beat sent without a credit) is not taken. It stays at the head of the input until its slot has room, ``s_axis_tready`` falls once the skid entry behind it has filled, and the beats of every other slot wait behind it.
- The three initial credit pulses never coincide with a returned credit, because no beat can have left a slot buffer before the third pulse. Credits of different slots may pulse in the same cycle.
- A credit returned while ``rst_n`` is asserted: ``s_axis_tready`` falls and every ``s_axis_credit`` bit goes to 0 at the same edge, one edge after ``rst_n`` was sampled low. A credit pulse in the cycle before is therefore followed by a low ``s_axis_tready``, and the sender discards it with its other credits. A beat taken in that cycle is lost with the blocks in flight.
- One block is bound a cycle. Two slots that start blocks in one cycle are bound in slot order, the lower slot first and the other in a later cycle.
- A slot whose next tag (slot and block count) still belongs to a block in flight waits, and later slots are bound past it. A tag can be bound again from the second cycle after its block's last beat has been taken on ``m_axis``.
- An engine's ``in_level`` changes only at a binding to that engine, at the earliest in the cycle after the previous block's last word has been on the link. The engine reads it only with a block's first word.

Levels
~~~~~~

- A block bound in the cycle of its engine's ``done_valid``, or in the two cycles after it, uses the decision held before that report. From the third cycle on, the decision counts that ``done_size`` and the ``dma_queue_depth`` that stood on the pin in the cycle of ``done_valid``.
- Several engines' ``done_valid`` in one cycle: each engine's decision is recomputed on its own, in the same cycle.
- A changed register copy and a ``done_valid`` in the same cycle or a few cycles apart: the decision after both counts both. Their order is free.
- A change of ``dma_queue_depth`` alone changes no decision. The depth counts only when a ``done_valid`` or a changed register copy makes the controller recompute.

Output and lanes
~~~~~~~~~~~~~~~~

- Several lanes with whole output beats in one cycle: the sequencer takes one beat a cycle. The lane of an engine's older block goes ahead of the lane of its younger block, because the older block's drain paces the younger block's input. Among the older lanes, and among the younger ones when no older lane has a beat, it takes them round-robin over the twelve lanes, starting after the lane it took last. Lanes with a beat that is not yet whole are not taken.
- A beat never holds words of two blocks: the word with ``out_last`` ends its beat.
- ``m_axis`` back-pressure, also while an engine moves to its other lane: the beat on ``m_axis`` stays, the output slice holds one more, and the sequencer holds its registered beat. Each lane then fills its beat assembly with one whole beat and its link FIFO, after which its ``out_ready`` falls and that lane of the engine waits. An engine's two lanes wait apart, so an engine starts its next block on the other lane whenever that lane is free, and only the full lane waits. Back-pressure never reorders a lane's beats.
- Both lanes of one engine ending a block in one cycle: each lane is freed by its own last word, so both are free in the next cycle, and the engine may be bound again from then on.
- A binding and the last word of the previous block on the same lane: the lane is free only in the cycle after that word has left the lane's link FIFO, and the binding waits for it. The block's tag stays in use until its last beat is taken on ``m_axis``.
- ``STALL_CYCLES`` counts every cycle with ``m_axis_tvalid`` high and ``m_axis_tready`` low.
- Lane parity and resets: ``rst_n`` returns the bind parity of every engine, and the engines' own lane choice, to lane 0 and frees every lane. ``hresetn`` leaves the parity, the lane tags and the blocks in flight alone.

Engine
~~~~~~

- Two positions of one beat that hash to one bank: the lower position wins, as in "Compression rules of the engine".
- A history write that would pass the oldest literal still to be read out: the engine holds ``in_ready`` low until the readout has moved on.
- Reads of one history macro in one cycle: the extension read goes first, unless it is waiting for beats, then the packer of the older block, then the packer of the younger block.
- A link word in flight when ``rst_n`` acts is dropped at both ends, since the top's ends of the links and the engines' port flops reset at the same edge.

Scan and function
~~~~~~~~~~~~~~~~~

- ``scan_en`` is a static mode pin, 0 in functional mode and 1 in shift, and it is not synchronized. It opens every clock gate.
- While ``scan_en`` is high every flop shifts, so the synchronous resets do not act and every output driven from a flop (``s_axis_tready``, ``s_axis_credit``, ``m_axis_*``, ``ahb_hrdata``) follows the chains' contents. The neighbouring blocks must ignore these ports in shift. ``ahb_hreadyout`` and ``ahb_hresp`` are constant in both modes.
- After shift the state is whatever was shifted in. Both resets must be asserted, with both clocks running, before functional traffic, which then starts as after power-on.
