Margin revision: RTL, benches and port traces
=============================================

The margin revision's RTL and bench changes are patches on the frozen sources
(``eco/margin.patch``, ``eco/margin_bench.patch``), applied by ``make margin-rtl``
to copies in ``build/margin``. No layout of the revision exists yet, so these runs
cover its function only. Each row names the commit that it ran on.

The E5 threshold
----------------

The first form of the threshold was ``length + margin`` with the carry taken as
"never". Synthesized alone for area with no constraints, ``lz4_compare`` grew
from 823 logic cells (215 flops) to 874, about 6 cells a lane. A lane without a
candidate never selects, so its threshold is free, and ``(length | 4) + margin``
forms it as for 4 bytes. That form took 830 logic cells, and bit 2 of every
threshold became constant. It is the form in the patch. The trial runs used the
synthesis tool on ``lz4_compare.sv`` alone and were not kept.

.. list-table::
   :header-rows: 1

   * - form of the threshold
     - logic cells of ``lz4_compare``
     - flops
   * - base, ``length + 1``
     - 823
     - 215
   * - ``length + margin``, saturated
     - 874
     - 215
   * - ``(length | 4) + margin``, saturated
     - 830
     - 207 (bit 2 constant; the project's synthesis keeps such flops)

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
     - folder
   * - margin engine, function
     - ``signoff run signoff/lz4_engine_margin.toml -j 3 --only lock,design,bench``
     - PASS, 15 of 15 runs, ``bench_block_cycles`` 527 (sources of 681bc71)
     - ``build/margin_engine_bench``
   * - margin engine, with coverage and mutants
     - the same with ``coverage,mutants`` (-j 2)
     - PASS: lines 99.6%, branches 98.5%, mutants 27 of 30 and 20 of 20 (at 8301acb)
     - ``build/margin_engine_mutants``
   * - margin top, function
     - ``signoff run signoff/esterhazy_cmp_margin.toml -j 3 --only lock,design,bench``
     - PASS, 13 of 13 runs, ``bench_input_bytes_per_kcycle`` 47,087 (at 65feaf3)
     - ``build/margin_top_bench``
   * - margin top, with coverage and mutants
     - the same with ``coverage,mutants`` (-j 3)
     - PASS: lines 99.5%, branches 98.8%, mutants 28 of 30 and 18 of 20 (at 1ed4453)
     - ``build/margin_top_mutants``
   * - base engine and top, function
     - ``signoff run signoff/LEVEL.toml -j 3 --only lock,design,bench``
     - PASS, 15 of 15 and 12 of 12 runs; ``bench_block_cycles`` 527, ``bench_input_bytes_per_kcycle`` 47,087 (engine at 75c2598 in the mutants run below, top at 1ed4453)
     - ``build/base_engine_bench``, ``build/base_top_bench``
   * - base engine, with coverage and mutants
     - ``signoff run signoff/lz4_engine.toml -j 2 --only lock,design,bench,coverage,mutants``
     - PASS: mutants 26 of 30 and 20 of 20 (at 75c2598)
     - ``build/base_engine_mutants``
   * - port traces of the revision at margin 1
     - ``make porttraces-margin``
     - ``PORT TRACES EQUAL: 22185 transfers of 6 engines, cycle for cycle`` against ``tests/cases/port_traces_lanes`` (at 16269f3)
     - ``build/checks/porttraces/margin``
   * - four-state check of the revision
     - ``make xcheck-LEVEL-rtl XCHECK_ROOT=build/margin``, and ``xcheck-LEVEL-synth`` with ``XCHECK_NETLISTS_LEVEL`` set to the revision's netlists
     - XCHECK PASS on the RTL and the synthesized netlists of both levels (at 1ed4453)
     - ``build/checks/xcheck``
   * - synthesis of both copies
     - ``make build/LEVEL/synth.v build/margin/LEVEL/synth.v`` (at 2145859)
     - engine 52,845 cells and 11,701 registers against 52,689 and 11,713; top 51,512 and 26,366 against 51,562 and 26,372
     - ``build/LEVEL``, ``build/margin/LEVEL``

Checks seen to fail
-------------------

- The revision's benches on the base RTL: the engine's ``margin`` run fails with
  24 errors, the size and the bytes of each of the 12 blocks whose margin changes
  the output (the first ``done_size 3070, the model gives 3078``), and the top's
  ``margin`` run fails with 72 errors, the first ``MARGIN reads 0x00000000,
  expected 0x00000001``.
- ``make margin-rtl`` with ``rtl/lz4_compare.sv`` changed in the line that the
  patch replaces: ``1 out of 4 hunks FAILED``, ``eco/margin.patch does not apply
  to rtl/``, exit 2.
- The port traces with ``MARGIN_RESET`` set to 2 in the copy: the bench fails on
  the model, and ``compare_traces.py`` finds the first difference of every
  engine at its first transfer (``in_level`` 0x20 against 0x10), ``PORT TRACES
  DIFFER in 6 of 6 engines``.
- Hand-made mutants of the engine's new logic, each on the ``margin`` run alone:
  no 0-to-1 rule, no saturation of the threshold, and ``block_margin`` never
  loaded. Each fails (12, 24 and 24 errors).

Mutants
-------

The first top run with mutants (on 2145859) left survivor 104: the condition of
the dispatcher's ``in_level`` load inverted, so that the register follows the
decision and the margin until the block's first word leaves instead of holding
the values of the binding. The difference shows only when the margin's copy
changes between the two. After ``rst_n`` every engine is idle and clears its
dictionary for 128 cycles with ``in_ready`` low, so the first six blocks are bound
at once and their first words leave about 100 cycles later. The ``margin`` run
now writes ``MARGIN`` in that gap and requires those six blocks to keep the old
margin. A copy of the revision with this mutant fails that run with six errors
(1ed4453).

The other top survivors (the engine's ``pipeline_busy`` term, the first stage of
the ``hclk`` reset synchronizer, bit 4 of the engine's block word count and the
reconciler's clip flag) are the ones that the top bench's notes explain. The
engine's survivors (the inverted ``pipeline_busy`` term, one bit of the
extension tracker's window count, one bit of a packer's following count) are
survivors of the base engine run on the same commit as well, where one more
packer bit survives. The revision does not touch those modules.

Not run
-------

Gate-level simulation, equivalence, structure, crossings, the frozen table,
layout, timing and decks of the revision wait for its ECO layout, and so does
the scan shift through its chains.
