Latest runs: E17 and T28
========================

Both levels from the second freeze (RTL at e015e0d, flow and constraints
unchanged since), through every stage to GDS, with the engine's views written
one corner a session. The record is lanes_closure.rst.

.. list-table::
   :header-rows: 1

   * - stage
     - engine WNS / TNS / hold (ps)
     - top WNS / TNS / hold (ps)
   * - placement
     - 4.6 / 0 / -5.5
     - 45.7 / 0 / 3.0
   * - clock tree
     - 3.1 / 0 / 5.9
     - 4.6 / 0 / 5.6
   * - global route, repaired (estimate)
     - 9.3 / 0 / 7.1
     - -27.0 / -2,381 / 3.0
   * - detailed route, extracted
     - 18.6 / 0 / 6.4
     - -4.8 / -5 / 3.6
   * - final, after the routed edit
     - 18.5 / 0 / 7.1
     - 4.9 / 0 / 6.5
   * - sign-off (whole run)
     - 24.3 / 0 / 6.9, SIGNOFF PASS
     - 15.3 / 0 / 6.5, SIGNOFF OPEN on the listed ir rows

Engine: die 188.4 x 136.1 um (core 186.2 x 133.9 um, sized at 58%), 61.8%
after repair, 61,442 cells, 17.0% SLVT, 1,179 hold cells, 11,701 scan flops in
16 chains of 731 or 732. Global routing left no edge short of tracks; detailed
routing closed with no violation.

Top: die 624.7 x 339.1 um (1.84 to 1), columns 16.0 and 19.9 um, spine
64.8 um, channels 5.4 um, 71,918 cells, 6.9% SLVT, 8,733 hold cells, 26,366
scan flops (1,625 or 1,626 in each core chain in front of the engines, 352 on
chain 16). Global routing left 2 gcell edges short of tracks; detailed routing
closed with no violation.

Flat timing on both final netlists with their parasitics (``make flat``):

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - clk insertion / skew (ps)
     - hclk insertion / skew (ps)
   * - func, slow, setup
     - 9.2
     - 496.4 / 44.6
     - 177.7 / 2.8
   * - func, fast, hold
     - 3.6
     - 335.7 / 45.6
     - 114.9 / 3.0
   * - shift, slow, setup
     - 7,831.5
     - 496.4 / 44.6
     - 177.7 / 2.8
   * - shift, fast, hold
     - 3.6
     - 335.7 / 45.6
     - 114.9 / 3.0

The limits are 0 ps of slack, 650 ps of insertion to every flop and macro
clock pin, and 120 ps of skew.

Margin revision: E17-M and T28-M2
---------------------------------

The margin revision's layouts are ECOs of E17 and T28 (``make margin-layout``,
record margin_revision.rst). E17-M: setup +8.2 ps, hold +7.1 ps, 61,646 cells,
0.48% of the cells changed. T28-M2, on E17-M's views, with one tapped base net
isolated behind a new buffer: setup +4.9 ps, hold +6.5 ps, 72,459 cells, 1.06%
changed. Both routed with no violation. Flat timing on both (``make
flat-margin``): setup +9.2 ps, hold +5.5 ps, clk insertion 496.9 ps and skew
44.7 ps, hclk 179.3 ps and 3.9 ps, FLAT PASS. The spread estimate of the top's
drop (``make ir-spread-margin``) reads 0.75% VDD and 0.94% VSS, 1.09% and 1.28%
with the engine's own 0.34%.

Release run
-----------

All four layouts and every check above were made again by ``make signoff`` on a
clean clone at commit 2044ed9 with the same results (record release_1.0.rst).
