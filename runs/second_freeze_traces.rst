Port traces of the second freeze
================================

With two output lanes (commits up to e015e0d) the engines' ports no longer
match the traces of the first freeze, which were recorded at ef8dce2 with one
lane. The traces of the top testbench's workload run at e015e0d are now the
reference that later engine changes must meet cycle for cycle. They are in
``tests/cases/port_traces_lanes``, and ``PORTTRACE_REFERENCE`` points there.
The first freeze's traces stay unchanged in ``tests/cases/port_traces``.

The new traces are generated files. They were written from an export of
commit e015e0d by

.. code-block:: text

   git archive e015e0d | tar -x -C TREE
   make porttraces PORTTRACE_TREE=TREE PORTTRACE_SOURCE='commit e015e0d'

and ``make porttraces-compare`` on the working tree then passes:

.. code-block:: text

   SUMMARY test=workload cycles=2735 blocks=24 compared_with_model=24 (fast 16 normal 8 deep 0) in_bytes=98304 out_bytes=78901
   BENCH PASS
   PORT TRACES EQUAL: 22185 transfers of 6 engines, cycle for cycle

Comparison with the first freeze
--------------------------------

An output line of the new traces carries its lane, so ``compare_traces.py``
does not read the first freeze's files. We compared them with a short script
that was not kept, which reads a one-lane output word as lane 0 and compares
each port on its own, and each block's words in block order (block k of an
engine on lane k mod 2). The first freeze's traces were also written again
from an export of ef8dce2 with that commit's own trace scripts, and
``compare_traces.py`` found them equal to ``tests/cases/port_traces`` (22,106
transfers). The differences below therefore come from the RTL, not from the
simulator.

.. list-table::
   :header-rows: 1

   * - engine
     - transfers (first / second)
     - first differing cycle
     - ports that differ
     - words on lane 1
     - last output word (first / second)
   * - 0
     - 3,701 / 3,701
     - 230 (output word, 2 cycles early)
     - out
     - 812
     - 2263 / 2264
   * - 1
     - 3,465 / 3,504
     - 222 (output word, 2 cycles early)
     - out, ``in_level`` of block 2, ``done_size`` of block 2
     - 697
     - 2265 / 2255
   * - 2
     - 3,875 / 3,887
     - 236 (output word, 1 cycle early)
     - out, ``in_level`` of block 2, ``done_size`` of block 2
     - 884
     - 2590 / 2452
   * - 3
     - 3,682 / 3,682
     - 238 (output word, 2 cycles early)
     - out, in cycles from 322, done cycles (+16)
     - 819
     - 2268 / 2275
   * - 4
     - 3,491 / 3,519
     - 206 (output word, 3 cycles early)
     - out, ``in_level`` of block 2, ``done_size`` and cycle of block 2
     - 749
     - 2258 / 2254
   * - 5
     - 3,892 / 3,892
     - 224 (output word, 3 cycles late)
     - out, in cycles from 838, done cycles from block 1 (+13)
     - 921
     - 2574 / 2576

Where and why they differ
-------------------------

- Every engine first differs on lane 0 in its first block, 1 to 3 cycles
  apart, while lane 1 is still idle and the input is identical. The tail was
  rebuilt for the lanes (a packer per lane with a 32-entry queue and 16 words
  of literal read-ahead, ring reads shared by the two packers), so a lone
  block's words leave at other cycles. The words and keep bytes are the same.
  The trace does not tell which part of the tail moves each word.
- Blocks alternate lanes by parity, so blocks 1 and 3 of every engine leave on
  lane 1. Every block's words equal the first freeze's except block 2 of
  engines 1, 2 and 4 (see the levels below). Lanes overlap in engines 1, 2, 3
  and 5 (1, 256, 11 and 54 cycles with both lanes valid). Engine 2's block 3
  starts to leave at cycle 1775, where the first freeze held it behind block
  2's long literal output until 2054, and the engine's last word leaves 138
  cycles earlier. Its block 2 ran at another level, though (see below), so the
  gain is not the lanes' alone.
- Engines 3 and 5 hold their input inside a block, which the first freeze
  never did on this run. Engine 3's ``in_ready`` is low in cycles 320 to 324
  and 385 to 395, engine 5's in cycles 836 to 848. Engine 3's later words and
  done reports move by 16 cycles and engine 5's by 13. A scratch run with a
  monitor on the tail shows that the sequence queue of the block's lane (32
  entries, against one queue of 64 before) comes within 4 entries of full, its
  hold level. Reconciliation then holds, the record queue fills and the tail
  drops its ready. Block boundaries keep their 10 cycles with ``in_ready``
  low. The lane rule held no word on this run. It kept engine 2's ``in_ready``
  low from cycle 2226 to 2239, after its last block, when no block was
  waiting.
- The workload forces the fast level and switches to normal by a register
  write once 49,152 bytes (half the run) are accepted. With engines 3 and 5
  holding, that point came at cycle 1167 instead of 1162, and the level
  controller saw the change at 1188 instead of 1178. The third blocks of
  engines 1, 2 and 4 were bound at 1181 to 1183, before it, so they went at
  fast (``in_level`` 0x10) where the first freeze gave normal (0x1d), and
  their output and ``done_size`` differ (3,103 to 3,409, 4,012 to 4,106 and
  3,016 to 3,237 bytes). The run has 16 fast and 8 normal blocks against 13
  and 11.
- No engine's blocks end out of order on this run. Every block's last word
  leaves after the previous block's.

What was not checked
--------------------

- The traces come from the RTL only. No netlist was traced.
- The workload holds no input by the lane rule and ends no block out of order,
  so the reference does not cover those cases.
- The comparison script and the monitor run are not in the repository. Their
  figures above can be read from the two trace folders, except the cycles with
  ``in_ready`` low, their cause and the cycles of the level switch and the
  binds, which come from the monitor runs alone.
