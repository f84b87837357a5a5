Margin revision: RTL, benches, ECO layouts and sign-off
=======================================================

The margin revision's RTL and bench changes are patches on the frozen sources
(``eco/margin.patch``, ``eco/margin_bench.patch``), applied by ``make margin-rtl``
to copies in ``build/margin``. The function runs below name the commit that
each ran on; the ECO layouts and their checks follow.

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

ECO layouts: E17-M and T28-M
----------------------------

Each level's revision is a scripted ECO on the routed base (E17, T28), made by
``make margin-layout`` with 8 threads (``flow/stages/eco.tcl``, plan by
``scripts/eco/eco_plan.py``; the method is in the plan's "Margin revision").

.. list-table::
   :header-rows: 1

   * - figure
     - engine, E17-M
     - top, T28-M (on E17-M's views)
   * - new registers, changed registers, cone cells
     - 12, 21 (``defer_length``), 235
     - 6, 13 (12 ``in_level`` bits and the crossing's change flag) and ``ahb_hrdata[1:0]``, 576
   * - base logic left without loads and removed
     - 47 cells
     - 110 cells
   * - placed, estimate: WNS / TNS / hold (ps)
     - -89.5 / -313 / -17.7
     - -489.2 / -19,247 / 5.9
   * - routed and extracted, before repair
     - -46.5 / -192 / -19.8
     - -347.1 / -1,708 / 6.5
   * - repair of the new cells
     - 30 resized, 4 hold buffers
     - 39 resized, 28 buffers
   * - final: WNS / TNS / hold (ps)
     - +8.2 / 0 / +7.1
     - +2.6 / 0 / +6.5
   * - router violations
     - 0
     - 0
   * - cells added, removed, moved, resized (``eco_changes.txt``, limit 2%)
     - 251, 47, 0, 0: 0.48%
     - 610, 110, 0, 0: 1.00%
   * - SLVT share
     - 17.0%
     - 7.0%

The top's new cones pull from registers across the spine (the crossing's
change flag compares all 69 held bits), so its new cells started far apart and
35 of them were legalized more than 12 rows from their first spot. Repair on
the extracted wires closed them with buffers on the new nets alone. The top's
worst path after the ECO ends at the new data input of ``u_dispatcher.in_level[29]``
(+2.6 ps).

The engine's loop margin at the slow corner on extracted wires
(``make margin-loop``): the match-selection loop (registers of ``u_select``) has
+54.4 ps on E17 and +49.2 ps on E17-M. The new gates stand in E5, ahead of
``u_compare``'s registers, whose worst path went from +76.3 ps to +10.2 ps.

Checks on the ECO layouts: ``make build/margin/LEVEL/equivalence.pass``
EQUIVALENT at both levels against the patched RTL; ``make scanshift-margin``
SCANSHIFT PASS (engine 16 chains, 996 shift cycles; top 17 chains, 6,322 shift
cycles, with 74 more flops on the ``clk`` chains and 4 on the ``hclk`` chain);
router DRC report empty at both levels; ``make handoff`` wrote the views of
both revisions.

Two first attempts failed and were changed:

- With ``repair_design`` free on the whole top, the routed edit buffered 827
  base nets against slew and resized 609 base cells: 2.99% of the cells changed
  (limit 2%), and a base output path lost 7 ps. Repair now may change only the
  new cells and their nets (the rest is held by don't-touch), which gave 1.00%.
- The first E17-M named its new registers with plain brackets where the base
  escapes them. Sign-off's parasitics check then found 33 chain nets with
  partial parasitics (``_009178_`` and 32 more), all ending at a new flop's
  ``SI``. The new registers now take the escaped form.

Checks seen to fail: ``scripts/eco/eco_changes.py`` with ``--limit 0.1`` on
E17-M (``ECO CHANGES FAIL: 0.50% against 0.1%``, exit 1); the equivalence
recipe with the base engine's netlist against the patched RTL ends
``INCONCLUSIVE (exit 2)``, so the target fails.

Whole sign-off of the revision
------------------------------

The margin engine's whole run (``signoff run signoff/lz4_engine_margin.toml -j 4
--record``, 24 minutes) on E17-M, with the RTL and bench patches as they stood at
commit a00c1b0::

    PASS  frozen       6 of 6 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 508 s
    PASS  slack        36 of 36 items passed, 499 s
    PASS  drc          3 of 3 items passed, 1373 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_block_cycles=527 synth_cells=52669 ... power_mw=192.15 setup_slack_ns=0.024283 hold_slack_ns=0.006945 ... eco_cells_pct=0.40716
    SIGNOFF PASS lz4_engine-margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its mutant check left two survivors: 23 (the extension tracker's window count in
``lz4_extend.sv``, line 566) and 27 (the packer's following mask in
``lz4_packer.sv``, line 477), the same lines as the base engine's 23 and 26. The
bench's timing reference, which kills 23, came after this run. An earlier attempt
of the same run failed at once, because ``build/margin/lz4_engine/final.def`` had
been removed by make as an intermediate file and the bench patch no longer
applied to the testbench; both were fixed before this run (final DEFs kept,
bench patch made again).

The top's whole run on T28-M
----------------------------

The top's whole run (``signoff run signoff/esterhazy_cmp_margin.toml -j 8
--record``, 60 minutes) on T28-M, after the margin engine's, at commit cc45803::

    PASS  frozen       6 of 6 items passed, 375 s
    PASS  slack        36 of 36 items passed, 374 s
    OPEN  ir           0 of 2 items passed, 1804 s
            fail drop/VDD: 5.0851 % (at most 2.5), 35.6 mV at u_engine2 (504.144, 67.844) [open: tool: ...]
            fail drop/VSS: 5.1406 % (at most 2.5), 36 mV at u_engine2 (504.144, 67.46) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3053 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_input_bytes_per_kcycle=47087 synth_cells=51421 ... power_mw=1183.9 setup_slack_ns=0.014671 hold_slack_ns=0.006508 ... eco_cells_pct=0.84233
    SIGNOFF OPEN esterhazy_cmp-margin (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The first attempt of this run failed on ir, because the drop rows in
``signoff/pending`` named the base configuration alone; it was stopped during
drc, the revision's own two 'tool:' rows were added (cc45803), and the run was
made again. ``make ir-spread-margin`` with E17-M's power reads 0.75% VDD and
0.94% VSS, 1.09% and 1.28% with the engine's own 0.34%, IR SPREAD PASS.

Its mutant check left 19 (the engine's ``pipeline_busy`` term) and 109 (the
reconciler's clip flag, proved in the bench notes) standing. The revision's
top bench took the timing run that catches 19 only after this run (d4c9da9),
and passes with it (14 of 14 bench items, ``--only lock,design,bench``).


T28-M2: the top's ECO with load isolation
-----------------------------------------

T28-M's synthesis had read an earlier view of E17-M. On E17-M's current view
the margin top synthesizes to 51,008 cells (51,427 in T28-M), and its ECO, made
again in the first attempt of the release run ("Release 1.0: make signoff from
a clean checkout"), ended at -4.1 ps setup: a cell of the new cone loaded
``u_sequencer.lane_busy[3]``'s output, whose base path to a word clock gate's
enable then missed, and the repair may change neither that driver nor its old
loads. The ECO stage now isolates such a net (commit 452cbb3, plan "Margin
revision"): a new buffer beside the driver takes over the loads that the ECO
added. T28-M2 is the result, made by ``make margin-layout`` in the release run
at commit 2044ed9 with 8 threads; the same stage in a separate build at 452cbb3
gave the same final DEF (SHA-256 ae6dab14).

.. list-table::
   :header-rows: 1

   * - figure
     - top, T28-M2 (on E17-M's views)
   * - cells added by the plan, base cells removed
     - 580, 110
   * - placed, estimate: WNS / TNS / hold (ps)
     - -521.6 / -4,788 / 5.9
   * - routed and extracted, before repair
     - -358.7 / -986 / 6.5
   * - repair round 1
     - 22 resized and 28 buffers against slew; 41 buffers and 91 resized for setup, which left paths missing
   * - isolated base nets
     - 1 (``u_sequencer.lane_busy[3]``, tapped by ``eco_margin_054571``), then repair round 2
   * - router violations after the incremental routing
     - 0
   * - final: WNS / TNS / hold (ps)
     - +4.9 / 0 / +6.5
   * - cells added, removed, moved, resized (``eco_changes.txt``, limit 2%)
     - 651, 110, 1 (``rebuffer8100``), 0: 762 cells, 1.06%
   * - cells, utilization, SLVT share
     - 72,459, 80.3%, 7.1%

Its whole sign-off run in the release run (record "Release 1.0: make signoff
from a clean checkout") failed on the record check alone: ``eco_cells_pct``
0.90 against the 0.84 recorded for T28-M. Made again on the same build with
``--record``, it gave::

    PASS  frozen       6 of 6 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 5.0851 % (at most 2.5), 35.6 mV at u_engine2 (504.144, 67.844) [open: tool: ...]
            fail drop/VSS: 5.1406 % (at most 2.5), 36 mV at u_engine2 (504.144, 67.46) [open: tool: ...]
    PASS  mutants      2 of 2 items passed (30 of 30; control 19 of 20, survivor 109)
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN esterhazy_cmp-margin (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup +15.0 ps, hold +6.5 ps, 1,183.9 mW, 51,002 synthesized cells by
sign-off's count, 0.90% of the cells changed by its count. In the release run
``make flat-margin`` gave FLAT PASS (setup +9.2 ps, hold +5.5 ps, clk
insertion 496.9 ps and skew 44.7 ps, hclk 179.3 ps and 3.9 ps) and ``make
ir-spread-margin`` IR SPREAD PASS (0.75% and 0.94%).
