Latest runs: E23 and T42
========================

The engine from the fourth freeze (E23, RTL at e9e929e, whose engine part the
fifth freeze keeps) and the top from the fifth freeze (T42, RTL at a5d093b,
with the crossings' reset synchronizers), through every stage to GDS. T42 is
T38's flow with the region labels' drivers joining their loads (058d592).
The records are release_1.2.rst for E23 and release_1.3.rst for T42.

.. list-table::
   :header-rows: 1

   * - stage
     - engine WNS / TNS / hold (ps)
     - top WNS / TNS / hold (ps)
   * - placement
     - 10.0 / 0 / -0.4
     - 29.6 / 0 / 3.2
   * - clock tree
     - 1.6 / 0 / 5.1
     - 13.3 / 0 / 5.2
   * - global route, repaired (estimate)
     - 7.0 / 0 / 6.2
     - -91.6 / -1,756 / 0.3
   * - detailed route, extracted
     - 19.7 / 0 / 6.3
     - -47.1 / -708 / 5.6
   * - final, after the routed edit and the input trim at the top
     - 19.6 / 0 / 6.3
     - 6.5 / 0 / 6.9
   * - sign-off (whole run)
     - 22.3 / 0 / 6.1, SIGNOFF OPEN on the listed goal
     - 16.9 / 0 / 7.0, SIGNOFF OPEN on the listed ir rows and on the engine level (levels)

TNS is in ps. Engine: die 188.4 x 136.1 um (core 186.2 x 133.9 um, the plan's
outline), 62.0% after repair, 62,150 cells, 18.4% SLVT, 11,783 scan flops in
16 chains of 736 or 737, 32 macro clock gates, 19 spare groups besides the
cluster of 40. Global routing left no edge short of tracks; detailed routing
closed with no violation.

Top: die 624.7 x 339.1 um (1.84 to 1), columns 16.0 and 19.9 um, spine
64.8 um, channels 5.4 um, 72,003 cells, 6.9% SLVT, 26,384 scan flops (1,626
or 1,627 in each core chain in front of the engines, 361 on chain 16), 38
spare groups besides the cluster of 32, one buffer in front of each engine's
clock pin. Global routing left 7 gcell edges short of tracks; detailed routing
closed with no violation.

Flat timing on both final netlists with their parasitics (``make flat``):

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - clk insertion / skew (ps)
     - hclk insertion / skew (ps)
   * - func, slow, setup
     - 1.5
     - 496.3 / 51.5
     - 194.2 / 2.7
   * - func, fast, hold
     - 6.3
     - 321.1 / 41.2
     - 133.8 / 2.7
   * - shift, slow, setup
     - 7,839.6
     - 496.3 / 51.5
     - 194.2 / 2.7
   * - shift, fast, hold
     - 6.3
     - 321.1 / 41.2
     - 133.8 / 2.7

The limits are 0 ps of slack, 650 ps of insertion to every flop and macro
clock pin, and 120 ps of skew.

Margin revision: E23-M and T42-M
--------------------------------

The margin revision's layouts are ECOs of E23 and T42 (``make
margin-layout``). E23-M: setup +10.4 ps, hold +6.3 ps, 62,365 cells, 0.48% of
the cells changed (rebuilt with the changed ECO stage: the same DEF, netlist
and views as in release 1.2). T42-M, on E23-M's views, with no tapped base
net isolated, three base nets (``_027926_``, ``net2927``, ``net3104``)
released to the repair for their transition and one repair round on the
routed wires: setup +0.2 ps, hold +7.5 ps, 72,516 cells, 1.04% changed. Both
routed with no violation. Flat timing on both (``make flat-margin``): setup
+0.2 ps, hold +6.3 ps, clk insertion 496.7 ps and skew 51.5 ps, hclk 194.3 ps
and 2.7 ps, FLAT PASS.

Release runs
------------

Releases 1.2 and 1.3 have not been run as a clean ``make signoff``; their
whole runs and checks were made in the working build (records release_1.2.rst
and release_1.3.rst).
