Latest runs: E11 and T15
========================

Both levels from commit 16037b1 on the RTL of that time, through every stage
to GDS, with the views written one corner a session.

.. list-table::
   :header-rows: 1

   * - stage
     - engine WNS / TNS / hold (ps)
     - top WNS / TNS / hold (ps)
   * - placement
     - 14.2 / 0 / 0.3
     - 47.9 / 0 / 3.1
   * - clock tree
     - 7.0 / 0 / 5.2
     - 22.9 / 0 / 5.1
   * - global route, repaired (estimate)
     - 11.3 / 0 / 5.3
     - 21.6 / 0 / 5.0
   * - detailed route, extracted
     - 16.7 / 0 / 5.3
     - 37.1 / 0 / 1.9
   * - final, after the routed edit
     - 16.7 / 0 / 5.3
     - 37.0 / 0 / 5.1

Engine: die 175.0 x 127.4 um (core 172.8 x 125.3 um at 58%: cells 6,819 um2 with
their scan twins, macros 5,618 um2), 60.7% after repair, 47,589 cells, 19.8%
SLVT, 8,739 scan flops in 16 chains of 546 or 547. Global routing left no
edge short of tracks; detailed routing closed with no violation.

Top: die 567.6 x 306.7 um (1.85 to 1), columns 8.6 and 10.4 um, spine 49.7
um, channels 5.4 um, 58,218 cells, 11.0% SLVT, 5,133 hold cells, 20,368 scan
flops (1,251 per core chain in front of the engines, 352 on chain 16).
Global routing left one gcell edge with more wires than free tracks, which
detailed routing resolved; no violation.

Clock, slow corner, extracted, late arrival:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival (ps)
     - limit (ps)
   * - engine registers and macro clock pins, from the engine's pin
     - 207 to 224
     - 380
   * - engine clock pins at the top
     - 211 to 231
     - 270
   * - top registers (clk)
     - 403 to 459
     - 650
   * - top registers (hclk)
     - 201 to 204
     - 650

Added up across the levels, insertion to every clk sink is at most 459 ps and
the spread 56 ps (limit 120); this is the sum of the two levels' reports, not
flat timing.

Sign-off on E11 (``--only placement,macros,grid,routing,slack,electrical,
clocks,parasitics,corners``): all nine passed, setup slack +23.6 ps and hold
+5.2 ps on sign-off's own extraction.
