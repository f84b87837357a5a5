Release 1.1: macro clock gates
==============================

Release 1.1 gives every register-file macro clock pin a clock gate of its own,
for power (plan, "Clocks"). The macros' timing view charges a macro's energy on
every edge of ``rclk`` and ``wclk``, and in release 1.0 both clocks of every
macro ran in 95% (dictionary) or all (history) of the workload's cycles, where
the macros are read and written in 23 to 74%. The RTL was frozen a third time
with the gates, both levels were laid out again, and the margin revision's ECO
ran again on the new base layouts.

Power
-----

Sign-off ``power`` on the sustained workload (TT, activity of the bench's
``workload`` run). Release 1.0's totals come from its release run (record
"Release 1.0: make signoff from a clean checkout"). The group figures of E17
and T28 come from ``signoff run ... --only power`` on both layouts made again
from a clone at tag ``v1.0`` with 8 threads, whose final DEFs equal the
release run's (SHA-256 239714e3 and 6d8622ad); T28's run there counted no
engine, which gives the top's own cells. Release 1.1's figures come from the
whole runs of the release 1.1 run below. The top counts
each engine at its own whole run's figure, so its "own" rows are the top's
cells alone. Leakage is part of each group's figure and is also given alone.

.. list-table::
   :header-rows: 1

   * - part (mW)
     - engine E17 (1.0)
     - engine E20 (1.1)
     - top T28 (1.0)
     - top T31 (1.1)
   * - register files
     - 163.80
     - 107.07
     -
     -
   * - sequential
     - 11.13
     - 11.17
     - 13.50
     - 13.48
   * - combinational
     - 11.23
     - 11.24
     - 11.33
     - 10.89
   * - clock tree
     - 5.90
     - 5.62
     - 6.19
     - 6.23
   * - leakage (within the rows above)
     - 2.73
     - 2.73
     - 0.12
     - 0.12
   * - the top's own cells
     -
     -
     - 31.02
     - 30.59
   * - six engines at their own runs
     -
     -
     - 1,152.36
     - 810.60
   * - total (``power_mw``)
     - 192.06
     - 135.10
     - 1,183.38
     - 841.19
   * - against release 1.0
     -
     - -29.7%
     -
     - -28.9%
   * - target of release 1.1
     -
     - 153.7
     -
     - 946.7

The margin revision reads 135.18 mW on E20-M (register files 107.07, sequential 11.21, combinational 11.28, clock tree 5.63, leakage 2.73) and 841.71 mW on T33-M (the top's own cells 30.62, six engines 811.08), as on T31-M in the first release run.

Per engine the register files fall from 163.80 to 107.07 mW; 30.0 mW of
each figure is the 1.5 mW a macro that the specification assumes, which no
gate changes. The engine's clock tree, sequential and combinational power
move by less than 0.3 mW each.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - E18
     - a read gate and a write gate on every macro
     - flow +16.6 / 0 / +6.7 ps, 61,642 cells; sign-off ``--only power`` 134.6
       mW. The review (design review row G1) showed that way 0 of a bank reads
       and writes one word in the same cycle and needs the old entry, while
       its two clock pins now had separate gates and leaves (``wclk`` 0.3 ps
       ahead of ``rclk`` at SS). Replaced.
   * - T29
     - top on E18's views
     - flow +12.7 / 0 / +6.2 ps, 73,413 cells. Not carried on.
   * - E19
     - one gate for both ports of each way 0 macro
     - flow +13.0 / 0 / +6.0 ps. ``make macro-clocks-check`` failed: the tree
       builder gave each of the two pins of the 8 way 0 macros a leaf buffer
       of its own below the shared gate. Replaced.
   * - E20
     - the clock stage joins the two pins of each way 0 macro on one leaf and
       removes the other leaf buffer
     - flow +11.2 / 0 / +5.3 ps, 61,642 cells; 8 of 20 macros with both pins
       on one net. Kept.
   * - T30
     - top on E20's views
     - flow +4.3 / 0 / +6.8 ps, 72,177 cells. ``make port-budgets`` failed:
       the link registers behind ``u_engine1/out_data[57]``, ``[82]``,
       ``[27]`` and ``[56]`` needed the data up to 2.8 ps after the engines'
       hold budget allowed, while the top alone met hold. The engines'
       internal registers now spread over 31 ps (228 to 259 ps at SS), and
       the budget counts from their mean latency where the tree balances the
       top's registers to the view's. Replaced.
   * - T31
     - one BUFx4f in front of each engine's clock pin after the tree
     - flow +10.2 / 0 / +7.1 ps, 70,683 cells; port budgets pass (thinnest
       6.3 ps, hold side of ``u_engine1/out_keep[14]``). Kept.
   * - E20-M, T31-M
     - the margin revision's ECO on E20 and T31
     - E20-M +11.0 / 0 / +5.2 ps, 61,847 cells, 0.48% of the cells changed
       (251 added, 46 removed); T31-M +1.8 / 0 / +7.1 ps, 71,245 cells, 1.10%
       changed (670 added, 108 removed), no tapped net isolated. E20-M kept.
       The margin top's whole run then failed ``electrical`` (see below);
       T31-M replaced by T33-M.
   * - E21-M, T32-M
     - the engine's ECO puts a buffer at each input that the base leaves
       unread (``in_level[5:4]``), for the new loads
     - E21-M +11.0 / 0 / +5.2 ps, ``in_level[4]`` 1.0 fF and 320 ps in its
       view; T32-M -12.0 ps after isolating 7 tapped nets in 3 rounds (the
       top's ECO had also buffered ``ahb_hwdata[1:0]`` in a first version,
       -12.2 ps), -13.9 ps with 6 rounds and a BUFx4f as the isolating
       buffer, all on ``u_sequencer.lane_busy[4]`` to ``assembly_dest[77]``.
       Not kept.
   * - T33-M
     - the top's ECO releases each base net over a slew or capacitance
       limit to one more design repair (below)
     - +1.8 / 0 / +7.1 ps, 71,248 cells, 1.10% changed (673 added, 108
       removed); 2 nets released, 3 buffers. Kept: SIGNOFF OPEN only on the
       'tool:' drop rows.

The project's own equivalence proof of E20 against the RTL in one step ended
undecided twice (600 s with 4 threads, 1,500 s with 8: "no relation between
the registers was found"), where sign-off's ``equiv`` and ``rtl`` checks
passed. The RTL against the synthesized netlist proved, and so did the
synthesized netlist against E20's final netlist (28 s and 21 s in ``make
build/lz4_engine/equivalence.pass``). The proof now runs in these two steps,
both in mode replace, for every level and revision (``make equivalence``,
``make margin-checks``). Which feature of the gated design kept the
one-step search from a relation was not found: the placed netlist already
failed in one step (900 s), with the spare gates taken out or not.

Clock insertion
---------------

With the gates the tree builder places each macro gate ahead of the register
leaves and balances the macro pins with the registers, so the gates cost no
insertion. On E20 at SS the gates' clock pins arrive at 170 to 213 ps, the
macro pins at 225 to 249 ps and the registers at 228 to 259 ps from the
engine's clock pin; on T31 the engines' clock pins arrive at 254.3 to
262.0 ps, with the delay buffer. The split of the 650 ps limit therefore stays
at 270 ps for the top's trunk (262.0 ps measured) and 380 ps in the engine
(258.6 ps measured). Flat timing over both levels (``make flat``) reads
502.0 ps of insertion and 46.1 ps of skew at SS, against 496.4 and 44.6 ps in
release 1.0.

The tightest gate enable is the history read enable, which comes from history
read data through the extension's read choice: +17.5 ps at the engine flow's
last stage on E20, where the gate's clock is about 60 to 80 ps ahead of the
macro pin's.

Margin top: transition at the engines' new pins
-----------------------------------------------

The first release run's whole run on T31-M failed ``electrical``::

    FAIL  electrical   11 of 13 items passed, 387 s
            fail slew/func/SS: 3 pins over; worst u_engine4/in_level[4] 0.3351 ns (at most 0.2861), u_engine1/in_level[4] 0.3199 ns (at most 0.2861)
            fail slew/shift/SS: 3 pins over; worst u_engine4/in_level[4] 0.3351 ns (at most 0.2861), u_engine1/in_level[4] 0.3199 ns (at most 0.2861)

The base engine reads no bit of ``in_level[7:4]``, so its view gives those
pins 0.01 fF and the default 320 ps limit, and the base flow gives them no
port buffer. The margin engine's ECO hangs the new edge FIFO flops on
``in_level[5:4]`` directly: E20-M's view gives ``in_level[4]`` 16.3 fF and the
286.0 ps limit of those loads. The top's ECO held every base net and cell
fixed during its repair, and on T31-M the base wires from the dispatcher's
``in_level[5:4]`` flops gave up to 335.1 ps. On T28-M2 in release 1.0 the
same pins passed. A buffer at those pins in the engine's ECO (E21-M, T32-M
above) cleared them but cost the margin top 12 to 14 ps of setup, so the miss
was listed in ``signoff/pending`` for the first release run.

T33-M keeps E20-M and buffers at the top instead. After its repair rounds the
ECO stage reads the slew and capacitance limits and releases each base net
that breaks one, alone, to one more design repair, which may buffer that net
but change neither its driver nor its old loads; the setup and hold repair of
the new cells then runs again (plan, "Margin revision"). On the margin top it
released the nets into ``in_level[4]`` of ``u_engine4`` and ``u_engine1``
(``_027907_``, ``_028159_``), and the repair put 3 buffers on them; no net
broke a limit afterwards. On the engine it released none, and E20-M's DEF is
unchanged (SHA-256 ede696f6). T33-M: flow setup +1.8 ps, hold +7.1 ps, 71,248
cells, 1.10% changed (673 added, 108 removed), DEF SHA-256 83be03fa. A trial
``signoff run signoff/esterhazy_cmp_margin.toml --only electrical,timing`` on
it in the working build passed ``electrical`` (13 of 13 items; it failed only
on the two slew rows, which then had nothing under them), ``slack`` and every
timing check, setup +12.884 ps and hold +7.09 ps. The rows were removed, and
the second release run below signed T33-M off as a whole.

Third freeze
------------

The RTL was frozen a third time at commit 7dee950 (``rtl/`` has not changed
since). Its change against the second freeze is the macro clock gates with
their wrapper parameter, the history assertion and the ``POSITIONS`` check.
The engines' port traces on the sustained workload equal the second freeze's
reference (``tests/cases/port_traces_lanes``) cycle for cycle: 22,185
transfers of six engines on the RTL (``make porttraces-compare``) and on
E20's final netlist (``make porttraces-netlist``), and at margin 1 on the
margin revision's RTL and E20-M's final netlist.

Release runs
------------

First release run. ``make signoff PNR_THREADS=8 THREADS=8 SIGNOFF_ARGS=--record``
on a fresh clone with an empty build folder, on sources equal to those of
commit 8ddc080 but for the gate reset check and ``signoff/pending`` (the
commit it ran at is not in the history, whose commits of this release were
made again with the same files). Layouts about 16 minutes, the engine's whole
run 14, the top's 51, the margin engine's 14. The margin top's whole run on
T31-M failed ``electrical`` (above); with the slew rows listed it was made
again in the same build with ``--record``: SIGNOFF OPEN on ``ir`` and
``electrical``, setup +12.9 ps, hold +7.1 ps, 841.7 mW, ``eco_cells_pct``
0.94. Its figures stand in ``runs/signoff.csv``, which the second run's
record checks compared with.

Second release run. ``make signoff PNR_THREADS=8 THREADS=8`` (no
``--record``) on a fresh clone at commit e7093e0 with an empty build folder,
07:31 to 10:37 UTC (3 h 6 min 44 s, exit 0), after the ECO stage's release of
the nets over a limit and the removal of the slew rows. The four final DEFs
are E20 776c55b1, T31 d0a4fe9c and E20-M ede696f6, equal to the first run's,
and T33-M 83be03fa. Layouts took until about 07:47, the engine's whole run
until 08:03, the top's until 08:54, the margin engine's until 09:11 and the
margin top's until 10:07 (times of the final GDS and reports); the project's
checks took the last half hour. Every whole run's
record check passed against ``runs/signoff.csv``, and the runs left it
unchanged::

    SIGNOFF PASS lz4_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      setup +9.4 ps, hold +5.2 ps, 135.1 mW, drop 0.25%, mutants 29 of 30 (survivor 26), control 20 of 20
    SIGNOFF OPEN esterhazy_cmp (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
      OPEN ir: drop/VDD 3.5759 %, drop/VSS 3.6146 % (at most 2.5), at u_engine2 [open: tool: ...]
      setup +15.3 ps, hold +7.0 ps, 841.2 mW, mutants 29 of 30 (survivor 5), control 19 of 20 (survivor 109)
    SIGNOFF PASS lz4_engine-margin: 30 passed; not applicable: antenna, rebuilt, levels, faults
      setup +8.7 ps, hold +5.1 ps, 135.2 mW, eco_cells_pct 0.41, mutants 29 of 30 (survivor 27), control 20 of 20
    SIGNOFF OPEN esterhazy_cmp-margin (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
      OPEN ir: drop/VDD 3.578 %, drop/VSS 3.6169 % (at most 2.5), at u_engine2 [open: tool: ...]
      PASS electrical: 0 pins over; worst slew u_engine1/in_level[5] 0.2572 ns (at most 0.2946) at SS
      setup +12.9 ps, hold +7.1 ps, 841.7 mW, eco_cells_pct 0.94, 71,248 cells, mutants 29 of 30 (survivor 5), control 20 of 20

The top's drop rows were tried again with the sign-off command of this
release run (1.6d) before it: ``--only ir`` on T31 in the working build read
3.5759% and 3.6146%, as before, so the 'tool:' rows stay.

Mutant 5 of the top takes the reset term out of the enable of
``u_engine4.u_dictionary.g_bank[6].u_way1``'s read gate. No port shows it: a
macro that is not read gives the same data whether its clock runs or not, so
the gate's state in reset is seen only inside, where the locked testbench
does not look. ``make gate-reset-check`` (``scripts/gate_reset/``) holds
every register-file clock gate of the engine open while the reset is
asserted. It passes on the RTL (32 gates open in 8 cycles of reset) and fails
on the mutant (way 1 read and history read gates closed in all 8 cycles of
reset, exit 1).

The project's checks of the second run (``make -k signoff-checks`` within
``make signoff``) all passed: both levels' own equivalence proofs in two steps
(base and margin, EQUIVALENT); scan shift (engine 16 chains in 988 shift
cycles, top 17 chains in 6,274; margin 999 and 6,340); the four-state check
of both levels on RTL and netlist; port traces on RTL and final engine
netlist of both revisions (22,185 transfers equal); floorplan checks of both
levels; bumps; SLVT 16.4% and 6.9%; ``make positions-check``; ``make
macro-clocks-check`` on both engine revisions (8 of 20 macros on one net);
``make gate-reset-check``; loop margin +34.8 ps (E20) and +34.9 ps (E20-M);
``make flat`` (setup +4.5 ps, hold +5.3 ps, clk 502.0 / 46.1 ps, hclk 193.0 /
2.7 ps) and ``make flat-margin`` on T33-M (+1.8 / +5.2 ps, 502.7 / 45.8 ps,
hclk 193.5 / 3.5 ps); ``make ir-spread`` and ``make ir-spread-margin`` (0.82%
VDD, 0.95% VSS; 1.08% and 1.20% with the engine's 0.25%); ``make
port-budgets`` (thinnest 6.3 ps, hold side of ``u_engine1/out_keep[14]``).

CI
--

``.ci/run`` on another clean clone at commit e7093e0, as root with an empty
HOME, beside the second release run: ``24 passed, 0 failed``, 38 min 47 s,
exit 0.

Third release run
-----------------

``make signoff PNR_THREADS=8 THREADS=8`` (no ``--record``) on a fresh clone at
commit 03506bf (records only after e7093e0) with an empty build folder, on
another build machine (15 cores, 47 GB), 14:04 to 18:32 UTC (4 h 27 min, exit
0); ``.ci/run`` ran beside it for its first 54 minutes. The four final DEFs
equal the second run's (E20 776c55b1, T31 d0a4fe9c, E20-M ede696f6, T33-M
83be03fa), and so does every figure below the second run's summary above:
E20 and E20-M SIGNOFF PASS (29 and 30 checks; setup +9.4 and +8.7 ps, hold
+5.2 and +5.1 ps, 135.1 and 135.2 mW, eco 0.41%), T31 and T33-M SIGNOFF OPEN
on ``ir`` alone (drop 3.5759% / 3.6146% and 3.578% / 3.6169%, the 'tool:'
rows; setup +15.3 and +12.9 ps, hold +7.0 and +7.1 ps, 841.2 and 841.7 mW,
eco 0.94%, ``electrical`` 13 of 13). Every record check passed against
``runs/signoff.csv``, which the run left unchanged. The project's checks all
passed with the second run's figures: flat +4.5 / +5.3 ps (T31) and +1.8 /
+5.2 ps (T33-M), insertion 502.0 and 502.7 ps, skew 46.1 and 45.8 ps; spread
drop 0.82% / 0.95%; port budgets thinnest 6.3 ps (``u_engine1/out_keep[14]``);
loop margin +34.8 / +34.9 ps; port traces 22,185 transfers equal on RTL and
final engine netlists of both revisions; equivalence in two steps EQUIVALENT
at both levels and revisions. ``make handoff`` afterwards wrote 13 files for
each of the four level-revision pairs.

CI on that machine: ``.ci/run`` on another clean clone at commit 03506bf, as
root with an empty HOME, beside the third release run: ``24 passed, 0
failed``, 53 min 56 s, exit 0.

Fourth release run, cut short
-----------------------------

``make signoff PNR_THREADS=8 THREADS=8`` (no ``--record``) on a fresh clone at
commit 93a6c4c (records only after e7093e0) with an empty build folder, on a
new build machine of the same kind (15 cores, 47 GB), from 19:55 UTC;
``.ci/run`` ran beside it for its first 78 minutes. It was made to try the
'tool:' drop rows again with the sign-off command on this machine (signoff
1.6d, as in the second and third runs). The four final DEFs equal the second
and third runs' (E20 776c55b1, T31 d0a4fe9c, E20-M ede696f6, T33-M 83be03fa).
Three of the four whole runs finished, with the third run's figures:

- E20 (20:28 to 21:00): SIGNOFF PASS, 29 checks; setup +9.4 ps, hold +5.2 ps,
  135.1 mW, drop 0.25%, 61,642 cells routed; record check passed.
- T31 (21:00 to 23:12): SIGNOFF OPEN, 29 pass, open only on ``ir``: drop/VDD
  3.5759% (25.0 mV) and drop/VSS 3.6146% (25.3 mV), both at u_engine2's
  centre, the same figures as before; setup +15.3 ps, hold +7.0 ps,
  841.2 mW; record check passed.
- E20-M (23:13 to 23:50): SIGNOFF PASS, 30 checks; setup +8.7 ps, hold
  +5.1 ps, 135.2 mW, eco 0.41%; record check passed.

The margin top's whole run (T33-M) started at 23:51 and was stopped at the
end of the working session, before its verdict, with the project's checks
that follow it; on the third run's pace it needed about two more hours. Its
figures stand on the second and third runs above.

CI on that machine: ``.ci/run`` on another clean clone at commit 93a6c4c, as
root with an empty HOME, beside the fourth release run: ``24 passed, 0
failed``, 77 min 52 s, exit 0.
