Release 1.0: make signoff from a clean checkout
===============================================

``make signoff PNR_THREADS=8 THREADS=8`` on a fresh clone of the repository,
with an empty build folder, under ``/usr/bin/time -v``. It synthesizes and lays
out both levels, makes the margin revision's ECO layouts on them, runs the
sign-off command whole on all four (engine, top, margin engine, margin top, one
after the other) and then the project's own checks of both revisions. Three
attempts were made; the third is the release run, followed by one whole run
of the margin top that wrote its figures as the record.

First attempt: commit e311f4d
-----------------------------

Started at 10:35 UTC, ended at 12:18 with exit status 2. The layouts repeated
E17, T28 and E17-M exactly (final DEF SHA-256 239714e3, 6d8622ad and f6cb9ff4,
as in the earlier runs). What failed:

- The margin top came out with 51,008 synthesized cells against the 51,427 of
  the recorded T28-M. The recorded T28-M's synthesis had read an earlier view
  of E17-M; synthesized on the current view, or without one, the margin top
  has 51,008 cells. Its ECO changed 1.06% of the cells and ended at -4.1 ps
  setup in its own stage; ``make flat-margin`` failed at -4.1 ps on the path
  from ``u_sequencer.lane_busy[3]`` to a word clock gate's enable. The ECO's
  new cone had hung a load on ``lane_busy[3]``'s output, which slowed a base
  path that the ECO's repair may not change.
- The margin engine's whole run failed on ``files.synth``: make had deleted
  ``build/margin/lz4_engine/synth.v`` as an intermediate file. The margin top's
  whole run therefore did not run, and ``make ir-spread-margin``, which reads
  it, failed as a consequence.
- The Makefile read its list of the engine's views once, when make started,
  before any view existed. The checks after the sign-off runs therefore found
  the top's synthesis out of date, synthesized the top again without the
  engine's view and floorplanned it anew: ``make bumps-check`` failed and the
  top's own equivalence proof ended INCONCLUSIVE.

Everything else passed: the engine SIGNOFF PASS (29 checks), the top SIGNOFF
OPEN with 29 checks passing and only the listed ir rows open (5.08% and
5.14%), flat timing of the base (+9.2 / +3.6 ps), both spread estimates of the
base top's drop (0.75% / 0.94%), the port budgets, the port traces on RTL and
netlist of both revisions, scan shift, the four-state check, the floorplan
checks, the margin equivalences and the engine's loop margin (+54.4 ps on E17,
+49.2 ps on E17-M).

Fixes:

- c0a0ec0: the list of engine views is read when the top's synthesis runs;
  the margin top's synthesis waits for the margin engine's slow view; the
  margin synthesis netlists are kept.
- 452cbb3: the ECO stage isolates a tapped base net. Where a path still misses
  after the repair, each base net on it that the ECO tapped gets a new buffer
  beside its driver, which takes over the loads that the ECO added, and the
  repair runs again (plan, "Margin revision"). On the engine nothing is
  isolated and E17-M is unchanged; on the top one net is
  (``u_sequencer.lane_busy[3]``). This margin top is T28-M2.

Second attempt: commit 452cbb3
------------------------------

Started at 12:19 UTC. Its layouts matched those of the third attempt below and
the engine's whole run gave SIGNOFF PASS (29 checks). The run stopped with the
machine during the top's whole run; nothing else of it is kept.

Release run: commit 2044ed9
---------------------------

Started at 15:12 UTC on a new machine with an empty build folder, ended at
18:43 with exit status 2 (3 h 30 min, at most 16.5 GB resident). Layouts took
until about 15:28, the engine's whole run until 15:41, the top's until 16:48,
the margin engine's until 17:07, the margin top's until about 18:09, and the
project's checks the rest.

Layouts. All four final DEFs equal those of the earlier runs byte for byte
(SHA-256 239714e3 E17, 6d8622ad T28, f6cb9ff4 E17-M, ae6dab14 T28-M2; T28-M2's
earlier copy is the same stage's at 452cbb3). Flow figures after extraction:

.. list-table::
   :header-rows: 1

   * - layout
     - WNS / TNS / hold (ps)
     - cells
     - ECO share (own count, limit 2%)
   * - E17
     - +18.5 / 0 / +7.1
     - 61,442
     -
   * - T28
     - +4.9 / 0 / +6.5
     - 71,918
     -
   * - E17-M
     - +8.2 / 0 / +7.1
     - 61,646
     - 0.48%
   * - T28-M2
     - +4.9 / 0 / +6.5
     - 72,459
     - 1.06% (651 added, 110 removed, 1 moved)

Whole sign-off runs, 8 threads each, one after the other (figures also in
``runs/signoff_runs.csv``, ``make signoff-figures``)::

    SIGNOFF PASS lz4_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      setup +24.3 ps, hold +6.9 ps, 192.1 mW, drop 0.34%, mutants 29 of 30 (survivor 26), control 20 of 20
    SIGNOFF OPEN esterhazy_cmp (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
      OPEN ir: drop/VDD 5.0827 %, drop/VSS 5.1383 % (at most 2.5), at u_engine2's centre [open: tool: ...]
      setup +15.3 ps, hold +6.5 ps, 1,183.4 mW, mutants 30 of 30, control 19 of 20 (survivor 108)
    SIGNOFF PASS lz4_engine-margin: 30 passed; not applicable: antenna, rebuilt, levels, faults
      setup +24.3 ps, hold +6.9 ps, 192.1 mW, eco_cells_pct 0.41, mutants 29 of 30 (survivor 27), control 20 of 20
    SIGNOFF FAIL esterhazy_cmp-margin (not signed off): 29 passed; failed: record; open: ir; not applicable: antenna, rebuilt, faults
      FAIL record: eco_cells_pct: 0.89982, recorded as 0.84233 (within 0.0168)
      OPEN ir: drop/VDD 5.0851 %, drop/VSS 5.1406 % (at most 2.5), at u_engine2's centre [open: tool: ...]
      setup +15.0 ps, hold +6.5 ps, 1,183.9 mW, mutants 30 of 30, control 19 of 20 (survivor 109)

The margin top's record check compares its figures with ``runs/signoff.csv``,
the sign-off command's own record, whose rows for the margin top were written by
the run on T28-M. T28-M2 changes 0.90% of the cells by sign-off's count against
T28-M's 0.84%; every other figure was within the check's margin. The rows
were not written again before this run.

After the release run, the margin top's whole run was made again on the same build (commit 2044ed9, ``signoff run signoff/esterhazy_cmp_margin.toml -j 8 --record``, 18:46 to 19:52 UTC), which writes its figures into ``runs/signoff.csv`` in place of T28-M's::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=51002 ... power_mw=1183.9 period_ns=0.8 setup_slack_ns=0.015025 hold_slack_ns=0.006508 ... eco_cells_pct=0.89982
    SIGNOFF OPEN esterhazy_cmp-margin (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Every other check gave the same result as in the release run. The release commit holds the new rows, so a run without ``--record`` there compares T28-M2 with its own figures; such a run was not made.

The ir rows of both tops were tried again and read as before; the reasons in
``signoff/pending`` were written on T28 and T28-M and give the same figures as
T28 and T28-M2.

The project's checks after the sign-off runs all passed:

- Margin revision: both levels' own equivalence proofs against the patched RTL
  EQUIVALENT; scan shift through the changed chains (engine 16 chains, 996
  shift cycles; top 17 chains, 6,322); port traces at margin 1 on RTL and on
  E17-M's netlist, 3,504 to 3,892 transfers an engine, all equal; loop margin
  +54.4 ps on E17 and +49.2 ps on E17-M; ``make flat-margin`` FLAT PASS
  (setup +9.2 ps, hold +5.5 ps, clk insertion 496.9 ps and skew 44.7 ps, hclk
  179.3 ps and 3.9 ps); ``make ir-spread-margin`` IR SPREAD PASS (0.75% VDD,
  0.94% VSS; 1.09% and 1.28% with the engine's 0.34%).
- Base: bumps equal to the floorplan's source list; SLVT 17.0% (E17) and 6.9%
  (T28) against 32%; both levels' own equivalence proofs EQUIVALENT; floorplan
  checks of both levels (channels 5.42 um, every scan flop on a chain); the
  four-state check of both levels on the RTL and the synthesized netlist; scan
  shift (16 chains, 988 shift cycles; 17 chains, 6,274); port traces on RTL and
  on E17's netlist, all equal; ``make flat`` FLAT PASS (setup +9.2 ps, hold
  +3.6 ps, clk 496.4 / 44.6 ps, hclk 177.7 / 2.8 ps); ``make ir-spread`` IR
  SPREAD PASS (0.75% and 0.94%); ``make port-budgets`` PORT BUDGETS PASS (the
  thinnest margin 4.9 ps, hold side of ``u_engine2/out_data[16]``).

CI
--

``.ci/run`` on another clean clone at commit 2044ed9, as root with an empty HOME,
beside the margin top's whole run: ``21 passed, 0 failed``, 47 min 33 s, exit 0.

Hand-off views
--------------

``make handoff`` in the release run's build (2 min 54 s) wrote the views of both
levels of both revisions; each ``manifest.tsv`` lists 13 files and the commit
2044ed9.

Changes after the release run
-----------------------------

Commits after 2044ed9 change the records, the README and the documents, and
``runs/signoff.csv`` (T28-M2's rows from the run with ``--record``), and
the ``signoff-figures`` target, which now writes ``runs/signoff_runs.csv``
instead of ``runs/signoff.csv`` (the sign-off command's record, which the
first form would have overwritten). No source, constraint, flow script,
sign-off configuration or pending row changed.
