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

The margin revision reads 135.18 mW on E20-M (register files 107.07, sequential 11.21, combinational 11.28, clock tree 5.63, leakage 2.73) and 841.71 mW on T31-M (the top's own cells 30.62, six engines 811.08).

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
       changed (670 added, 108 removed), no tapped net isolated. Kept. The
       margin top's whole run then failed ``electrical`` (see below).
   * - E21-M, T32-M
     - the engine's ECO puts a buffer at each input that the base leaves
       unread (``in_level[5:4]``), for the new loads
     - E21-M +11.0 / 0 / +5.2 ps, ``in_level[4]`` 1.0 fF and 320 ps in its
       view; T32-M -12.0 ps after isolating 7 tapped nets in 3 rounds (the
       top's ECO had also buffered ``ahb_hwdata[1:0]`` in a first version,
       -12.2 ps), -13.9 ps with 6 rounds and a BUFx4f as the isolating
       buffer, all on ``u_sequencer.lane_busy[4]`` to ``assembly_dest[77]``.
       Not kept: the ECO stage is as in the release run.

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

The margin top's whole run on T31-M failed ``electrical``::

    FAIL  electrical   11 of 13 items passed, 387 s
            fail slew/func/SS: 3 pins over; worst u_engine4/in_level[4] 0.3351 ns (at most 0.2861), u_engine1/in_level[4] 0.3199 ns (at most 0.2861)
            fail slew/shift/SS: 3 pins over; worst u_engine4/in_level[4] 0.3351 ns (at most 0.2861), u_engine1/in_level[4] 0.3199 ns (at most 0.2861)

The base engine reads no bit of ``in_level[7:4]``, so its view gives those
pins 0.01 fF and the default 320 ps limit, and the base flow gives them no
port buffer. The margin engine's ECO hangs the new edge FIFO flops on
``in_level[5:4]`` directly: E20-M's view gives ``in_level[4]`` 16.3 fF and the
286.0 ps limit of those loads. The top's ECO may change neither the base nets
from the dispatcher's ``in_level[5:4]`` flops nor their drivers, and on T31-M
those wires give up to 335.1 ps. On T28-M2 in release 1.0 the same pins passed.
The fix that was tried (E21-M, T32-M above) cleared the pins but cost the
margin top 12 to 14 ps of setup, so the miss is listed in ``signoff/pending``
with its figures, and the margin top's whole run was made again with that
row (below). A fix that keeps both would buffer the base nets into the
engines' ``in_level[5:4]`` at the top's ECO as well; it was not tried.

Third freeze
------------

The RTL was frozen a third time at commit ecfd977 (``rtl/`` has not changed
since). Its change against the second freeze is the macro clock gates with
their wrapper parameter, the history assertion and the ``POSITIONS`` check.
The engines' port traces on the sustained workload equal the second freeze's
reference (``tests/cases/port_traces_lanes``) cycle for cycle: 22,185
transfers of six engines on the RTL (``make porttraces-compare``) and on
E20's final netlist (``make porttraces-netlist``), and at margin 1 on the
margin revision's RTL and E20-M's final netlist.

Release run
-----------

``make signoff PNR_THREADS=8 THREADS=8 SIGNOFF_ARGS=--record`` on a fresh
clone at commit 67c43b9 with an empty build folder, started at 02:04 UTC. The
four final DEFs equal those of the working build (SHA-256 776c55b1 E20,
d0a4fe9c T31, ede696f6 E20-M, d94569a5 T31-M). Layouts took until about
02:20, the engine's whole run until 02:34, the top's until 03:25 and the
margin engine's until 03:39. The margin top's whole run failed
``electrical`` (above), and the make was stopped at 04:00 during that run's
last checks. In the same clone, after ``git pull`` to commit 18be1c8, which
adds the slew rows to ``signoff/pending`` and changes no source, layout
script or sign-off configuration beyond that, the margin top's whole run was
made again (``signoff run signoff/esterhazy_cmp_margin.toml -j 8 --record``,
04:22 to 05:21) and ``make -k signoff-checks THREADS=6 PNR_THREADS=6`` ran
beside it (04:23 to 04:52). A ``make signoff`` from a clean checkout of
a commit after 18be1c8 was not run.

Whole sign-off runs, 8 threads each, with ``--record`` (figures in
``runs/signoff.csv``, written by these runs, and in ``runs/signoff_runs.csv``,
``make signoff-figures``)::

    SIGNOFF PASS lz4_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup +9.4 ps, hold +5.2 ps, 135.1 mW, drop 0.25%, mutants 29 of 30 (survivor 26), control 20 of 20
    SIGNOFF OPEN esterhazy_cmp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
      OPEN ir: drop/VDD 3.5759 %, drop/VSS 3.6146 % (at most 2.5), at u_engine2 [open: tool: ...]
      setup +15.3 ps, hold +7.0 ps, 841.2 mW, mutants 29 of 30 (survivor 5), control 19 of 20 (survivor 109)
    SIGNOFF PASS lz4_engine-margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      setup +8.7 ps, hold +5.1 ps, 135.2 mW, eco_cells_pct 0.41, mutants 29 of 30 (survivor 27), control 20 of 20
    SIGNOFF OPEN esterhazy_cmp-margin (not signed off): 28 passed; open: ir, electrical; not applicable: antenna, rebuilt, faults, record
      OPEN electrical: slew/func/SS and slew/shift/SS, 3 pins over, worst u_engine4/in_level[4] 0.3351 ns (at most 0.2861) [open: miss: ...]
      OPEN ir: drop/VDD 3.578 %, drop/VSS 3.6169 % (at most 2.5), at u_engine2 [open: tool: ...]
      setup +12.9 ps, hold +7.1 ps, 841.7 mW, eco_cells_pct 0.94, mutants 29 of 30 (survivor 5), control 20 of 20

Mutant 5 of the top takes the reset term out of the enable of
``u_engine4.u_dictionary.g_bank[6].u_way1``'s read gate. No port shows it: a
macro that is not read gives the same data whether its clock runs or not, so
the gate's state in reset is seen only inside, where the locked testbench
does not look. ``make gate-reset-check`` (``scripts/gate_reset/``, added
after the run) holds every register-file clock gate of the engine open while
the reset is asserted. It passes on the RTL and fails on the mutant (way 1
read and history read gates closed in all 8 cycles of reset, exit 1).

The project's checks in the release build (``make -k signoff-checks``, at
18be1c8, exit 0) all passed: both levels' own equivalence proofs in two steps
(base and margin, EQUIVALENT); scan shift (engine 16 chains in 988 shift
cycles, top 17 chains in 6,274; margin 999 and 6,340); the four-state check
of both levels on RTL and netlist; port traces on RTL and final engine
netlist of both revisions (22,185 transfers equal); floorplan checks of both
levels; bumps; SLVT 16.4% and 6.9%; ``make positions-check``; ``make
macro-clocks-check`` on both engine revisions (8 of 20 macros on one net);
loop margin +34.8 ps (E20) and +34.9 ps (E20-M); ``make flat`` (setup
+4.5 ps, hold +5.3 ps, clk 502.0 / 46.1 ps, hclk 193.0 / 2.7 ps) and ``make
flat-margin`` (+1.8 / +5.2 ps, 502.7 / 45.8 ps); ``make ir-spread`` and
``make ir-spread-margin`` (0.82% VDD, 0.95% VSS; 1.08% and 1.20% with the
engine's 0.25%); ``make port-budgets`` (thinnest 6.3 ps, hold side of
``u_engine1/out_keep[14]``). ``make gate-reset-check`` was part of that
make as well (GATE RESET PASS).

CI
--

``.ci/run`` on another clean clone at commit eb62729, as root with an empty
HOME, beside the release run: ``23 passed, 0 failed``, 36 min 36 s, exit 0.
The gate reset step came after it.
