Top: static drop under six engines, and M4 rules over the register files
=====================================================================

The first whole sign-off of the top (T21, signoff_top_whole.rst) failed ir
at 12.7% against 2.5% and drc on M4.W.3 (7,431 markers) and M4.S.2 (50).
This record covers the runs that followed, all on 8 threads in a new build
folder.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - final setup / hold (ps)
     - cells
   * - E15
     - engine: the M4-M5 vias over the register files redrawn with one row of cuts and an M4 24 nm tall (93e7e0f)
     - +15.4 / +5.2
     - 47,825
   * - T23
     - top on E15's views, grid as T22
     - +6.0 / +6.9 (flat +6.0 / +5.2)
     - 56,775
   * - T24
     - top: M8 and M9 straps of 2 um every 6.4 um a rail, bumps on a 40 um lattice (95f1918)
     - +6.6 / +3.9 (flat +6.6 / -6.1)
     - 56,467
   * - T25
     - T24 from the tree, routed edit with 12 ps more hold at the clk inputs (dbfec1d)
     - +6.6 / +7.1 (flat +6.6 / +0.3)
     - 56,501
   * - T26
     - as T25 with 20 ps (not kept)
     - -3.3 / +7.1
     - 57,038
   * - E16
     - engine: a via's M4 at a macro's pin edge ends 17 nm past its cuts (1afd8c1)
     - +15.4 / +5.2
     - 47,825
   * - T27
     - top on E16, as T25 (the layout whose sign-off is below)
     - +6.6 / +7.1 (flat +6.6 / +0.3)
     - 56,501

T23 to T26 were judged by the flow's figures and flat timing only. Flat
timing on T27 (``make flat``):

.. code-block:: text

   run          check  WNS (ps)   into engines (ps)    out of engines (ps)  clk ins./skew (ps)  hclk ins./skew (ps)
   func slow    setup  6.6        115.9 (u_engine3)    100.3 (u_engine5)    471.4 / 76.8        205.1 / 3.2
   func fast    hold   0.3        71.4 (u_engine4)     27.1 (u_engine5)     328.5 / 77.1        132.0 / 3.5
   shift slow   setup  7800.7     9315.9 (u_engine3)   9300.3 (u_engine5)   471.4 / 76.8        205.1 / 3.2
   shift fast   hold   0.3        71.4 (u_engine4)     27.1 (u_engine5)     328.5 / 77.1        132.0 / 3.5
   FLAT PASS

The flat hold misses of T24 were all stream inputs into the ingress
registers (worst ``s_axis_tdata[24]``, -6.1 ps, top alone +3.9): flat
timing references the inputs' budgets to the mean clock arrival over the
engines' registers too (there an engine leaf register at 241.6 ps at the
fast corner), later than the top's own mean. The routed edit now lowers
those inputs' minimum delay by 12 ps while it repairs. Flat hold is thin
(+0.3 ps) on T27.

M4 rules
--------

M4.W.3 forbids M4 whose height is an even multiple of the 24 nm minimum
width. Each M4-M5 via over a register file took the 96 nm height of the
macro's M4 supply pin, and the macro has no drawn layout to merge with.
E15 redraws the 5,368 such vias of an engine with one row of cuts and an M4
24 nm tall inside the pin. The flow's KLayout deck on a 40 um clip of the
engine GDS found 138 M4.W.3 markers before and none after; sign-off's drc on
T24 found none in its 366 windows.

M4.S.2 (40 nm between M4 shapes side by side): on T24, 24 markers, all at
engine x = 128.504 to 128.528 um, the pin edge of the macros at x = 128.48
um (bank 5 way 1 and the history macros beside it). An M5 strap runs over
that edge; its via (``VIA45_1_2_58_58``) had an M4 from the pin edge, 24 nm
from the ends of the router's M4 wires into the signal pins there. E16 ends
such an M4 17 nm past its cuts (V4's enclosure rule asks 11), 40 nm from
the edge.

Static drop
-----------

Sign-off's ir on T24 (``--only ir,drc``, 30 minutes for ir):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1787 s
           fail drop/VDD: 5.7413 % (at most 2.5), 40.2 mV at u_engine5 (470.664, 241.576)
           fail drop/VSS: 4.9366 % (at most 2.5), 34.6 mV at u_engine0 (109.944, 64.76)
           note: static, with ideal supplies: VDD at the 1360 points of power.sources; VSS at the 980 points of power.sources

From T21's 88.8 mV the wider M8 and M9 straps took 48 mV. The kit gives M7
to M9 0.4 ohm a square (sign-off's resistance list) and the deck allows no
M8 or M9 wider than 2 um (M8.W.5, M9.W.5), so more metal there means more
straps: 2 um every 6.4 um is 31% of each layer a rail.

The worst point is the same as on T21, the centre of an engine. The
voltage file lists each engine as one terminal at its centre, and the
current file shows where its 188 mW enter the top's grid: every one of the
engine's 25 VDD pin shapes (full-width M6 straps) carries about 9.5 mA in
its M6 beside the engine's centre line (for example M6 from x = 289.28 to
290.328 um at y = 217.276 um, 9.5 mA). Sign-off thus draws each engine's
current at the middle of each supply pin shape, all on one line, where the
engine's cells draw it over its whole area.

With no way to spread a hardened block's current in sign-off, the project's
own estimate stands in (``make ir-spread``, scripts/ir_spread): the same
static analysis in OpenROAD on the top's final DEF, with the engine's LEF
supply pins cut into 5.4 um pieces so that the same metal takes the current
in at points spread over the engine. Layer resistances are the platform's at
minimum width (M8 and M9 take M7's), each engine counts at its own sign-off
power (188.38 mW), the top's cells at an input activity of 0.1, sources at
the bump points.

.. list-table::
   :header-rows: 1

   * - run
     - engine pins
     - VDD worst
     - VSS worst
   * - own estimate on T24
     - whole, as sign-off loads them
     - 40.7 mV, 5.81%: FAIL
     - 35.5 mV, 5.07%: FAIL
   * - own estimate on T24
     - in 5.4 um pieces
     - 8.0 mV, 1.14%
     - 11.5 mV, 1.64%
   * - own estimate on T27
     - in 5.4 um pieces
     - 7.3 mV, 1.04%
     - 10.2 mV, 1.46%: IR SPREAD PASS

With the pins whole the estimate gives sign-off's figures within 1 mV, which
ties its resistances and sources to sign-off's; the same run is the check's
failure on a bad input. The estimate leaves out the engine's own grid, whose
drop sign-off puts at 0.34% on the engine alone (E14, fed at all its M6
pins). The run takes 15 minutes on one thread and is not in CI.

A first ``--only ir`` run on T22, made while build/signoff held no run of
the engine, loaded the engines with 0 W (its script lists ``u_engine0`` to
``u_engine5`` at 0.0) and passed at 0.56% without a note; the runs above
were made with the engine's whole run in place.

Whole sign-off
--------------

The engine's whole run on E16 (``signoff run signoff/lz4_engine.toml -j 4
--record``): SIGNOFF OPEN, 27 passed, open: goals (the listed block-cycle
miss); setup +21.8 ps, hold +5.2 ps, power 188.38 mW, ir 0.34%.

The top's whole run on T27 (``-j 8 --record``, 95 minutes beside the CI
run), excerpt:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 883 s
   PASS  power        4 of 4 items passed, 1602 s
           note: each lz4_engine counts with the 188.4 mW of its own run
   PASS  routing      5 of 5 items passed, 2453 s
   OPEN  ir           0 of 2 items passed, 2548 s
           fail drop/VDD: 5.7413 % (at most 2.5), 40.2 mV at u_engine5 (470.664, 241.576) [open: tool: ...]
           fail drop/VSS: 4.9366 % (at most 2.5), 34.6 mV at u_engine0 (109.944, 64.76) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 3800 s
   PASS  drc          3 of 3 items passed, 5642 s
           note: the deck ran on 366 of the die's 1829 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail lz4_engine: build/signoff/lz4_engine/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN esterhazy_cmp (not signed off): 27 passed; open: ir, levels

Setup +20.5 ps and hold +7.0 ps over all corners and both modes; clock skew
58.4 ps and latency 400 ps (the top's own registers); power 1,158.1 mW;
mutants 86.7% (control 90%), with survivors 18, 22 and 23 noted; lines
99.5%, branches 98.7%; 286,637 cells at all levels. runs/signoff.csv holds
both levels' figures of these runs.
