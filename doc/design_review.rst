Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. They worked cases by hand and reported only faults they could show. A second review of the plan followed (rows S1 to S6). Its fixes changed the architecture: match selection no longer waits for extension, the sweep runs between blocks, and binding and credits got new rules. The changed plan was then reviewed again in the same way by a reviewer who had no part in it (rows C1 to C10). Row C2 later led to two output lanes for each engine, and that change was reviewed in the same way (rows L1 to L10). Release 1.1 gives every macro clock pin a clock gate for power, and that change was reviewed in the same way on its first engine layout, E18, with the requirements and the changed plan (rows G1 to G11; cases that showed no fault are kept as rows too). Faults found later in the RTL of release 1.1 have rows of their own (F1 to F3), each with a test that fails on the RTL before the fix. The plan and the specification carry every fix below, and a row without a fix says why. The last column names the bench run or layout run that covers the case. Its result is in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Entries of an engine's previous block survive into the next one. At position 100 of block B an entry of block A at position 3000 matches, the offset wraps to 1196 and the block decodes wrongly. Clearing 128 words takes 128 cycles against 16 spare.
     - 4-bit block tag in each entry, E5 accepts only the current tag, a sweep of 10 indices per bank and way between blocks, full clear after reset.
     - engine bench ``tags`` (20 blocks, tags wrap)
   * - R2
     - high
     - An incompressible block is one literal run whose length is known only at its end. A small output FIFO deadlocks, and draining after the block halves the rate.
     - History as a 4 KB ring and literal store, descriptors only in the packer, the next block enters while literals drain, ``done_valid`` at the last sequence's close.
     - goal ``bench_max_block_cycles`` (at most 528 cycles, the largest block time over every engine bench run, the run ``random`` among them)
   * - R3
     - high
     - A link registered at both ends with no skid loses every word at the deep level, where ready toggles every other cycle.
     - Four-word receiver FIFO on every registered link, ready only with three entries free, ready resets to 0.
     - engine bench ``deep``, SVA on every link FIFO
   * - R4
     - high
     - One ``s_axis_tready`` for six slots lets one full slot stop all of them.
     - Per-slot credits on ``s_axis_credit``.
     - top bench ``deepslot``
   * - R5
     - high
     - The slot FIFOs alone are 10,386 flops, against 10,000 planned for the whole top, and 1,060 wires cross the dispatcher's east end against about 770 tracks.
     - Top estimate corrected, die about 532 x 266 um, spine about 30 um.
     - first synthesis of both levels, placed top with its congestion map
   * - R6
     - high
     - After uncertainty, flop delay, setup and OCV about 590 ps remain for the match-selection loop, not 690, and the margin revision adds gate levels to it after the tree is frozen.
     - Budget about 590 ps, loop designed to about 470 ps, lazy threshold precomputed in E5.
     - placed engine timing with the loop paths reported
   * - R7
     - high
     - Per-macro clock gates after the register leaves give 647 to 711 ps of insertion against 650.
     - No per-macro gates in release 1.0, macro clock pins on register leaves, trunk at most 270 ps, engine at most 380 ps. Release 1.1 adds a gate for each macro port (way 0 of a bank: one for both ports). The tree builder places the gates ahead of the register leaves and balances the macro pins with the registers, so the gates cost enable-path time and hold cells, not insertion (rows G2 to G4).
     - flat insertion and skew script on the routed levels (``make flat``)
   * - R8
     - high
     - After an even number of threshold writes the toggles are equal, so a reset of one domain alone leaves the two copies disagreeing.
     - Handshakes restart continuously, each reset synchronized into the other domain, both halves held in reset while either reset is asserted.
     - top bench ``core_reset`` and ``ahb_reset``
   * - R9
     - medium
     - A clock gate closed through the synchronous reset leaves pipeline valid bits unknown.
     - Each functional gate's enable ORed with the synchronized reset.
     - four-state simulation from reset, gate-level runs from random starts
   * - R10
     - medium
     - Selection at byte 8 does not know whether the running match covers the next beat, so it starts matches inside it or splits long matches, and a zero block gives about 1,530 bytes instead of about 30.
     - Replaced after S5: selection does not wait for extension, and one extension tracker drops or shortens the selections that an extended match covers.
     - engine bench ``zeros`` (sizes equal to the model's)
   * - R11
     - medium
     - A base dispatcher driving ``in_level[5:4]`` as 00 makes every first word differ from the margin revision at margin 1.
     - Base drives 01.
     - ``make porttraces-margin`` and ``make porttraces-netlist-margin``: the margin revision at margin 1 against the reference port traces, on its RTL and with its final engine netlist
   * - R12
     - medium
     - An IR split of 1% and 2% leaves the top at 2.0% to 4.1% against 2%.
     - 0.5% per engine, 2.5% at the top, bumps at most 40 um apart, M7 straps over the engines about every 11 um.
     - sign-off ``ir`` at both levels with the bump sources; at the top, where sign-off draws each engine's current on its centre line, the project's estimate with the current spread (``make ir-spread``)
   * - R13
     - medium
     - The margin values 0 and 3 have no defined effect.
     - 0 counts as 1, and 3 never defers because lengths saturate at 6.
     - engine bench ``margin`` (base ignores the field); the margin revision's engine bench ``margin`` at margins 0 to 3 and top bench ``margin`` at margins 1 to 3
   * - S1
     - high
     - With 9 indices per block the sweep clears 126 of 128 indices before a tag returns, and an old way 0 entry read before the sweep and moved to way 1 afterwards escapes it.
     - 10 indices per block, the sweep between blocks, and a moved entry written as empty unless it carries the current tag.
     - engine bench ``tags`` (a string repeated exactly 15 blocks later)
   * - S2
     - high
     - Short blocks after an incompressible one put three blocks into one engine while the sequencer holds two tags, so output leaves with the wrong ``m_axis_tdest``.
     - An engine is idle only while the sequencer holds fewer than two unfinished blocks for it.
     - top bench ``short``
   * - S3
     - high
     - The internal link rule on ``m_axis`` loses beats when ``m_axis_tready`` falls, and deadlocks against a receiver that waits for valid.
     - A standard two-entry output slice under an unregistered ``m_axis_tready``.
     - top bench ``tready``
   * - S4
     - high
     - A reset of the core alone empties the slot FIFOs, so no credit returns and the sender's slot hangs.
     - Reset cancels credits and blocks, the sender discards its credits while ``s_axis_tready`` is low, and three credits per slot are issued after reset.
     - top bench ``core_reset``
   * - S5
     - high
     - The history read for the next beat, launched from the selection, puts a 240 ps macro access into the one-cycle loop, leaving about 467 ps for the compare and the selection together.
     - Selection from prefix lengths alone, extension and reconciliation after it (compression rules, "Extension and reconciliation").
     - placed engine timing with the loop paths reported, engine bench ``zeros``
   * - S6
     - medium
     - Literal readout and match extension can need the same history macro's single read port, and an incompressible block followed by a block of 16-byte matches misses 528 cycles.
     - Words interleaved across the four macros by address, literals prefetched from macros that extension leaves free.
     - goal ``bench_max_block_cycles`` (at most 528 cycles, the largest block time over every engine bench run, the run ``random`` among them)
   * - C1
     - high
     - Adding the 10-cycle sweep to the pipeline and the done report gives 19 cycles against the 16 that 528 leaves, if the next block's first word is taken while the sweep runs.
     - The engine holds ``in_ready`` low through the sweep, so a block's 528 cycles start only when its words can flow. The front takes 8 cycles from the pins to the selection record and the tail at most 9 to the done report.
     - goals ``bench_block_cycles`` (run ``workload``) and ``bench_max_block_cycles`` (every engine bench run, the run ``random`` among them), both at most 528 cycles
   * - C2
     - high
     - LZ4 writes a literal run's length before its literals, so after a long run (an incompressible block, or 2 KB of random bytes before text) the following sequences wait for up to about 500 cycles while the literals leave at 8 bytes a cycle. Without storage for about 400 sequences the engine stalls and the next block misses 528 cycles.
     - None in storage: 400 sequences of 36 bits need about 15 kbit, which as flops would exceed the engine's whole logic, and the macro count is fixed. The packer keeps a 64-entry sequence queue and holds ``in_ready`` low when it fills. The specification states the limit.
     - goal ``bench_max_block_cycles`` (at most 528 cycles over every engine bench run, the runs ``workload``, ``random`` and ``drain_limit`` among them), a listed miss while it fails
   * - C3
     - high
     - A slot's 5-bit block count wraps while an old block of that slot is still leaving (a 4 KB incompressible block on one engine, 32 short blocks on the others), so two blocks in flight carry one ``m_axis_tdest``.
     - The dispatcher keeps a busy bit per slot and count, set at binding and cleared when the block's last beat has left, and binds no block whose count is busy.
     - top bench ``short``
   * - C4
     - medium
     - A clock gate that stops the front when no block is in flight also stops the sweep and the clear after reset, so stale entries survive until their tag returns.
     - The gate's enable includes the sweep, the clear and the reset.
     - engine bench ``tags``, four-state simulation from reset
   * - C5
     - medium
     - A block bound while its engine's previous block is in flight cannot use that block's size, and a block bound inside the 8-cycle window gets an undefined decision.
     - The decision is sampled at binding, and a block bound early uses the size of the block before. The specification states it.
     - top bench ``levels``
   * - C6
     - medium
     - After ``rst_n`` alone the first blocks are bound on the reset thresholds, because the register copy arrives about 38 cycles later.
     - The first credits wait for the first register copy.
     - top bench ``core_reset``
   * - C7
     - low
     - A counter read just after ``hresetn`` returns 0 although the core still holds the counters.
     - The specification states that reads return 0 until the first copy after the reset arrives.
     - top bench ``ahb_reset``
   * - C8
     - medium
     - After a credit violation the sender discards every slot's credits, and an empty slot never returns one, so it hangs. An AXI sender that holds ``s_axis_tvalid`` through ``rst_n`` starts a new block with an old block's tail.
     - The specification makes a credit violation an error that only ``rst_n`` clears, and has the sender drop ``s_axis_tvalid`` and restart every slot at a block boundary after a reset.
     - top bench ``core_reset``
   * - C9
     - high
     - On the three-flop link path a four-entry FIFO that counts only the leaving word overfills by one word when its consumer stalls while a word arrives every cycle.
     - Ready also counts the word arriving in the same cycle, and the link path is stated as exactly three flops.
     - SVA on every link FIFO, engine bench ``deep``, top bench ``tready``
   * - C10
     - medium
     - Extension and literal readout step through the history at one word a cycle each, and when their addresses differ by a multiple of four words they need one macro's single read port in every cycle.
     - The tracker reads two neighbouring words, which lie in different macros, and the readout uses the other two and yields while the tracker needs its macro.
     - engine bench ``random``
   * - L1
     - high
     - A lane is given a new block while it still drains its previous one. A 4 KB incompressible block on lane 0, a 64-byte block on lane 1 that finishes first, then a third block bound with parity 0: the top's tag entry 0 still belongs to the first block, and the lane's free word jumps to the new block and leaves the first block's unread words unprotected.
     - A lane takes a new block only once it has sent its previous block's last word: the top keeps a tag and a busy bit per lane and binds only to an engine whose next-parity lane is free, and the engine holds ``in_ready`` at a block's first word until that lane is free. A packer's free word moves to its next block only once it has read its current block to the end.
     - engine bench ``lanes`` (long, short, long on one engine), top bench ``short``
   * - L2
     - high
     - If the register-bus reset also cleared the top's bind parity, the next block would go to tag entry 0 while the engine sends it on lane 1.
     - Only the core reset returns the lane parity and the tag entries to 0.
     - top bench ``ahb_reset`` (reset while both lanes hold words)
   * - L3
     - medium
     - Both lanes of one engine end a block in the same cycle, and a tag FIFO that pops one entry a cycle loses one release, after which the engine is never bound again.
     - Two independent tag entries, each cleared by its own lane's last word.
     - SVA on the sequencer's tag entries, top bench ``workload``
   * - L4
     - medium
     - The next block's input follows the previous block's drain once it is 32 words ahead. With twelve lanes sharing ``m_axis`` round-robin, a draining lane gets 5.3 bytes a cycle when six engines alternate incompressible blocks with poorly compressible ones, and the following blocks take about 780 cycles.
     - The sequencer serves each engine's older lane first. Six draining lanes still need 48 of the 64 bytes a cycle, and the plan states the case as a limit.
     - top bench ``workload`` (input rate); limit stated in the plan
   * - L5
     - medium
     - The plan said a block's last sequence closes about 20 cycles after its last word, which would put every full block's done report past 528 cycles.
     - The figure was wrong: the bench's done reports come 524 to 527 cycles after a block's first word. The plan gives 12 to 15 cycles.
     - engine bench ``workload`` (block cycles)
   * - L6
     - medium
     - The 32-word literal buffers add about 3,600 flops to each engine, which no longer fits the 58% outline, and the top's six more link FIFOs and beat assemblies add about 4,900 flops that the comparison left out.
     - The engine's outline and the top's die are derived again from the new synthesis, and the candidates' record counts the top's share.
     - synthesis of both levels, candidates' run record
   * - L7
     - medium
     - The second lanes add about 450 west-to-east wires to the spine, 1,510 in all, which would make it about 71 um high and the die about 1.73 to 1 if tracks set its height.
     - The spine's cuts are recounted at the sequencer's placed position and the die is derived again.
     - top layout (global routing overflow, die)
   * - L8
     - low
     - The directed case with 16-byte copies right after a 512-byte run is not at the limit: copies on the beat grid close two sequences each, so about 50 to 63 sequences close during the drain, not 32.
     - The copies are offset from the beat grid so that each closes one sequence. On variants, 36 sequences left the input running after runs of 292 to 2,020 bytes and 38 held it, and the two cases close 36 and 37, as the reference model counts them. The first takes 524 cycles with the input never held, the second 534 with the input held for 10.
     - engine bench ``drain_limit``
   * - L9
     - low
     - Read literally, the free word moves only with the block's sequences, so the next block's first write waits for the previous block's last sequence and the read-ahead does nothing.
     - A word copied into the literal buffer counts as read.
     - engine bench ``random`` (incompressible blocks in a row)
   * - L10
     - low
     - A 64-byte block bound after a 4 KB incompressible block of the same slot on the same engine now finishes about 480 cycles earlier, against the interface's promise of input order per engine.
     - The interface states that an engine's blocks may finish out of order across its lanes. Receivers sort by ``m_axis_tdest``.
     - top bench ``short``
   * - G1
     - medium
     - Way 0 of a bank reads and writes one word in every lookup round and needs the old entry, which then moves to way 1. With a gate for each port, the two clock pins of a way 0 macro had separate gates, leaf buffers and wires, and on E18 ``wclk`` of bank 6 way 0 arrived 0.3 ps before ``rclk`` at SS (0.2 ps at FF). The macro model then returns the new word, and the macro's view has no check between its two clocks. History macros had ``wclk`` up to 6.8 ps ahead, with no showing either way that a read meets the word being written.
     - Way 0 macros take one gate for both ports, enabled by either enable, and the flow joins their two clock pins on one leaf after the tree (``SHARED_GATE``, ``join_clock_pins``). A way 1 read of the word being written is replaced by the write bypass. The history asserts that no read meets the word being written in the same cycle.
     - ``make macro-clocks-check`` on the routed engine (8 of 20 macros on one net); assertion ``read_not_on_written_word`` in every engine bench run; engine bench ``tags``
   * - G2
     - low
     - The plan said that each gate drives its pin and the macro pins sit one gate's delay behind the register leaves. On E18 each gate drove a BUFx12f leaf, the gates' clock pins arrived 30 to 86 ps ahead of the registers (166.5 to 190.9 ps) and the macro pins at 235.5 to 249.6 ps, within the registers' 220.9 to 252.9 ps. The cost moved to the enable paths and to hold cells (1,323 against 1,179 on E17), which the plan did not state.
     - The plan describes the tree as built and gives the enable paths' budget against a gate clock up to about 80 ps ahead of the macro pin.
     - engine layout's clock report; sign-off ``slack`` on the engine
   * - G3
     - low
     - The plan cited a record of the derived clock split that did not exist yet. The engine's internal latency rose to 252.9 ps against 204 to 220 ps in earlier records, and with the top unchanged flat insertion would be about 530 ps (estimate).
     - The split is derived again from ``make flat`` on the routed levels of release 1.1 and written in its run record.
     - ``make flat`` and ``make flat-margin``
   * - G4
     - none
     - Insertion inside the engine on E18 at SS: dictionary front gate clock pin at 63.7 ps, macro gates at 169.8 to 179.8 ps, macro pins at 235.5 to 247.6 ps; history gates at 166.5 to 190.9 ps, macro pins at 242.8 to 249.6 ps; all sinks within 220.9 to 252.9 ps against the engine's 380 ps.
     - No fault.
     - engine layout's clock report, ``make flat``
   * - G5
     - none
     - Enable timing into the gates at SS on E18: the history read gates' enables are combinational from history read data through 16 cells of the extension's read choice, worst slack +34.6 ps with the gate's clock about 60 to 80 ps ahead of the macro pin. Dictionary enables are registered or one OR away (+172.2 ps), history write enables +183.0 ps, the reset term +179.6 ps or more.
     - No fault.
     - sign-off ``slack`` on both revisions of the engine
   * - G6
     - none
     - Hold at FF on the gated leaves on E18: worst macro input +18.6 ps (``raddr_in[1]`` of bank 3 way 0, with the macro's 50 ps hold), worst gate enable +108.7 ps.
     - No fault.
     - sign-off ``slack`` at the fast corner
   * - G7
     - none
     - Scan shift: ``scan_en`` opens every gate, and the macros are written with chain data in shift as before. ``make scanshift-lz4_engine`` on E18 passed through 16 chains in 988 shift cycles.
     - No fault.
     - ``make scanshift``, ``make scanshift-margin``
   * - G8
     - none
     - First cycle after reset: the gates are open while the reset is asserted, and the sweep's writes open the write gates after it. An unknown enable before the first edge gives no read and no write, as before. The four-state check passed on the RTL and the synthesized netlist (469 cycles, 0 errors).
     - No fault.
     - ``make xcheck``
   * - G9
     - none
     - The margin revision's new engine flops join entry and hold gates or registers beside them, never a macro gate, whose outputs clock no register. The margin patch applies to the changed RTL and its port traces at margin 1 equal the reference (22,185 transfers).
     - No fault. The margin revision's ECO runs again on the new base layouts.
     - ``make margin-layout``, ``make porttraces-margin``, ``make porttraces-netlist-margin``
   * - G10
     - none
     - The gates change no port: a macro reads and writes only in a cycle whose enable is high and holds its read data until the next read. The port traces of the changed RTL equal the reference (22,185 transfers of six engines). The gates are latch-based, their enables timed at both corners, and ``scan_en`` is held at 0 in ``func``.
     - No fault.
     - ``make porttraces-compare``, ``make porttraces-netlist``
   * - G11
     - none
     - The view charges 1.345 pJ an edge, 3.36 mW a clock pin at full rate. With the workload's enable activity the saving is 43.7 to 66.3 mW an engine, against the plan's "about 60 mW".
     - No fault.
     - sign-off ``power`` on both levels
   * - F1
     - medium
     - At the deep level an engine took four words in nine cycles, not one every two. A lookup round issues only while the next word is at the head of the four-word edge FIFO, and ``in_ready`` rises only while at most one word stays in it. With one word leaving every two cycles the three-cycle link lets the FIFO run empty once every four words, and a 4 KB deep block took 1,147 cycles for its words (3,527 bytes per 1000 cycles over five blocks).
     - A fifth FIFO entry, used at the deep level alone, with the ready rule of three free entries unchanged.
     - engine bench ``deep`` (deep blocks back to back from a sender that sends whenever allowed: every word within two cycles a word of its block's first, every block within 1,044 cycles, figure ``deep_block_cycles``)
   * - F2
     - low
     - A match 4,059 to 4,084 bytes back at window code 3 reads a ring word 507 to 511 words behind the newest. The ring still holds it, because a block's own words are never overwritten while it arrives, but the extension tracker's assertions ``reference_current`` and ``start_reference_current`` allowed fewer than 509 and 510 words and stopped the simulation.
     - Both bounds are the ring's 512 words, which still catch a beat of the next block that overwrites a word the tracker reads.
     - engine bench ``extension`` (set ``far``: such matches at the normal and the fast level, each block right behind the one before, output equal to the reference model)
   * - F3
     - high
     - A pulse of ``rst_n`` that the core samples low at two ``clk`` edges and ``hclk`` at none resets the core's half of the crossings alone, since the hclk half saw ``rst_n`` only through a synchronizer of the pin. The first copy after it then does not count as a change, the level controller keeps the decisions of the reset values, and with ``CONTROL`` forcing normal the first block of every engine is compressed deep with a 4 KB window. The counter copies keep their old values. An ``hresetn`` pulse between two ``clk`` edges does the same the other way. Where the hclk half did take the reset, the clk half could still leave reset before the hclk half's flops had taken theirs and load the copy that was in flight before the pulse, with the same result.
     - Each synchronized reset also raises a request, once per reset and only from an idle handshake, that holds the other domain's half in reset until the request has been withdrawn there, and its own half until its answer has been withdrawn too. Each domain's synchronized reset is also synchronized into the other domain and holds the other half in reset until two of that half's edges after it has ended, which covers a reset of both domains, where the requests are cleared. So neither half leaves reset before the other half's flops have taken their reset. A reset of 6 ``hclk`` cycles or more ends its request inside the reset, so it delays nothing.
     - top bench ``core_reset`` (1.6 ns ``rst_n`` pulses between two ``hclk`` edges, blocks right after and 2000 cycles after, each at the forced level; then 24 pulses of one or two ``clk`` edges and no ``hclk`` edge at different points of the register copy handshake, ``CONTROL`` forcing fast or normal at depth 0, a block on every slot at the first credits, every block at the forced level with its window) and ``ahb_reset`` (0.4 ns ``hresetn`` pulses around one ``hclk`` edge between two ``clk`` edges: reset values then in the core and a first counter read of 0 with no traffic; then six pulses while ``m_axis`` is stalled, so that ``STALL_CYCLES`` grows in every cycle, each followed by reads until the counter is no longer 0, which must not fall below the bench's count at the pulse). On the RTL before the fix, the stalled pulses fail twice in six: a copy taken before the pulse arrives after it. ``make cdc-reset-check`` (random pulses of ``rst_n``, ``hresetn`` or both against the crossings alone, at the interface's clocks and at other clock pairs) checks the order of the halves' exits from reset and the first copy after each pulse.
