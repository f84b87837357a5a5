Block cycles: the candidates
============================

A 4 KB block at the fast and normal levels must be done within 528 cycles of its first word. Today's engine takes up to 931 cycles on the bench's workload run and 971 on its random run (run Q64 below). Two effects add up to that.

- LZ4 writes a literal run's length before its literals, so a run can leave only once it has ended, and then at 8 bytes a cycle over the 64-bit link. The sequences that close meanwhile, the next block's included, wait in the packer's 64-entry queue, and the input stops while it is full. After an incompressible block the next block is held for about 400 cycles (workload block 6, which follows a mostly random block, and random block 6, which is 16-byte copies after random bytes).
- At a block boundary the next block may not overwrite ring words that the readout still needs, and the readout holds only 8 words ahead. The previous block's last run starts to leave only once its last sequence has closed, so a stream of incompressible blocks is held 11 cycles a block (random blocks 1 to 5, 535 cycles).

We judged three candidates before layout, by the engine bench's workload and random runs and by a synthesis cell count:

- one 8-byte lane with a queue deep enough for a whole block's sequences, the cost reference, built and measured at 128, 256 and 512 entries;
- one lane of 16 bytes a cycle with a 192-entry queue, which was not built and is judged by the cycle model and a cost estimate only;
- two 8-byte lanes with a 32-entry queue each, the plan's choice, which is being built. Its figures here are the model's and an estimate.

Method
------

The deep queues were built in a scratch copy of commit c5d6c5b, and those changes were not committed. Only the depth (``SEQUENCE_DEPTH`` of ``lz4_tail``) and the widths that follow from it changed: ``sequence_count``, ``sequence_use`` and the compare behind ``sequence_ok``, which were fixed at 7, 8 and 9 bits. The queue is two banks of alternate entries whose pointers wrap, so its depth must be a power of two. At 64 entries the changed RTL synthesizes to the same 41,298 cells as the unchanged RTL.

For the read-ahead we made the size of the packer's literal buffer a parameter: 16 or 32 words, that is four or eight slots a macro, with the slot taken from the word's low address bits and each macro reading its nearest needed word first. It was measured with the 512-entry queue. A buffer of 24 words is not a power of two and was not built. Each build is named by its queue depth, and by its read-ahead where that is not 8 words (Q512-16).

Each build had one synthesis (``make build/lz4_engine/synth.v`` with 4 threads) and one run of the sign-off command's design and bench checks (``signoff run signoff/lz4_engine.toml -j 4 --only design,bench``, each run with its own output folder). Every bench run passed all 13 items and took under a minute (36 to 53 s), the workload test included. Cell counts include the 20 macros (today's 41,298 are the README's 41,278 cells and the macros), which are 5,503.8 um2 of each area. The clock figure is synthesis' own estimate of the layout and is not a timing result.

The cycle model (``python3 scripts/tail_model/tail_model.py``) takes every block's sequences from the reference model. A sequence closes 9 cycles after the beat in which it ends, its bytes leave over a link of R bytes a cycle taken as a fluid, the input holds while the queue is full, and beat k of a block enters only 12 cycles after the previous block's word k, less the read-ahead, has been read. The 12 cycles are fitted to the 535-cycle case. Against the bench the model reads about 40 cycles low wherever the queue fills (893 against 931 today, 821 against 862 at 128 entries, 678 against 714 at 256) and 1 to 5 cycles low elsewhere. It leaves out the history macros' read-port conflicts and the top's output.

One lane, deeper queue
----------------------

.. code-block:: text

   Q64      workload  block 6 fast 4096 bytes: done after 931 cycles, next block after 929, in_ready low for 408, 3239 bytes out
   Q64      random    block 1 normal 4096 bytes: done after 535 cycles, next block after 533, in_ready low for 12, 4114 bytes out
   Q64      random    block 6 fast 4096 bytes: done after 971 cycles, next block after 966, in_ready low for 445, 2063 bytes out
   Q512     workload  block 6 fast 4096 bytes: done after 524 cycles, next block after 522, in_ready low for 1, 3239 bytes out
   Q512     random    block 6 fast 4096 bytes: done after 538 cycles, next block after 533, in_ready low for 12, 2063 bytes out
   Q512-16  random    block 1 normal 4096 bytes: done after 524 cycles, next block after 522, in_ready low for 1, 4114 bytes out
   Q512-16  random    block 6 fast 4096 bytes: done after 527 cycles, next block after 522, in_ready low for 1, 2063 bytes out

.. list-table::
   :header-rows: 1

   * - run
     - queue
     - read-ahead (words)
     - workload max (bench)
     - random max (bench)
     - incompressible blocks in a row (bench)
     - model, workload / random
     - cells
     - registers
     - area (um2)
     - clock estimate (ps)
   * - Q64 (today)
     - 64
     - 8
     - 931
     - 971
     - 535
     - 893 / 931
     - 41,298
     - 8,739
     - 11,685.2
     - +2
   * - Q128
     - 128
     - 8
     - 862
     - 884
     - 535
     - 821 / 841
     - 44,443
     - 11,175
     - 12,535.2
     - -3
   * - Q256
     - 256
     - 8
     - 714
     - 716
     - 535
     - 678 / 680
     - 52,792
     - 16,043
     - 14,422.4
     - -19
   * - Q512
     - 512
     - 8
     - 527
     - 538
     - 535
     - 522 / 534
     - 67,541
     - 25,775
     - 18,046.8
     - -84
   * - Q512-16
     - 512
     - 16
     - 527
     - 527
     - 524
     - 522 / 526
     - 70,136
     - 26,387
     - 18,461.0
     - -32
   * - Q512-32
     - 512
     - 32
     - 527
     - 527
     - 524
     - 522 / 522
     - 72,978
     - 27,607
     - 19,027.3
     - -158
   * - not built
     - 512
     - 24
     -
     -
     -
     - 522 / 522
     -
     -
     -
     -

The queue stall shrinks with depth and is gone at 512 entries, where every workload block is done within 527 cycles. On the random run Q512 still gives 538 for the copies block and 535 for blocks 1 to 5, all with the input held 12 cycles: what remains is the ring rule, which does not depend on the queue. A read-ahead of 16 words removes it (524 to 527, input held 1 cycle), and 32 words gains nothing more on these sets. Only Q512-16 and Q512-32 meet 528 on both runs.

The price is about 58 cells and 14 um2 a queue entry (26,243 cells more for 448 entries). Q512-16 has 70% more cells than today's engine, and its logic area without the macros doubles, from 6,181 to 12,957 um2. With the scan flops scaled as today's, a core at 58% would grow from about 21,400 to about 34,000 um2. Each bank's write data also fans out to 256 entries, and synthesis' clock estimate falls to between -32 and -158 ps, which we did not work on.

One lane of 16 bytes
--------------------

This candidate was not built. The figures are the model's and an estimate, and the model takes the 16 bytes a cycle as always available. In the design that rate needs two literal words a cycle from the history ring, whose macros have one read port each and serve extension first (design review rows S6 and C10). The engine's ``out_data`` would become 128 bits wide.

.. list-table::
   :header-rows: 1

   * - queue
     - read-ahead (words)
     - model, workload / random
     - cells (estimate)
     - area (um2, estimate)
     - top's share per engine (estimate)
   * - 192
     - 8
     - 522 / 533
     - about 56,400
     - about 14,560
     - about 500 cells, 72 spine wires
   * - 192
     - 16
     - 522 / 525
     - about 58,800
     - about 14,930
     - about 500 cells, 72 spine wires

In the model the workload needs 160 entries at this rate (553 cycles at 128), so 192 leaves some room.

The estimate replaces today's packer in the engine's count with one scaled from packers synthesized alone (same synthesis script, 800 ps clock, no port budgets). Those give 57.2 cells and 14.1 um2 a queue entry and 7,844 cells and 1,076 um2 for the rest of the packer. The 16-byte packer takes 192 entries and twice the rest, for its chunk plan, placement and store at 16 bytes. The top's share is the wider link FIFO, 4 words of 145 bits in place of 73. These are rough figures, good to perhaps a quarter.

.. list-table::
   :header-rows: 1

   * - unit synthesized alone
     - cells
     - registers
     - area (um2)
   * - packer, queue 64, 8 words (today)
     - 11,590
     - 3,722
     - 1,979.3
   * - packer, queue 128, 8 words
     - 15,163
     - 6,158
     - 2,877.9
   * - packer, queue 32, 8 words
     - 9,674
     - 2,502
     - 1,526.5
   * - packer, queue 32, 16 words
     - 12,141
     - 3,114
     - 1,892.8
   * - packer, queue 32, 32 words
     - 16,126
     - 4,334
     - 2,595.1
   * - top's sequencer, six lanes (today)
     - 9,745
     - 5,538
     - 2,111.8

Two lanes
---------

The chosen design is being built, and its bench and synthesis figures will replace these. The engine estimate replaces today's packer with two packers of a 32-entry queue, synthesized alone as in the table above. It leaves out the lane control, the second output register and the ring-read arbitration. At the top six more lanes add link FIFOs and beat assemblies. Today's sequencer gives about 1,620 cells and 920 registers a lane, and each engine's second lane adds 75 wires to the spine.

.. list-table::
   :header-rows: 1

   * - queue a lane
     - read-ahead (words)
     - model, workload / random
     - cells (estimate)
     - area (um2, estimate)
     - top's share per engine (estimate)
   * - 32
     - 16
     - 522 / 526
     - about 54,000
     - about 13,490
     - about 1,620 cells, 75 spine wires
   * - 32
     - 32
     - 522 / 522
     - about 62,000
     - about 14,900
     - about 1,620 cells, 75 spine wires

In the model the two lanes need no deeper queue on these sets (544 / 531 at 16 entries a lane, 528 / 526 at 24), and 16 words of read-ahead meet 528. The measured one-lane runs agree: Q512-16 and Q512-32 gave the same figures. The 32-word buffers cost about 8,000 cells an engine more than 16-word ones.

Summary
-------

.. list-table::
   :header-rows: 1

   * - candidate
     - workload max
     - random max
     - engine cells
     - engine area (um2)
     - source
   * - today: one lane, queue 64, 8 words
     - 931
     - 971
     - 41,298
     - 11,685.2
     - Q64
   * - one lane, queue 512, 8 words
     - 527
     - 538
     - 67,541
     - 18,046.8
     - Q512
   * - one lane, queue 512, 16 words
     - 527
     - 527
     - 70,136
     - 18,461.0
     - Q512-16
   * - one lane of 16 bytes, queue 192, 16 words
     - 522 (model)
     - 525 (model)
     - about 58,800
     - about 14,930
     - model, estimate; not built
   * - two lanes, queue 32 a lane, 32 words
     - 522 (model)
     - 522 (model)
     - about 62,000, and about 1,620 at the top
     - about 14,900
     - model, estimate; being built

The model's 522 stands for about 527 on the bench, as the Q512 runs show.

Not run
-------

- The 16-byte lane was not built. It has model figures and a cost estimate only, and the model ignores the ring's read ports that its drain rate would need.
- The two lanes have no bench or synthesis figures in this record.
- No candidate went through layout, timing, equivalence, coverage, mutants, the port-trace comparison or the top-level bench. The deep queue's clock misses in synthesis' estimate were not worked on.
- A read-ahead of 24 words was not built (not a power of two). The read-ahead was measured only with the 512-entry queue. The 535-cycle case is the same at every depth from 64 to 512, so we did not repeat it at 64.
- Queue depths other than 128, 256 and 512 were not built. In the model the workload needs about 384 entries (537 cycles at 352).
