Latest runs: E12 and T17
========================

These were the last runs in which both levels met timing; T20, after the chain
reorder fix, is in top_output_ready.rst. Both levels from commit 2c19a99 on the RTL
of that time, through every stage
to GDS, with the views written one corner a session. E12 repeats E9 to E11
exactly (the engine's netlist and flow did not change for it). Their netlists
were later found to differ logically from synthesis because of the chain
reorder fault described in signoff_engine_whole.rst, so they stand only for
timing.

.. list-table::
   :header-rows: 1

   * - stage
     - engine WNS / TNS / hold (ps)
     - top WNS / TNS / hold (ps)
   * - placement
     - 14.2 / 0 / 0.3
     - 49.8 / 0 / 3.2
   * - clock tree
     - 7.0 / 0 / 5.2
     - 8.1 / 0 / 5.3
   * - global route, repaired (estimate)
     - 11.3 / 0 / 5.3
     - -42.2 / -7,791 / 1.6 (hold repaired only)
   * - detailed route, extracted
     - 16.7 / 0 / 5.3
     - -10.3 / -22 / -4.4
   * - final, after the routed edit
     - 16.7 / 0 / 5.3
     - 1.3 / 0 / 5.2

Engine: die 175.0 x 127.4 um (core 172.8 x 125.3 um sized at 58%: cells 6,819
um2 with their scan twins, macros 5,618 um2), 60.7% after repair, 47,589
cells, 19.8% SLVT, 8,739 scan flops in 16 chains of 546 or 547. Global routing
left no edge short of tracks; detailed routing closed with no violation.

Top: die 567.6 x 306.7 um (1.85 to 1), columns 8.6 and 10.4 um, spine 49.7
um, channels 5.4 um, 55,906 cells, 6.9% SLVT, 4,802 hold cells, 20,368 scan
flops (1,251 in each core chain in front of the engines, 352 on chain 16).
Global routing left no edge short of tracks beyond what it could share;
detailed routing closed with no violation.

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
     - 208 to 222
     - 270
   * - top registers (clk)
     - 399 to 452
     - 650
   * - top registers (hclk)
     - 200 to 204
     - 650

Added up across the levels, insertion to every clk sink is at most 452 ps and
the spread 53 ps (limit 120); this is the sum of the two levels' reports, not
flat timing.

Sign-off on E11, whose layout E12 repeats (``--only placement,macros,grid,
routing,slack,electrical,clocks,parasitics,corners``): all nine passed, setup
slack +23.6 ps and hold +5.2 ps on sign-off's own extraction. The top's
subset on T17 is in signoff_checks.rst.
