Release 1.3: crossing resets of the fifth freeze
================================================

Release 1.3 mends the order in which the two halves of the register
crossings leave reset, lays the top out again in both revisions and signs it
off again. The engine does not change. The RTL was frozen a fifth time at
commit a5d093b.

The fault
---------

After a short ``rst_n`` pulse (clk edges, no hclk edge) the clk half of the
crossings left reset two ``clk`` edges after ``core_reset_seen`` rose, while
the hclk half's flops took their reset only at the next ``hclk`` edge, which
at 1.25 GHz and 400 MHz usually comes later. With a copy in flight at the
pulse, the clk half then loaded the old copy with its old change flag, so
the level controller kept the decisions that its start event took from the
reset values (deep, window code 3), and blocks bound before the hclk half's
first copy arrived left at the deep level although ``CONTROL`` forced another.

Top bench, ``core_reset`` run, simulator, seed 1, on the RTL of release 1.2
(e9e929e), with the test of 92c0bbf (24 pulses of one or two ``clk`` edges
and no ``hclk`` edge, ``CONTROL`` forcing fast or normal at depth 0, a block
on every slot at the first credits)::

    ERROR [core_reset] blocks after short rst_n pulse 6 of 1 clk edge(s), CONTROL forcing fast: level counters grew by fast 2 normal 0 deep 4, expected 6 0 0
    ERROR [core_reset] blocks after short rst_n pulse 7 of 2 clk edge(s), CONTROL forcing fast: level counters grew by fast 2 normal 0 deep 4, expected 6 0 0
    ERROR [core_reset] blocks after short rst_n pulse 11 of 2 clk edge(s), CONTROL forcing fast: level counters grew by fast 2 normal 0 deep 4, expected 6 0 0

(The test of 92c0bbf also counted, through a look inside the design, the
pulses that found the crossing's request toggle high: 13 of 24 on e9e929e,
14 of 24 on 6dbe937. Sign-off's design check refuses a bench that reaches
inside the design, so ed7914b took the count out; the pulses and the checks
are the same.)

The mend, in two steps
----------------------

6dbe937 held each half in reset until its own request had been withdrawn
(``core_side_reset_n`` also waits for ``core_reset_seen`` to fall, and
``bus_side_reset_n`` for ``bus_reset_seen``). The top bench then passes. The
project's new crossing reset check (``make cdc-reset-check``,
``scripts/cdc_reset``: the crossings alone with the top's two reset
synchronizers, 2,000 random pulses of ``rst_n``, ``hresetn`` or both, each pin
low across one edge of its own clock or more) still failed on it at the
interface's clocks: with short pulses of both resets a reset of both clears
the requests, and the clk half left reset as soon as the pin synchronizers
released it, before the hclk half's flops took the reset, so the first copy
after ``rst_n`` could still be the stale one. A short ``hresetn`` pulse also
let the clk half leave reset early once and enter it again when the request
arrived. a5d093b adds a ``cmp_reset_sync`` in each domain that synchronizes
the other domain's synchronized reset and holds this domain's half in reset
until two of its edges after that reset has ended.

``make cdc-reset-check`` on each RTL, each case 2,000 pulses (clk and hclk
periods in ns, seed)::

    case          e9e929e           6dbe937           a5d093b
    0.8/2.5, 1    FAIL errors=82    PASS              PASS
    0.8/2.5, 2    FAIL errors=79    FAIL errors=1     PASS
    0.8/2.5, 3    FAIL errors=82    FAIL errors=5     PASS
    0.8/2.5, 4    FAIL errors=60    FAIL errors=2     PASS
    2.5/0.8, 1    FAIL errors=86    FAIL errors=2     PASS
    1.0/1.0, 1    PASS              PASS              PASS
    0.8/7.9, 1    FAIL errors=966   FAIL errors=30    PASS
    5.0/0.8, 1    FAIL errors=548   PASS              PASS

On a5d093b no half left reset early in any case (the check counts such exits
even where a later entry undoes them). Eight more runs at 0.8/2.5 ns with
seeds 5 to 12 and 10,000 pulses each also passed. The largest figures over
these 88,000 pulses, in ``hclk`` cycles from the later pin's rise: the first
copy in the core 6.07 (``rst_n`` alone), 7.90 (``hresetn`` alone), 7.98 (both);
the first counter copy at ``hclk`` 7.29, 8.99 and 9.23. The longest pulse
after which a half still left later than its own synchronizer lets it was
10.82 ns for ``rst_n`` and 12.46 ns for ``hresetn``. The interface states
bounds from the handshake's edges: 8 ``hclk`` cycles for the reset values
after ``hresetn`` alone (7.96 by the edges), 9 for the core's copy and 10
for the counters after the later reset, and 6 ``hclk`` cycles of reset that
end a request inside it.

Top bench on a5d093b, seed 1: all nine runs pass (``timing`` against its
locked reference unchanged). The engines' port traces on the sustained
workload equal the reference (22,185 transfers of six engines, ``make
porttraces-compare``). ``eco/margin.patch`` and ``eco/margin_bench.patch``
apply unchanged.

Layouts
-------

The engine is E23 (and E23-M) of release 1.2: its RTL, views and layouts do
not change. Each top run below is ``make layout-esterhazy_cmp
PNR_THREADS=8`` on E23's views in the working build, and each margin run
``make margin-layout PNR_THREADS=8``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - placement WNS / TNS (ps)
     - clock tree WNS / hold (ps)
     - final WNS / hold (ps)
   * - T39
     - top at 6dbe937
     - +46.8 / 0
     - +2.7 / +7.1
     - +6.3 / +6.7 (superseded: RTL changed)
   * - T40
     - top at a5d093b
     - -204.7 / -108,838
     - -244.6 / +5.7
     - stopped in routing
   * - T41
     - T40 with wide-net drivers joining their loads' region
     - -37.8 / -38
     - -93.8 / +5.5
     - -15.3 / +7.1
   * - T42
     - T41 with every driver whose loads share one other region joining it (058d592)
     - +29.6 / 0
     - +13.3 / +5.2
     - +6.5 / +6.9
   * - T42-M
     - margin ECO on T42, with a repair round on the routed wires (aa49141)
     -
     -
     - +0.2 / +7.5

T40: the root of the output slice's select tree (an inverter under
``m_axis_tready`` and the six inverters under it, each driving 127 to 234
muxes in the east column) was labelled for the spine, since the region walk
stops at nets of more than 32 pins and the votes weigh a wide output net no
more than the input: ``m_axis_tready`` to ``u_output_slice.main_data`` missed
by 204.7 ps at placement, through a chain of buffers 300 um to mid-spine and
back. T41 moved such drivers (9 cells, then 2) and met the slice, but
``m_axis_tready`` to ``release_valid`` then went through an AND with the core
reset that the repair built beside a reset inverter in mid-spine, whose four
loads sit in the east column: -15.3 ps after the routed edit. T42 moves every
driver whose labelled loads, ports counted beside their pins, all sit in one
other region (747, 101, 38 and 21 cells in four rounds). A first try of that
rule without the ports pulled the inverter between ``main_keep[21]`` and its
output pin to the spine (``m_axis_tkeep`` -20.2 ps after the clock tree).

T42 after global routing read -28.7 ps (hold -85.5 ps) on the estimate and
-91.6 ps after its repair, on engine 5's lane 0 link FIFO to the sequencer's
lane 10 beat; after detailed routing and extraction -47.1 ps, and after the
routed edit +6.5 ps setup, +6.9 ps hold, 72,003 cells, utilization 80.3%,
SLVT 6.9%, the router's violation report empty. The engines' clock pins
arrive at 240.0 to 263.4 ps against the trunk's 270 ps, the top's ``clk``
registers at 444.8 to 486.1 ps and its ``hclk`` registers at 191.5 to
194.2 ps.

T42-M: the ECO added 584 cells and removed 117 (6_eco_placed -529.6 ps,
6_eco_routed -333.3 ps, as on T38-M before its repair). On its first run the
repair read +0.6 ps on its wires and stopped short of its 10 ps margin, since
at a positive slack more buffers cost more area than they gained, and the
finished layout read -3.1 ps at ``u_dispatcher.in_level[5]``, 180 um west of
the new logic. The ECO stage now extracts the routed wires and, while a path
misses, repairs and routes again (at most twice): one round from -2.5 ps, and
the finished layout reads +0.2 ps setup, +7.5 ps hold, 72,516 cells, no
router violation; 1.04% of the cells changed by the project's count
(``eco_changes.txt``: 630 added, 117 removed). The margin engine's ECO does
not enter the loop: E23-M rebuilt with the changed stage has the same final
DEF, netlist and slow view (SHA-256); its GDS differs in the header's dates.

Project checks
--------------

In the working build on T42, T42-M, E23 and E23-M, after the layouts above
(22:32 to 23:00 UTC, ``make TARGET`` one after another beside T42's whole
run):

- ``make port-budgets``: PASS; the thinnest margin is the hold side of
  ``out_*``, 6.4 ps at ``u_engine1/out_data[30]`` (0.3 ps on T38), then
  ``in_ready`` (22.2 ps, ``u_engine4``) and ``done_*`` (23.2 ps,
  ``u_engine4/done_size[2]``) on their hold side.
- ``make flat``: FLAT PASS, setup +1.5 ps, hold +6.3 ps, ``clk`` insertion
  496.3 ps and skew 51.5 ps, ``hclk`` 194.2 ps and 2.7 ps.
  ``make flat-margin``: FLAT PASS, +0.2 ps and +6.3 ps, 496.7 ps and 51.5 ps.
- ``make ir-spread``: IR SPREAD PASS, 0.75% ``VDD`` and 0.93% ``VSS``,
  0.98% and 1.16% with the engine's 0.23%.
- ``make floorplan-check-esterhazy_cmp``: all checks passed, 26,384 of
  26,384 scan flops on chains.
- ``make slvt-esterhazy_cmp``: 6.9% (4,990 of 72,003 cells).
- Equivalence of T42's and T42-M's final netlists with their RTL through
  their synthesized netlists: EQUIVALENT in both steps for both.
- ``make bumps-check``, ``make xcheck`` (RTL and netlists of both levels),
  ``make scanshift`` (17 chains, 6,305 shift cycles) and
  ``make scanshift-margin`` (6,370), ``make gate-reset-check``,
  ``make positions-check`` and ``make cdc-reset-check``: PASS.
- ``make porttraces-margin``, ``make porttraces-netlist`` and
  ``make porttraces-netlist-margin``: 22,185 transfers of six engines equal,
  cycle for cycle.
- ``make margin-loop``: the margin engine's loop +50.0 ps, the stage after
  it +10.4 ps (E23-M); the base engine's report of release 1.2 stands
  (+50.9 ps).
- ``make ir-spread-margin`` stopped at first: it takes the margin engine's
  power from E23-M's whole run only while the GDS is the one that run read,
  and the rebuilt GDS differs in its header's dates. It ran again after
  E23-M's new whole run (below).

Whole sign-off runs
-------------------

Each run is ``signoff run signoff/NAME.toml -j 8 --record`` in the working
build, one whole run at a time, on the layouts above. E23's whole run of
release 1.2 stands: the engine's RTL, layout and GDS did not change. E23-M
got a whole run again, since its GDS was written again (the same DEF,
netlist and views; the header's dates differ) and the top's power and the
margin drop estimate take the engine's figure only from a run on the
current GDS.

T42, 22:29 to 00:15 UTC (105 min; ``drc`` 6,300 s, ``mutants`` 4,116 s)::

    SIGNOFF OPEN esterhazy_cmp (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 3.5666 % (at most 2.5), 25 mV at u_engine2 (504.144, 67.844) [open: tool: ...]
    fail drop/VSS: 3.6053 % (at most 2.5), 25.2 mV at u_engine2 (504.144, 67.46) [open: tool: ...]

Setup +16.9 ps, hold +7.0 ps, 839.1 mW (each engine at the 134.7 mW of E23's
run; T38: 839.7), input rate 47,087 bytes per 1000 cycles, 51,493 cells
synthesized, utilization 80.3%, ``drc`` 0 violations, mutants 29 of 30 and
19 of 20 (survivors 5 and 109), coverage 99.5% of lines and 99.3% of
branches. ``levels`` is open because E23's run is open on its listed goal.

E23-M, 00:17 to 00:47 UTC (30 min)::

    SIGNOFF OPEN lz4_engine-margin (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    fail bench_max_block_cycles: 1042 (at most 528) [open: as the base engine's row, ...]

Setup +22.3 ps, hold +6.1 ps, 134.8 mW, static drop 0.23%, ``frozen``
passed, ``eco_cells_pct`` 0.41%, workload blocks within 527 cycles, deep
blocks 1,040, mutants 29 of 30 and 20 of 20, coverage 99.6% of lines and
98.9% of branches. The surviving mutant is 27, the same change as E23's
survivor 26 (``plan_following_count[0]`` stuck at 1 in the packer's mask of
following glue bytes, ``rtl/lz4_packer.sv`` line 477; the margin run's list
numbers it one higher, and its 26 is a change in ``lz4_extend.sv`` that the
run ``zeros`` catches).

T42-M, 00:48 to 02:41 UTC (113 min; ``drc`` 6,828 s, slowed at first by
CI, the hand-off views and ``make ir-spread-margin`` beside it)::

    SIGNOFF OPEN esterhazy_cmp-margin (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record
    fail drop/VDD: 3.5686 % (at most 2.5), 25 mV at u_engine2 (504.144, 67.844) [open: tool: ...]
    fail drop/VSS: 3.6073 % (at most 2.5), 25.3 mV at u_engine2 (504.144, 67.46) [open: tool: ...]

Setup +16.9 ps, hold +7.3 ps, 839.6 mW (each engine at the 134.8 mW of
E23-M's run), ``frozen`` passed, ``eco_cells_pct`` 0.87%, input rate 47,087,
51,402 cells synthesized, ``drc`` 0 violations, mutants 29 of 30 and 20 of 20
(survivor 5), coverage 99.6% of lines and 99.2% of branches. ``make
ir-spread-margin`` (after E23-M's new run) reads 0.75% and 0.93%, 0.98% and
1.16% with the engine's 0.23%, IR SPREAD PASS.

CI
--

``.ci/run`` on a clean clone of commit aa49141 with an empty HOME (00:17 to
00:53 UTC, beside the whole runs of E23-M and T42-M): 26 passed, 0 failed in
35 min 51 s. The new step ``cdc_reset`` took 8 s. CI's top layout at four
threads read the same final figures as T42 at eight (+6.5 ps, +6.9 ps,
72,003 cells).

Hand-off views
--------------

``make handoff`` on E23, T42, E23-M and T42-M (00:48 to 00:55 UTC, at commit
aa49141 with uncommitted edits to documents, which the manifests record as
``-dirty``): 13 files for each of the four level-revision pairs.
