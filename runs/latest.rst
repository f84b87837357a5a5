Latest runs: E20 and T31
========================

Both levels from the third freeze (RTL at 7dee950, with the macro clock gates),
through every stage to GDS, with the engine's views written one corner a
session. The record is release_1.1.rst.

.. list-table::
   :header-rows: 1

   * - stage
     - engine WNS / TNS / hold (ps)
     - top WNS / TNS / hold (ps)
   * - placement
     - 14.7 / 0 / -4.7
     - 29.6 / 0 / 3.0
   * - clock tree
     - 2.0 / 0 / 5.1
     - 7.4 / 0 / 7.0
   * - global route, repaired (estimate)
     - -7.6 / -8 / 5.0
     - -4.9 / -49 / 5.1
   * - detailed route, extracted
     - 11.3 / 0 / 5.3
     - 7.5 / 0 / -12.1
   * - final, after the routed edit
     - 11.2 / 0 / 5.3
     - 10.2 / 0 / 7.1
   * - sign-off (whole run)
     - 9.4 / 0 / 5.2, SIGNOFF PASS
     - 15.3 / 0 / 7.0, SIGNOFF OPEN on the listed ir rows

TNS is in ps. Engine: die 188.4 x 136.1 um (core 186.2 x 133.9 um, the plan's
outline), 61.8% after repair, 61,642 cells, 16.4% SLVT, 11,701 scan flops in
16 chains of 731 or 732, 32 macro clock gates, 19 spare groups besides the
cluster of 40. Global routing left no edge short of tracks; detailed routing
closed with no violation.

Top: die 624.7 x 339.1 um (1.84 to 1), columns 16.0 and 19.9 um, spine
64.8 um, channels 5.4 um, 70,683 cells, 6.9% SLVT, 26,366 scan flops (1,625
or 1,626 in each core chain in front of the engines, 352 on chain 16), 38
spare groups besides the cluster of 32, one buffer in front of each engine's
clock pin. Global routing left 2 gcell edges short of tracks; detailed routing
closed with no violation.

Flat timing on both final netlists with their parasitics (``make flat``):

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - clk insertion / skew (ps)
     - hclk insertion / skew (ps)
   * - func, slow, setup
     - 4.5
     - 502.0 / 46.1
     - 193.0 / 2.7
   * - func, fast, hold
     - 5.3
     - 332.1 / 39.5
     - 132.1 / 2.9
   * - shift, slow, setup
     - 7,885.1
     - 502.0 / 46.1
     - 193.0 / 2.7
   * - shift, fast, hold
     - 5.3
     - 332.1 / 39.5
     - 132.1 / 2.9

The limits are 0 ps of slack, 650 ps of insertion to every flop and macro
clock pin, and 120 ps of skew.

Margin revision: E20-M and T33-M
--------------------------------

The margin revision's layouts are ECOs of E20 and T31 (``make
margin-layout``). E20-M: setup +11.0 ps, hold +5.2 ps, 61,847 cells, 0.48% of
the cells changed. T33-M, on E20-M's views, with no tapped base net isolated
and the two nets into ``in_level[4]`` of ``u_engine1`` and ``u_engine4``
released to the repair for their transition: setup +1.8 ps, hold +7.1 ps,
71,248 cells, 1.10% changed. Both routed with no
violation. Flat timing on both (``make flat-margin``): setup +1.8 ps, hold
+5.2 ps, clk insertion 502.7 ps and skew 45.8 ps, hclk 193.5 ps and 3.5 ps,
FLAT PASS.

Release run
-----------

All four layouts and every check above were made again by ``make signoff`` on
a clean clone at commit e7093e0, with the same final DEFs for E20, T31 and
E20-M as the first release run (record release_1.1.rst).
