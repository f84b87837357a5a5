Both levels on the committed RTL of 02:20
=========================================

E5 and T9 ran from the committed RTL (after the tail's pipelining and the
reconcile rework) with the flow of commit 8efb66d: chains reordered by clock
leaf after the tree and hold repaired again after extraction. Both meet setup
and hold on the router's extraction at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - stage
     - engine WNS / TNS / hold (ps)
     - top WNS / TNS / hold (ps)
   * - placement
     - 0.9 / 0 / -11.4
     - -23.1 / -38 / -8.9
   * - clock tree
     - 6.7 / 0 / 5.1
     - -63.0 / -2,735 / 5.4
   * - global route (estimate, after repair)
     - 9.3 / 0 / 3.7
     - -52.9 / -1,459 / 4.2
   * - detailed route, extracted
     - 19.9 / 0 / 0.8
     - 2.2 / 0 / -14.7
   * - final, after the hold edit
     - 6.9 / 0 / 6.0
     - 2.1 / 0 / 7.3

The global-route estimate reads the top 55 ps worse than extraction; the
repair there spends area on paths that meet, which is why the top is judged
at placement and after extraction.

Engine: core 177.1 x 127.4 um at 58% (cells 7,444 um2, macros 5,618 um2),
61.2% after repair, 55,734 cells, 13.8% SLVT, 693 hold cells. Global routing
left 52 gcell edges over their adjusted capacity, all with free tracks (the
tightest, 107%, in the pin channel of bank 3's pair); detailed routing
closed with no violation.

Top: die 580.6 x 311.0 um (1.87 to 1), columns 8.6 and 10.4 um, spine 49.7 um,
58,352 cells, 9.0% SLVT, 8,652 hold cells. Detailed routing left one
violation after the hold edit:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VSS inst:u_engine3
     bbox = (15.1200, 180.3080) - (15.3360, 180.3600) on Layer M6

A top VSS strap on M6 ran 0.2 um into the west engine's edge. The top's straps
below M7 now stop 1 um short of every engine (commit e39648c); not yet rerun.

Clock (slow corner, late arrival, extracted):

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival (ps)
     - limit (ps)
   * - engine registers and macro clock pins, from the engine's clock pin
     - 194 to 209
     - 380
   * - engine clock pins at the top
     - 248 to 274
     - 270
   * - top registers
     - 426 to 498
     - 650
   * - engine registers through the top (sum of the two)
     - 443 to 484
     - 650

Insertion across the levels is at most 498 ps and the spread 71 ps (limit
120); these add the two levels' own reports and are not flat timing. One
engine pin (u_engine3, 274 ps) passes the trunk's share by 4 ps, while the
engine uses 209 of its 380 ps.

Not run: sign-off (timing on its own extraction, IR with the workload, DRC and
LVS), and flat timing across the levels.
