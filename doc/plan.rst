Esterhazy-CMP implementation plan
=================================

Esterhazy-CMP compresses the receive stream of a 400 GbE SmartNIC into LZ4 blocks. Six copies of one hardened engine partition, ``lz4_engine``, sit around a top level, ``esterhazy_cmp``, that cuts the input into blocks of up to 4 KB, chooses each block's compression level and merges the compressed blocks onto one output stream. The process is ASAP7. Every timing figure is at the SS corner (0.63 V, 100 C) with 5% OCV unless it says otherwise. The ports, registers and protocols are in "Esterhazy-CMP interface", and the compression rules, bit for bit, in "Compression rules of the engine".

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 1.25 GHz (0.8 ns), setup uncertainty 25 ps, hold 10 ps
   * - register clock ``hclk``
     - 400 MHz (2.5 ns), asynchronous, setup uncertainty 75 ps
   * - scan shift
     - 100 MHz on both clocks
   * - port budgets
     - input 360 ps (west), output 320 ps (east), sideband 400 ps and AHB 1.25 ns (north)
   * - clock insertion
     - at most 650 ps to every flop and macro clock pin, skew at most 120 ps, measured flat
   * - engine throughput
     - a 4 KB block done within 528 cycles of its first word at the fast and normal levels
   * - input rate
     - at least 40,000 bytes per 1000 cycles
   * - floorplan
     - die about 2:1, partitions start at 58% utilization, channels at most 10 um
   * - routing
     - partitions to M6, top to M7
   * - static IR drop
     - 3% per rail in all, 0.5% in each engine and 2.5% at the top
   * - Vt mix
     - SLVT on at most 32% of cells

Top level
---------

The top's units are placed in three regions: a west column, a horizontal spine between the two engine rows, and an east column.

- ``cmp_ingress`` (west column) registers the 512-bit input in a two-entry skid buffer, so ``s_axis_tready`` comes from a flop and never depends on the beat presented.
- ``cmp_dispatcher`` keeps a three-beat FIFO for each of the six input slots, cuts each slot's stream into blocks, binds each block to the lowest-numbered idle engine and feeds that engine's 64-bit link at a word a cycle. It returns a credit for every beat that leaves a slot FIFO.
- ``cmp_level_ctrl`` holds each engine's decision for its next block, recomputed within 8 cycles of the engine's ``done_valid``.
- ``cmp_sequencer`` receives each output lane of each engine (two an engine, see "Output lanes") in a four-word link FIFO, assembles 512-bit beats for each of the twelve lanes and sends whole beats round-robin, tagged with the block's slot and count.
- ``cmp_output_slice`` (east column) is a two-entry AXI4-Stream register slice under ``m_axis_tready``.
- ``cmp_regs`` is the AHB-Lite slave on ``hclk``. ``cmp_cdc`` carries the thresholds to ``clk`` and the counter copies to ``hclk`` by toggle handshakes with held registers, restarted continuously.

We interleave the input because one engine link takes 8 bytes a cycle against the 40 the line brings. An in-order stream would need about 8 KB of staging at the top to keep six engines busy, and the top has no memories. With six slots the DMA keeps up to six blocks open, and per-slot credits keep a slow slot from stopping the others.

Engine partition
----------------

The engine takes a block at 8 bytes a cycle and writes the LZ4 block format.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - E0
     - edge FIFO (five words, the fifth used at the deep level alone), accept a word, keep the previous word so every position sees its next 6 bytes
   * - E1
     - hash each of the 8 positions to a bank (3 bits) and an index (7 bits)
   * - E2
     - bank arbitration: the lowest position wins a bank
   * - E3
     - dictionary read of both ways, write-back of the new entry, bypass of recent writes
   * - E4
     - bank crossbar, 16 read ports to 8 lanes, then per lane and way the six byte-equal flags, the tag check and the offset and window compares in 3-bit groups, registered
   * - E5
     - joins the registered flags into each lane's candidate length, offset and lazy threshold, with no carry chain after the macro read
   * - E6
     - match selection, the one-cycle loop
   * - E7
     - one extension tracker and reconciliation of later selections against it
   * - E8
     - two LZ4 sequence packers, one for each output lane, taking alternate blocks; literals read back from the history ring; two output links
   * - done
     - ``done_valid`` with the compressed size when the last sequence closes

Match selection does not wait for extension. It selects from the prefix lengths alone, and E7 drops or shortens selections that an extended match covers. This keeps the history read out of the one-cycle loop, which would otherwise hold a 240 ps macro access, a byte alignment and an eight-byte compare in front of the selection logic.

Dictionary entries carry a 4-bit block tag (1 to 15, 0 for empty) so that no clear is needed between blocks. Between blocks, while no insert uses the write ports, a sweep writes empty words into 10 consecutive indices of every bank and way. A tag comes round again after 15 blocks, and the 14 blocks between sweep 140 indices, more than the 128 of a macro. An entry moved from way 0 to way 1 is written as empty unless it carries the current tag. After reset every word is cleared while ``in_ready`` is low.

Output lanes
~~~~~~~~~~~~

LZ4 writes a literal run's length before its literals, so a run's literals can leave only once the run has ended. With one packer and one 64-bit link, the sequences that close while a long run drains wait in the packer's queue, and the next block waits behind the previous block's last run: after an incompressible block, the whole next block waits about 500 cycles for 4 KB of literals (design review row C2). Two quantities set that stall, the drain rate and the storage for sequences that close meanwhile. Storage for a whole block's sequences (about 400 of 38 bits) would cost about as much as the engine's logic. The engine therefore has two output lanes, and consecutive blocks use different lanes:

- Block parity. Lane 0 carries the blocks with an even count since reset, lane 1 the odd ones. The engine toggles its lane at each block's first word, and the top toggles its bind parity for that engine at each bind. Only the core reset (``rst_n``) returns both sides to lane 0; the register-bus reset leaves them alone.
- A lane takes a new block only once it has sent its previous block's last word. The top keeps, for each engine and lane, the block's tag and a busy bit, set at bind and cleared when that lane's ``out_last`` word is taken. Both lanes of an engine may clear in one cycle. An engine is idle when it is not receiving a block and the lane of its next parity is free. The engine also holds ``in_ready`` low at a block's first word until that block's lane has sent its previous block, so it keeps the rule with any sender.
- One packer per lane, each as the single packer was (8 bytes a cycle, a 16-byte store), with its own sequence queue of 32 entries. The reconciler's sequences go to the queue of the block's lane. The reconciler waits while its block's lane queue could overflow, and the extension results that arrive meanwhile wait in a 16-entry spill behind it. A check in front of the input would have to keep 16 entries free for the beats in flight, which left a 32-entry queue about 16 usable entries and put 16 of the 24 workload blocks over 528 cycles. A block's words and its ``out_last`` stay on its lane; ``done_valid`` stays in block order on its own port. An engine's blocks can therefore finish out of order across its two lanes; receivers already sort blocks by ``m_axis_tdest``.
- Each packer takes its block's first ring word when the block's first beat arrives.
- Ring reads: each history macro has one read port. Extension takes its macros first, as today; of the rest, each macro serves the older block's packer first and the younger's when the older does not ask.
- Literal buffer of 16 words a packer (4 slots a macro, in place of 8 words), so that the next block may write up to 16 words ahead of the previous block's readout. With 8 words the random run's incompressible blocks took up to 542 cycles; 16 and 32 words both give 527, and 32 cost about 4,200 cells more an engine. At a block boundary the previous block's last run starts to leave only once its last sequence has closed, 12 to 15 cycles after the block's last word (the bench's done reports come 524 to 527 cycles after the first word), and the next block's first word enters after the 10-cycle sweep. With 8 words of read-ahead a stream of incompressible blocks was held back by about 11 cycles a block.
- Ring rule: a beat may overwrite only ring words that neither packer still needs. A packer needs the words from its free word to its block's last word; a word copied into its literal buffer counts as read. A lane's block starts to count when its first beat arrives, and the packer's free word moves to that block's first word only once it has read its previous block to the end. The input is held while the distance from the oldest needed word to the next word to be written, plus the beats in flight, would pass the 512 words of the ring. Words of the block still arriving are exempt, as today.
- Each lane's link is registered at both ends, with the link rule of "Esterhazy-CMP interface". The engine's ``out_*`` ports become two lanes: ``out_valid[1:0]``, ``out_data[127:0]`` (lane 1 in bits 127:64), ``out_keep[15:0]``, ``out_last[1:0]`` and ``out_ready[1:0]``.
- The sequencer sends the older block's lane of each engine ahead of the younger's (round-robin within each class), because the older lane's drain paces the engine's next block once that block is 16 words ahead. The chosen beat is registered in the sequencer before the output slice, since the twelve-way select spans the sequencer's whole region.

What it leaves:

- Across blocks no sequence waits for another block's literals. The next block's input waits for the previous block's readout only once it is 16 words ahead of it, so it follows the older lane's drain, 8 bytes a cycle while ``m_axis`` can serve it. Six engines that each drain an incompressible block while their next blocks' output also leaves need more than the 64 bytes a cycle of ``m_axis``, and their input then slows with the drain.
- Within one block, the sequences that close while one of the block's literal runs leaves are stored in the lane's 32-entry queue, the packer's head and unit registers and the reconciler's spill. A run of ``L`` bytes followed within about ``L/8`` cycles by more than 36 sequences can hold the input until the run has left. The limit is a count and not a rate. In bench runs on variants of the directed cases, 36 sequences never held the input after runs of 292 to 2,020 bytes, and 38 always did. With 37 the input was held in 16 of 17 blocks of 16-byte copies and in neither of two blocks of 8-byte copies, which close one sequence a cycle. The hold grows with the run, from about 10 cycles after 596 bytes to 65 after 1,028 bytes and 190 after 2,020 bytes. A run still leaving when the block's last word arrives also delays ``done_valid``, because the reconciler's wait holds the block's last sequence too. In the run ``drain_limit``, behind a run of 2,020 bytes, 32 sequences take 524 cycles, 34 and 36 take 530 and 534 with the input never held, and 37 and 38 hold the input for 189 and 192 cycles.
- The directed bench cases ``drain_limit`` sit at the limit: a literal run of 580 bytes followed by 16-byte copies offset from the beat grid so that each closes one sequence, 36 of them while the run leaves, and a run of 596 bytes with 37, as the reference model counts them. The first takes 524 cycles with the input never held and the second 534 cycles, with the input held for 10.
- A lane takes no new block until its previous block has left, so after a long block on one lane and a short block on the other, the engine's third block waits for the first.

The candidates, judged by the bench's cycle counts and a synthesis cell count before layout, are in the run records: a single lane with a queue for a whole block's sequences (the cost reference), a single lane of 16 bytes a cycle with a deeper queue, and these two lanes. The comparison counts the top's share too: six more link FIFOs and beat assemblies, and about 450 more west-to-east wires in the spine. The engine's outline and the top's die are derived again from the new synthesis.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macros per engine
     - ports used
   * - dictionary, 8 banks x 2 ways
     - 16
     - 1 read, 1 write
   * - history, a 4 KB ring of 512 words
     - 4
     - 1 read, 1 write

Six engines hold 120 ``fakeregfile_128x64`` macros, each behind ``cmp_sram_128x64``. The history words are interleaved across the four macros by word address, so the extension tracker and the literal readout use different macros in most cycles. The macros' Liberty view is typical only. Sign-off derates it by 10%, and every figure that depends on it is an estimate.

Sizing
------

``POSITIONS`` is the number of positions hashed per cycle. The block budget of 528 cycles for 4,096 bytes allows 16 cycles of pipeline fill and sweep over 512 beats, which needs 8 positions a cycle. Any smaller value misses the throughput target, so the engine is built for 8, and elaboration stops with an error on any other value. The cell counts of the first synthesis are in the run records.

Floorplan
---------

The engine's port edge is its north edge. The south engine row is placed R0 and the north row MX, so every port edge faces the spine. Inside the engine the port edge carries no macros. The 16 dictionary macros stand in facing pairs (a bank's two ways, one MY and one R0, pins facing one channel) around the west, south and east sides, with the crossbar and compare lanes in the middle. The history macros form two pairs near the output pins.

The die is about 2:1. Six engines stand in two rows of three with channels of at most 10 um. A spine between the rows carries the dispatcher, level controller, register slave, crossings and sequencer from west to east, and two columns carry the input and output registers next to their pins. The spine's height comes from its cell area and from about 1,060 west-to-east wires at the dispatcher's east end, which use the horizontal tracks of M2, M4 and M6. ASAP7's M7 is vertical, so top wiring crosses an engine only from north to south.

Derived outline
~~~~~~~~~~~~~~~

The layouts of the two-lane design (runs E17 and T28) give these sizes.

- Engine: with two output lanes the synthesized cells (52,845 with the macros) take 8,838 um2 with their scan flops and the 20 macros 5,618 um2, so 58% utilization needs a core of about 24,900 um2. With the macro pairs of 27 um on the west and east sides and a row of macro pairs along the south, a core of 186.2 x 133.9 um fits them, and the die is 188.4 x 136.1 um. The single-lane engine had 41,278 cells and a core of 172.8 x 125.3 um.
- Top: 51,090 synthesized cells, about 10,000 more than with one lane, most of them in the sequencer's twelve beat assemblies and link FIFOs. Three engines and two channels of 5.4 um make 575.9 um. A channel of 5.4 um to each column, the west and east columns (16.0 and 19.9 um, sized by their cells at 58% over their 60 um span) and the core margin bring the die to 624.7 um. Two engine rows and a spine of 64.8 um make 339.1 um. The spine's horizontal tracks, not its cell area, set its height: with the second lanes a spine of 49.7 um left 2,211 gcell edges short of tracks in global routing, and 64.8 um left 9.
- The die is therefore 1.84 to 1. Reaching exactly 2:1 at this height would need about 54 um more of column width with nothing to place in it, about 18,000 um2 of empty area, so we keep 1.84 to 1.

From release 1.1 on this outline is fixed in the floorplan settings of both levels (engine core 186.192 x 133.92 um, die 188.352 x 136.08 um or 25,631 um2; top columns 15.984 and 19.872 um, spine 64.8 um, die 624.672 x 339.12 um or 211,839 um2), and the specification's outline goals hold it (at most 25,700 um2 and 212,000 um2). Synthesis no longer moves it: with the macro clock gates the engine's cells take 8,826 um2, 57.9% of the fixed core with the macros.

Spare gates
~~~~~~~~~~~

Each level carries spare gates for a later metal change, with their inputs on a tie-low cell and their outputs open, kept from repair. A cluster stands at the centre of the registers that the planned margin change touches: 40 gates (NAND2, NOR2, AOI22, OAI22, AO21, XNOR2, INV and BUF) beside the engine's match-selection registers and 32 beside the top's register slave. Groups of five gates (NAND2, NOR2, AOI22, INV and BUF) with a tie cell of their own stand on a square grid over the rest of each core, 30 um apart in the engine and 40 um apart at the top, so that no point of a core lies more than about 21 um (engine) or 28 um (top) from a group. A grid point on a macro or an engine gets no group: E20 has 19 groups (5 points on macros) and T31 38 groups (90 points on engines).

Clocks
------

``clk`` enters on the west edge at the spine. The top's trunk runs along the spine to the six engine clock pins and to its own leaves. The 650 ps insertion limit is split into at most 270 ps for the top's trunk and at most 380 ps from an engine's clock pin to any sink. The engine's clock wires are on M5. The top delays its own leaves by the engines' internal latency from their timing views. ``hclk`` has a small tree of its own in the middle of the spine.

Each macro's clock pins sit behind clock gates of their own inside ``cmp_sram_128x64``. The macros' timing view charges a macro's energy on every edge of ``rclk`` and ``wclk``, and on the sustained workload both clocks of a dictionary macro ran in 95% of cycles (behind the front gate) and those of a history macro in every cycle, while a dictionary macro is read in 50 to 71% of cycles and written in 53 to 74%, and a history macro read in 32% and written in 23%. A gate opens only in the cycles of its port's access, ORed with the synchronized reset (``reset_n``, as every functional gate, review row R9), and ``scan_en`` opens it in shift. The gates change no port: a macro reads and writes only in a cycle whose enable is high and holds its read data until the next read.

- History macros and way 1 of each bank have a read gate and a write gate. A way 1 read of the word being written in the same cycle is replaced by the write bypass, and the history never reads the word being written (an assertion in ``lz4_history`` holds this in every bench run), so the order of the two clock edges does not matter there.
- Way 0 of each bank reads and writes one word in every lookup round and needs the old entry. Its two ports share one gate, enabled by either enable, and the layout keeps both pins on one leaf of the tree (the clock stage joins the leaves that the tree builder makes for them, and ``make macro-clocks-check`` holds the routed layout to it). Since every way 0 read comes with a write, the shared gate opens no more often than the write gate alone would.

A dictionary macro's clock therefore passes two gates (the front gate and its own) and a history macro's one. The tree builder places the macro gates ahead of the register leaves and balances the macro pins with the registers: on the routed engine E20 the gates' clock pins arrive at 170 to 213 ps at SS, the macro pins at 225 to 249 ps and the registers at 228 to 259 ps. The gates therefore cost no insertion. They cost enable-path time, since a gate's enable is checked against a clock up to about 80 ps earlier than the macro pin's, and some hold repair at the macro inputs. The tightest enable is the history read enable, which comes from history read data through the extension's read choice (+17.5 ps at the flow's last stage on E20). The earlier plan had no gate per macro, estimated at 50 to 75 ps of insertion (row R7). The split of the 650 ps insertion limit stays at most 270 ps for the top's trunk and at most 380 ps inside the engine, and is checked on the routed levels in the run record "Release 1.1: macro clock gates".

One clock gate per engine stops the front pipeline when no block is in flight, the sweep and the clear after reset included. Its enable is ORed with the synchronized reset, so every flop behind it sees the reset. Storage that is written by entry (the edge FIFO, the tail's sequence queue, record queue, literal buffer and beat window, and the top's slot buffers and link FIFOs) has a clock gate per entry in place of a hold multiplexer, which took the engine from about 48,000 to about 39,000 cells in trial synthesis. The data flops behind these gates have no reset, since a valid bit with a reset guards each entry. Every gate's test enable is ``scan_en``, so every gate is open in ``shift``.

Test
----

Flops are swapped to ``SDFH*`` after the floorplan and the chains are stitched by location after global placement, one clock domain per chain. The engine has 16 chains. At the top each of the 16 ``clk`` chains runs through one chain of each engine in turn and then through the top's own flops, and the ``hclk`` flops form chain 16. No chain ends on a synchronizer's first stage. ``scan_en`` gets a buffer tree.

In ``func`` the constraints of both levels take setup to every scan data pin (``SI``) as a false path, inside ``clk``. This holds because ``func`` sets ``scan_en`` to 0, and the scan-shift check (``make scanshift``) traces the select pin (``SE``) of every scan flop in the layout netlist back to the ``scan_en`` port, not inverted, and fails otherwise. A scan flop with ``SE`` at 0 captures ``D``, so no value launched towards ``SI`` is ever captured in ``func``. Hold to ``SI`` stays timed, and ``shift`` times both.

Power
-----

Engines carry followpin rails, M5 and M6 straps and M6 supply pins, and the M5 straps cross the macros' M4 supply pins. The top adds M7, M8 and M9 and is fed at bumps on M9, which sign-off takes as power sources. The static IR limit of 3% of 630 mV is 18.9 mV per rail. We give each engine 0.5% (3.2 mV) and the top 2.5% (15.8 mV), because the top's grid carries all six engines' current from the bumps and the drops add. The top's grid has M7 straps of 0.544 um every 5.4 um a rail, which cross the engines north to south and land on their M6 supply pins, and M8 and M9 straps of 2 um every 6.4 um a rail, the widest that the deck allows. Each rail's bumps stand on a 40 um lattice centred on the die, with the VSS lattice shifted half a pitch both ways, and a bump's 16 um pad joins every M9 strap of its rail under it. Each macro is taken at 1.5 mW.

Sign-off takes each engine's current in at the middle of each of the engine's M6 supply pins, which all lie on the engine's centre line, so its top-level drop counts the engine's current as if it flowed along that line. We estimate the drop with each engine's current spread over its area (``make ir-spread``) and list sign-off's figure as a known limit of the tool.

Budgets
-------

- Ports on ``clk`` are flopped in the west or east column next to their pins. ``s_axis_tready`` and ``m_axis_tvalid`` come straight from flops.
- Engine links are registered on both sides. Of each 800 ps link path the top gets 550 ps and the engine 250 ps, so the engine's input and output delays are 550 ps. The budget is refined from the placed top.
- Match selection closes in one cycle. From 800 ps we take 25 ps of uncertainty, 108 ps for an RVT scan flop's clock-to-output with derate and 44 ps of setup, and keep 5% for OCV on the logic, which leaves about 590 ps. The base loop is designed to about 470 ps with SLVT cells, which leaves room for the margin revision.
- At the fast and normal levels the engine takes a word a cycle, so a 4 KB block takes 512 cycles, and the 16 remaining cycles of the 528 hold the pipeline fill, the 10-cycle sweep between blocks and the done report.
- The block time on the engine bench runs from a block's first word taken to its ``done_valid`` or to the next block's first word, whichever comes later. Every bench run prints its largest time over the 4 KB blocks at the fast and normal levels that it sends and drains without pauses, and the sign-off goal ``bench_max_block_cycles`` takes the largest over all runs. The 528 cycles hold for a block that starts on an idle engine or behind a 4 KB block at those levels, whose lane has sent its previous block, and in which at most 32 sequences close while one of its literal runs leaves. The bench fails a run on any such block over 528 cycles. In the run ``workload`` every block takes at most 527 cycles.
- Blocks outside these conditions can miss the 528 cycles, and the miss is listed as pending:

  - A block whose lane still sends the lane's previous block waits at its first word until that block has left. In the run ``lanes`` a 4 KB block behind a 4 KB incompressible block and a 64-byte block takes 1,042 cycles, the largest time over all runs. The top binds a block only to an engine whose next lane is free, so there the wait comes before the block's first word.
  - A block in which more than 32 sequences close while one of its literal runs leaves (see "Output lanes"). In the run ``drain_limit``, 37 sequences behind a run of 596 bytes take 534 cycles, with the input held for 10. Behind a run of 2,020 bytes, 32 sequences take 524 cycles, 34 and 36 take 530 and 534 with the input never held, and 37 and 38 take 713 and 716 with the input held for 189 and 192.
  - A block behind a shorter block. The engine closes ``in_ready`` only once the shorter block's last word has arrived, so up to three words of the next block are taken before the sweep, and the block's time counts from the first of them. Such blocks take up to 539 cycles in the runs ``smoke``, ``tags`` and ``zeros``, and 544 behind a 3,072-byte deep block in the run ``margin``.
- The line rate of 400 Gb/s at 1.25 GHz is 40 bytes a cycle. Six engines take 48 bytes a cycle, which leaves 20% for blocks at the deep level and for binding gaps.

Margin revision
---------------

After the netlist freeze a revision adds the ``MARGIN`` register (0x01C, bits 1:0, reset 1), whose core copy the dispatcher sends in ``in_level[5:4]`` in place of the constant 01. The engine sets the lazy threshold in E5 to the length plus the margin in place of the length plus one, with 0 taken as 1. Lengths saturate at 6, so a margin of 3 never defers once a candidate has 4 bytes. Both revisions ship. The frozen RTL stays as it is. The change is ``eco/margin.patch``, which ``make margin-rtl`` applies to a copy in ``build/margin``, and it reaches the frozen layouts as an ECO. The register's behaviour, with each reset, is in "Esterhazy-CMP interface".

What the patch adds:

- Top: the register's two flops on ``hclk``, and one more flop per bit on each side of the threshold crossing (held on ``hclk``, copied on ``clk``), because the field crosses to ``clk`` with the thresholds. That is six new flops where two were planned. The dispatcher's twelve ``in_level[5:4]`` flops are in the frozen netlist already, since synthesis keeps constant registers, and only their data input changes from the constant to ``u_cdc.core_thresholds[68:67]``.
- Engine: the margin bits travel with the level and window through the five entries of the edge FIFO and the beat hold, and are kept for the block beside its level in ``u_input.block_margin``, where one gate takes 0 as 1. These are fourteen new flops, twelve of them behind the entry and hold clock gates.
- E5: the threshold is ``(length | 4) + margin``, and any threshold of 7 or more is sent as 7, which no length reaches. A lane without a candidate never selects, so its threshold is free, and forming it as for 4 bytes leaves a small adder on the path into ``u_compare.defer_length``. The E6 loop is unchanged, since it only compares the next lane's length with that registered threshold.

The ECO is a stage of its own on each level's routed base database (``make margin-layout``). A script reads the revision's synthesized netlist and takes the data cones of the new registers, of the changed ones (the engine's ``u_compare.defer_length``, the dispatcher's twelve ``in_level[5:4]`` flops and the crossing's change flag) and of ``ahb_hrdata[1:0]``, back to registers and ports. The stage adds those cells to the base, removes the logic that fed only the replaced inputs, and places the new cells at their neighbours with the base's cells locked. A new flop is the scan twin of its synthesized cell. It takes the clock leaf and scan enable of a base register on the same clock gate and enters that register's chain just ahead of it. Incremental global and detailed routing follow, then repair of setup and hold on the extracted wires, in which only the new cells and their nets may change. A new load on a base net also slows the base paths through that net, and the repair can change neither the net's driver nor its old loads. So where a path still misses after the repair, each base net on it that the ECO tapped gets a new buffer beside its driver, which takes over the loads that the ECO added, and the repair runs again (at most three rounds). On the engine the repair meets timing and no net is isolated; on the top one is (``u_sequencer.lane_busy[3]``, see the run record "Release 1.0: make signoff from a clean checkout"). The revision's partition views can also load a base net more than the base's did: a partition pin that the base left unread, and so unbuffered, now drives new logic inside. After the rounds, each base net that breaks a slew or capacitance limit is released alone to one more design repair, which buffers it without changing its driver or old loads, and the repair of setup and hold runs again. On the margin top these are the nets into ``in_level[4]`` of ``u_engine1`` and ``u_engine4`` (record "Release 1.1: macro clock gates"); on the engine there are none. The level's finish stage, views and GDS then run on the result as on the base. ``scripts/eco/eco_changes.py`` counts the cells added, removed, moved or resized between the two layouts and fails above 2%.

Synthesis of both copies at commit 2145859 (``make build/LEVEL/synth.v build/margin/LEVEL/synth.v``) gives the counts below. The registers differ by the new flops alone. The other cells move with resynthesis and say nothing about the ECO, which adds its cells to the frozen netlist.

.. list-table::
   :header-rows: 1

   * - level
     - base cells
     - base registers
     - revision cells
     - revision registers
   * - ``lz4_engine``
     - 52,845
     - 11,701
     - 52,689
     - 11,713
   * - ``esterhazy_cmp``
     - 51,512
     - 26,366
     - 51,562
     - 26,372

The revision's testbenches are the base ones with ``eco/margin_bench.patch``. Its sign-off configurations (``signoff/lz4_engine_margin.toml``, ``signoff/esterhazy_cmp_margin.toml``) take the base limits, hold the clock trees, ports, pins and outline to the base layouts with the new flops excepted, and bound the cells added or moved at 2%. At margin 1 the revision's port traces equal the reference, on its RTL (``make porttraces-margin``) and with its final engine netlist (``make porttraces-netlist-margin``).
