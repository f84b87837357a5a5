Latest runs: E23 and T38
========================

Both levels from the fourth freeze (RTL at e9e929e, with the reset requests
and the five-entry input FIFO), through every stage to GDS, with the engine's
views written one corner a session. T38 is T37 with the finish stage's input
trim. The record is release_1.2.rst.

.. list-table::
   :header-rows: 1

   * - stage
     - engine WNS / TNS / hold (ps)
     - top WNS / TNS / hold (ps)
   * - placement
     - 10.0 / 0 / -0.4
     - 56.5 / 0 / 3.0
   * - clock tree
     - 1.6 / 0 / 5.1
     - 1.8 / 0 / 5.9
   * - global route, repaired (estimate)
     - 7.0 / 0 / 6.2
     - -9.3 / -29 / 2.5
   * - detailed route, extracted
     - 19.7 / 0 / 6.3
     - 2.6 / 0 / 5.8
   * - final, after the input trim at the top
     - 19.6 / 0 / 6.3
     - 15.4 / 0 / 6.7
   * - sign-off (whole run)
     - 22.3 / 0 / 6.1, SIGNOFF OPEN on the listed goal
     - 8.6 / 0 / 6.4, SIGNOFF OPEN on the listed ir rows and on the engine level (levels)

TNS is in ps. Engine: die 188.4 x 136.1 um (core 186.2 x 133.9 um, the plan's
outline), 62.0% after repair, 62,150 cells, 18.4% SLVT, 11,783 scan flops in
16 chains of 736 or 737, 32 macro clock gates, 19 spare groups besides the
cluster of 40. Global routing left no edge short of tracks; detailed routing
closed with no violation.

Top: die 624.7 x 339.1 um (1.84 to 1), columns 16.0 and 19.9 um, spine
64.8 um, channels 5.4 um, 73,091 cells, 7.8% SLVT, 26,380 scan flops (1,626
or 1,627 in each core chain in front of the engines, 359 on chain 16), 38
spare groups besides the cluster of 32, one buffer in front of each engine's
clock pin. Global routing left 3 gcell edges short of tracks; detailed routing
closed with no violation.

Flat timing on both final netlists with their parasitics (``make flat``):

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - clk insertion / skew (ps)
     - hclk insertion / skew (ps)
   * - func, slow, setup
     - 5.5
     - 501.7 / 50.7
     - 176.6 / 2.1
   * - func, fast, hold
     - 6.3
     - 335.2 / 51.1
     - 111.0 / 2.2
   * - shift, slow, setup
     - 7,871.6
     - 501.7 / 50.7
     - 176.6 / 2.1
   * - shift, fast, hold
     - 6.3
     - 335.2 / 51.1
     - 111.0 / 2.2

The limits are 0 ps of slack, 650 ps of insertion to every flop and macro
clock pin, and 120 ps of skew.

Margin revision: E23-M and T38-M
--------------------------------

The margin revision's layouts are ECOs of E23 and T38 (``make
margin-layout``). E23-M: setup +10.4 ps, hold +6.3 ps, 62,365 cells, 0.48% of
the cells changed. T38-M, on E23-M's views, with no tapped base net isolated
and one base net (``_028255_``) released to the repair for its transition:
setup +13.4 ps, hold +6.7 ps, 73,635 cells, 1.05% changed. Both routed with no
violation. Flat timing on both (``make flat-margin``): setup +6.6 ps, hold
+6.3 ps, clk insertion 502.2 ps and skew 50.6 ps, hclk 177.2 ps and 2.4 ps,
FLAT PASS.

Release runs
------------

Release 1.2 has not been run as a clean ``make signoff``; its whole runs and
checks were made in the working build (record release_1.2.rst).
