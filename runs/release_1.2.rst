Release 1.2: RTL repairs of the fourth freeze
==============================================

Release 1.2 mends three faults in the RTL of release 1.1, lists the engine's
block-time misses against a new locked goal, and lays both levels and both
revisions out again. The RTL was frozen a fourth time at commit e9e929e.

Faults and fixes
----------------

Short reset pulses (design review row F3). ``rst_n`` reached the hclk half
of the crossings only through a synchronizer of the pin on ``hclk``. A pulse
of 1.6 ns just after an ``hclk`` edge is sampled low at two ``clk`` edges and
at no ``hclk`` edge, so it reset the core's half alone. The first copy after
it did not count as a change, the level controller kept the decisions that
its start event took from the reset values, and the counter copies kept their
old counts. Top bench, ``core_reset`` run, simulator, seed 1, on the RTL of
release 1.1::

    ERROR [core_reset] blocks right after a short rst_n pulse, CONTROL forcing normal: level counters grew by fast 0 normal 0 deep 6, expected 0 6 0
    ERROR [core_reset] blocks 2000 cycles after a short rst_n pulse, CONTROL forcing normal: level counters grew by fast 0 normal 0 deep 6, expected 0 6 0

A first fix (79b1443) held each domain's reset as a level until the other
half had seen it. It also held both halves for a round trip after every
reset, which moved the top's first credits after power-on by 16 cycles
against the locked top timing reference (``timing`` run: transfer 0 at cycle
0x14, reference 0x4). The fix of e9e929e keeps the pin synchronizers and adds
a request: each synchronized reset raises it once, from an idle handshake,
and it holds the other half in reset until that half has answered, and its
own half until the answer is back. A reset that lasts the round trip ends its
request inside the reset and delays nothing. The same run then passes, and
so do ``ahb_reset`` (with a 0.4 ns ``hresetn`` pulse between two ``clk``
edges) and ``timing`` against its locked reference. The ``ahb_reset`` case
also passes on the RTL of release 1.1: with no traffic, a stale counter copy
carries the same counts as a fresh one. The four request synchronizers are
listed in the top's crossings, and the reset requests, which clear the
handshakes' synchronizers with the reset of their half, under ``gated_by``.

Deep input rate (row F1). A lookup round issued only while the next word was
at the head of the engine's four-word edge FIFO, and ready rose only while at
most one word stayed in it. At one word every two cycles the three-flop link
let the FIFO run empty once every four words: 1,147 cycles for the words of a
4 KB deep block, 3,527 bytes per 1000 cycles (engine bench, ``deep`` run,
set ``deep_rate``, on the RTL of release 1.1). A cycle model of the ready
rule gives four words in nine cycles with four entries and one every two
cycles with five. The FIFO now has five entries; fast and normal blocks use
four of them as before and deep blocks all five, chosen by the level on the
block's first word (cbb1ff3: the first try took the level of every word, and
the bench's undefined level bits on other words moved the extension run's
locked port timing). The same run gives 1,040 cycles a block
(``deep_block_cycles``), 3,961 bytes per 1000 cycles.

Ring assertions (row F2). The extension tracker's assertions allowed a
reference fewer than 509 and 510 words behind the newest word, where the ring
holds 512 and keeps a block's own words. Matches 4,059 to 4,084 bytes back at
window code 3 stopped the simulation (engine bench, ``extension`` run, set
``far``). The bounds are now the ring's 512 words; no netlist changes.

Block time (goal ``bench_max_block_cycles``). Every engine bench run now
prints its worst fast or normal 4 KB block. Sign-off's goal takes the largest
over the runs: 1,042 cycles in the run ``lanes`` (a block whose lane still
sends the lane's previous block), 716 in ``drain_limit`` (38 sequences
behind a 2,020-byte literal run), 527 in ``workload``. The RTL is not changed
for it, and ``signoff/pending`` lists the miss for both revisions (plan,
"Budgets").

Fourth freeze
-------------

The RTL was frozen a fourth time at commit e9e929e. Its change against the
third freeze (7dee950) is the reset requests in ``cmp_cdc``, the five-entry
input FIFO and the two assertion bounds. The engines' port traces on the
sustained workload equal the second freeze's reference
(``tests/cases/port_traces_lanes``) cycle for cycle: 22,185 transfers of six
engines on the RTL (``make porttraces-compare``) and on E23's final netlist
(``make porttraces-netlist``), and at margin 1 on the margin revision's RTL
and on E23-M's final netlist.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - placement WNS / TNS (ps)
     - clock tree WNS / hold (ps)
     - final WNS / hold (ps)
   * - E22
     - engine at 79b1443
     - -7.3 / -27
     - +4.8 / +5.0
     - +18.9 / +5.0 (superseded)
   * - E23
     - engine at cbb1ff3 and e9e929e
     - +10.0 / 0
     - +1.6 / +5.1
     - +19.6 / +6.3
   * - T34
     - top at 79b1443 on E22
     - -47.6 / -113
     - +3.0 / +5.1
     - stopped at global routing (RTL changed)
   * - T35
     - top at e9e929e on E23
     - -158.9 / -83,177
     - -122.3 / +5.9
     - stopped in detailed routing
   * - T36
     - T35 with the reset trees left out of the region labels
     - -176.9 / -91,810
     - -223.8 / +6.9
     - stopped; change taken back
   * - T37
     - T35 with the m_axis handshake's registers in the east column
     - +56.5 / 0
     - +1.8 / +5.9
     - +8.7 / +6.7
   * - T38
     - T37 with the finish stage's input trim
     -
     -
     - +15.4 / +6.7
   * - E23-M
     - margin ECO on E23 (0.48% of cells)
     -
     -
     - +10.4 / +6.3
   * - T38-M
     - margin ECO on T38 with E23-M's views (1.05% of cells)
     -
     -
     - +13.4 / +6.7

T35: the output slice's valid and ready gates sat in the default region in
mid-spine, 300 um from their flops and from ``m_axis_tready``::

    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_output_slice.main_valid$_DFFE_PP_
    ...
         1    1.2   22.7   45.9 1116.5 v remap12148/Y (AO32x1_ASAP7_75t_SL)
    ...
                                -122.3   slack (VIOLATED)

with ``remap12148`` at x = 311.5 um and the flop at x = 603.0 um. The region
labels had put the gates between ``m_axis_tready`` and the output slice
(``_075860_``, ``_075855_`` and the cluster around them) in
``spine_u_level_ctrl``: the walk reaches them from the counters' ``stall``
register one net away, and the votes kept them there. Leaving the reset trees
out of the labels (T36) did not move them. In T37 the registers that take the
m_axis handshake outside the output slice (the counters' ``stall`` and
``out_groups``, the top's ``release_valid``) stand in the east column with
it, and placement reads +56.5 ps.

T37 met timing at the top alone (+8.7 ps), but ``make flat`` read -1.2 ps
from ``s_axis_tdata[339]`` to ``u_ingress.skid_data[339]`` (TNS -2.3 ps, two
paths): flat timing references the inputs to the mean clock arrival over the
engines' registers as well. The top's finish stage now moves hold buffers on
input paths below 15 ps of setup to the LVT cell of the same footprint while
their hold stays above 16 ps. On T37's routed database (T38) it moved 13
buffers on 6 paths; ``make flat`` then reads setup +5.5 ps and hold +6.3 ps.

Whole sign-off runs
-------------------

Each run is ``signoff run signoff/NAME.toml -j 8 --record`` (``-j 6`` for
E23) in the working build, one whole run at a time, on the layouts above:
E23 at 10:17 to 10:49 UTC, the first run on T38 from 10:57 (stopped after
``crossings`` failed on the new reset requests; the configuration now lists
them under ``gated_by``, and ``--only crossings`` passed 6 of 6 on T38 and
T38-M), T38 at 11:10 to 12:58 UTC (its ``drc`` check alone took 104
minutes), E23-M after it. ``--record`` wrote each run's figures into
``runs/signoff.csv``.

E23::

    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_max_block_cycles: 1042 (at most 528) [open: ...]
    SIGNOFF OPEN lz4_engine (not signed off): 27 passed; open: goals

Setup +22.3 ps, hold +6.1 ps, 134.7 mW (E20: 135.1), static drop 0.23%,
mutants 29 of 30 and 20 of 20, coverage 99.6% of lines and 98.9% of
branches, 53,196 cells synthesized.

T38::

    OPEN  ir           0 of 2 items passed, 2618 s
            fail drop/VDD: 3.5666 % (at most 2.5), 25 mV at u_engine2 (504.144, 67.844) [open: tool: ...]
            fail drop/VSS: 3.6053 % (at most 2.5), 25.2 mV at u_engine2 (504.144, 67.46) [open: tool: ...]
    OPEN  levels       0 of 1 items passed, 0 s
            fail lz4_engine: build/signoff/lz4_engine/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN esterhazy_cmp (not signed off): 27 passed; open: ir, levels

Setup +8.6 ps, hold +6.4 ps, 839.7 mW (T31: 841.2), input rate 47,087 bytes
per 1000 cycles, deep slot 3,971, mutants 29 of 30 and 17 of 20, coverage
99.5% of lines and 99.0% of branches. ``levels`` is open because the
engine's own run is open on its listed goal. The control mutants left
standing are 95 (``lz4_reconcile.sv:446``, the tracking comparison), 102
(``lz4_extend.sv:224``, the final step of a two-beat block end) and 109 (as
in release 1.1). 95 and 102 are new in the top's draw. The engine bench
catches both: on a copy of the RTL with each applied by hand, ``signoff run
signoff/lz4_engine.toml --only bench`` failed the run ``extension`` for 95
(watchdog) and the runs ``workload``, ``tags``, ``random``, ``zeros`` and
``stalls`` for 102. The top bench has no better test for them yet. Mutant 5 of the full draw is the read gate's reset term, as in release
1.1, which ``make gate-reset-check`` catches.

E23-M, 12:57 to 13:22 UTC::

    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN lz4_engine-margin (not signed off): 28 passed; open: goals

Setup +22.3 ps, hold +6.1 ps, 134.8 mW, static drop 0.23%, ``frozen``
passed, ``eco_cells_pct`` 0.41%, mutants 29 of 30 and 20 of 20, coverage
99.6% and 98.9%, 52,616 cells synthesized; block time 527 on the workload
and 1,042 at most (the listed goal), 1,040 for a deep 4 KB block.

T38-M, 15:01 to 16:55 UTC, later on the same build (the layouts, views and
the margin engine's whole run above unchanged), with the top bench of commit
f0bec92 (before the additions below)::

    OPEN  ir           0 of 2 items passed, 2697 s
            fail drop/VDD: 3.5686 % (at most 2.5), 25 mV at u_engine2 (504.144, 67.844) [open: tool: ...]
            fail drop/VSS: 3.6073 % (at most 2.5), 25.3 mV at u_engine2 (504.144, 67.46) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 6748 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail lz4_engine: build/signoff/lz4_engine-margin/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN esterhazy_cmp-margin (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record

Setup +9.0 ps, hold +6.4 ps, 840.2 mW (each engine at the 134.8 mW of
E23-M's run), ``frozen`` passed, ``eco_cells_pct`` 0.89%, mutants 29 of 30
and 18 of 20 (survivors 5, 95 and 102), coverage 99.5% of lines and 98.9% of
branches, input rate 47,087, deep slot 3,971; ``drc`` passed (the deck on
429 of 2,142 windows, 112 minutes). The sign-off command (version 1.6d, as
for the other runs) drew the drop again and read the same figures as the
partial run. The earlier partial runs on T38-M are superseded by this one.

Project checks
--------------

In the working build, on E23, T38, E23-M and T38-M (``make`` with the
layouts held as they are): equivalence of every final netlist with its RTL
through the synthesized netlist (eight proofs, each ``EQUIVALENT (exit 0)``),
port traces on the RTL and on both revisions' final engine netlists (22,185
transfers of six engines equal), scan shift through every chain of both
levels and revisions, the four-state check, flat timing (T38: setup +5.5 ps,
hold +6.3 ps; T38-M: +6.6 and +6.3 ps), port budgets (PASS, thinnest 0.3 ps
on the hold side of ``u_engine1/out_data[24]``), the spread drop
(``make ir-spread``: 0.78% and 0.97%, 1.01% and 1.20% with the engine's
0.23%), the loop margin (E23 +50.9 ps, E23-M +50.0 ps), SLVT shares, the
floorplan and scan checks, the macro clock, gate reset, ``POSITIONS`` and
bump checks. All passed. ``make handoff`` (``PNR_THREADS=4``, at commit
946b2e2 with a clean tree, 15:19 to 15:24 UTC) wrote 13 files for each of
the four level-revision pairs; its engine GDS has the checksum that the T38
and T38-M sign-off runs read.

Bench additions after the layouts
---------------------------------

The RTL, the layouts and the views above stay as they are; these change the
top bench (commit 30fbf74) and the CI runner.

Short ``hresetn`` pulses in traffic. The ``ahb_reset`` run gains six 0.4 ns
``hresetn`` pulses (one ``hclk`` edge, no ``clk`` edge) while ``m_axis`` is
held stalled, so that ``STALL_CYCLES`` grows in every cycle; after each
pulse the bench reads until the counter is no longer 0, and the value must
not fall below its own count at the pulse. Simulator, seed 1, ``ahb_reset``
run: on the RTL of release 1.1 (7dee950) two of the six pulses fail (a copy
taken before the pulse arrives after it, 325 read against 330 counted); on
the RTL at e9e929e all six read 13 or 14 counts above the bench's count, and
the run passes, also on the margin revision's RTL with the margin bench
patch applied. This is the ``hresetn`` half of design review row F3, which
had passed on the old RTL as well.

Runs of one value on every engine. The ``short`` run gains runs of one value
of 9 to 24 bytes at every level and window code, and 4 KB runs at the reset
window code, sent on all six slots at once so that each engine takes each
size. On copies of the RTL with the top's surviving control mutants applied
in their drawn instance alone (95 in ``u_engine2``'s reconcile tracking, 102
in ``u_engine0``'s extension final step), ``short`` fails on both (the engine
stops and the block never leaves; simulator, seed 1), where the runs
``short``, ``workload``, ``deepslot`` and ``levels`` had passed on the copy
with 95. The run takes 18,832 cycles; its watchdog is now 60,000.
``signoff run signoff/esterhazy_cmp.toml --only lock,design,bench`` on the
new bench passed 13 of 13.

CI at 946b2e2 (clean clone, empty HOME, 16:20 UTC, beside the T38-M whole
run's ``drc``): the steps now run in three lanes side by side (the benches;
the engine's synthesis and layout, then its checks beside the top's layout
and checks), each bench run in a sign-off folder of its own. The top's
bench step ran the new bench with coverage and mutants: mutants 29 of 30 and
19 of 20 (survivors 5 and 109; 95 and 102 caught), coverage 99.5% of lines
and 99.0% of branches. The margin revision's top on the same bench
(``signoff run signoff/esterhazy_cmp_margin.toml -j 8 --only
lock,design,bench,coverage,mutants`` with its own output folder, 17:04 to
17:15 UTC): 5 of 5 checks passed, mutants 29 of 30 and 20 of 20 (survivor 5),
coverage 99.5% and 98.9%. ``.ci/run`` ended ``24 passed, 0 failed`` in 38 min
45 s (69 min 11 s at 7deb416 with the steps in turn); the longest lane was
the engine's layout followed by the top's (top layout 1,208 s, its early
check 520 s), the bench lane took 1,347 s.
After c684c5f, which changes the GDS converter that the CI layouts run, CI
again on a clean clone at c684c5f with an empty HOME, with no other run
beside it (18:05 to 18:38 UTC): ``24 passed, 0 failed`` in 32 min 47 s (top
layout 966 s, its early check 508 s, the bench lane 1,258 s).
At 1101cb5 the top's early check, which reads only the placed layout,
starts once a new step ``place_esterhazy_cmp`` has placed the top, beside the
rest of its layout and checks. CI on a clean clone at 1101cb5, empty HOME, no
other run beside it (18:47 to 19:14 UTC): ``25 passed, 0 failed`` in 27 min
10 s (top placement 116 s, then its early check 598 s beside the layout's
947 s).

Layouts rebuilt from a clean clone
----------------------------------

``make signoff-layouts PNR_THREADS=8`` in a clean clone of commit 8431d46
under ``/var/cache/esterhazy/rebuild`` (17:09 to 17:36 UTC, 27 min, beside
the margin top's function checks) rebuilt both levels and the margin ECOs
from the committed files. The engine's and the top's final DEF, netlists,
SPEF and timing views, the margin engine's DEF, netlist and views, the margin
top's DEF and netlist and both ECO change lists equal the working build's
byte for byte, and so do the GDS files of E23, T38 and E23-M once the dates
in their headers are left out (compared by ``scripts/records/gds_same.py``).
The margin top's GDS did not: its three
mirrored engines stood 136 um, one cell height, below their places. The
margin rule made the engine's LEF path by replacing every ``build/`` in the
absolute path, and the clone's folder ``rebuild/`` holds one, so the reader
found no LEF for ``lz4_engine``, warned, and placed an empty dummy of no
size. The working build and CI's clones have ``build/`` once in their paths,
and the T38-M GDS that sign-off read has the engines in place. Commit c684c5f
maps the relative path before making it absolute, and the converter now
stops when a LEF is missing or a placed macro is in no LEF (seen on T38-M's
DEF: the old path stops it, a list without the engine's LEF stops it, and
the right list gives the working build's GDS but for the dates).
In the same clone at c684c5f, ``make build/margin/esterhazy_cmp/final.gds``
streamed both margin GDS files again (4 min), and
``scripts/records/gds_same.py`` reads all four GDS files of the clone equal
to the working build's (``GDS SAME``; it says ``GDS DIFFERENT``, exit 1, for
E23 against E23-M, and stops with exit 2 on a cut file).
