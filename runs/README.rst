Runs
====

Each row is one run of the layout flow. WNS, TNS and hold are at the slow
(setup) and fast (hold) corners with 5% OCV, from the flow's own estimate at the
stage named; "final" is after extraction. Overflow is what global routing left
(edges short of tracks), DRC the detailed router's count. Runs S and G used a
throwaway netlist or partial RTL to develop the flow; their records say which.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - S1 to S3
     - engine (throwaway netlist)
     - route
     - 
     - 
     - 
     - 0 edges
     - 1,987 / 6,553 / 0
     - 
     - engine_macro_pins.rst
   * - S4, S5
     - engine (throwaway netlist)
     - clock tree
     - -860 / +15
     - 
     - -1,246 / +5
     - 
     - 
     - 
     - engine_macro_clocks.rst
   * - G1
     - engine
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_grid.rst
   * - T1 to T3
     - top (throwaway engine abstract)
     - global route
     - -277 / -239 / -197 (placement)
     - 
     - 
     - 3,618 tracks / 0 / 0
     - 
     - 
     - top_spine.rst
   * - E1
     - engine
     - final
     - -694.3
     - -309.5
     - 4.7
     - 0 edges
     - 0
     - 61.6%, 60,673 cells
     - engine_first_rtl.rst
   * - E2
     - engine
     - final
     - -724.3
     - -321.8
     - 3.2
     - 0 edges
     - 0
     - 61.5%, 60,644 cells
     - engine_first_rtl.rst
   * - E3
     - engine
     - final
     - -704.1
     - -269.0
     - 2.6
     - 0 edges
     - 0
     - 61.5%, 62,683 cells
     - engine_first_rtl.rst
   * - T4, T5
     - top
     - placement
     - -470.9 / -97.3
     - -388.5 / -66.1
     - 
     - 
     - 
     - 
     - top_columns.rst
   * - T6
     - top (E3 views)
     - final
     - -1.6 (placement -14.4)
     - -0.002
     - -10.2
     - 1 edge over
     - 0
     - 65,826 cells
     - top_first_route.rst
   * - E4
     - engine (tail pipelined)
     - final
     - -88.9 (placement -113.9)
     - -13.2
     - 2.1
     - 0 edges
     - 0
     - 60.7%, 58,962 cells
     - engine_tail_pipelined.rst
   * - T7
     - top (E4 views)
     - final
     - -8.5 (placement 0.3)
     - -0.09
     - -5.3
     - 1 edge over
     - 0
     - 64,341 cells
     - top_first_route.rst

   * - T8a, T8b
     - top (T7 placement, E4 views)
     - final
     - -5.6
     - -0.03
     - -6.4 / 5.7
     - 
     - 0
     - 56,672 / 56,872 cells
     - top_hold.rst
   * - G2
     - top (T7 placement)
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - top_grid.rst
   * - E5
     - engine
     - final
     - 6.9 (placement 0.9)
     - 0
     - 6.0
     - 0 edges
     - 0
     - 61.2%, 55,734 cells
     - both_levels_closed.rst
   * - T9
     - top (E5 views)
     - final
     - 2.1 (placement -23.1)
     - 0
     - 7.3
     - 0 edges
     - 1
     - 58,352 cells
     - both_levels_closed.rst

   * - E6
     - engine (38,580 synthesized cells)
     - final
     - 22.7 (placement -32.4)
     - 0
     - 4.2
     - 0 edges
     - 0
     - 61.2%, 44,872 cells
     - top_clock_tree.rst
   * - T10
     - top (E6 views)
     - final
     - 14.2 (placement 0.1)
     - 0
     - 5.9
     - 0 edges
     - 0
     - 58,667 cells
     - top_clock_tree.rst

   * - E7
     - engine
     - final
     - 18.8 (placement -3.6)
     - 0
     - 5.5
     - 0 edges
     - 0
     - 61.0%, 48,194 cells
     - signoff_checks.rst
   * - T11
     - top (E7 views, SLVT tree)
     - final
     - 5.3 (placement -19.7)
     - 0
     - 5.3
     - 0 edges
     - 0
     - 58,337 cells
     - top_clock_tree.rst

   * - E8
     - engine (port buffers)
     - final
     - 12.0 (placement 0.6)
     - 0
     - 5.6
     - 0 edges
     - 0
     - 60.8%, 47,685 cells
     - signoff_checks.rst
   * - T12
     - top (E8 views)
     - final
     - -35.4 (placement -215.6)
     - -19.9
     - -12.2
     - 
     - 
     - 59,062 cells
     - top_regions_vote.rst

   * - E9
     - engine (wider M5 straps)
     - final
     - 16.7 (placement 14.2)
     - 0
     - 5.3
     - 0 edges
     - 0
     - 60.7%, 47,589 cells
     - engine_grid.rst
   * - T13
     - top (E9 views, region voting)
     - final
     - -8.3 (placement -2.2)
     - -0.008
     - 5.3
     - 0 edges
     - 0
     - 54,966 cells
     - top_scan_pins.rst

   * - E10
     - engine (rerun, same as E9)
     - final
     - 16.7 (placement 14.2)
     - 0
     - 5.3
     - 0 edges
     - 0
     - 60.7%, 47,589 cells
     - 
   * - T14
     - top (E10 views, top flops first in the chains)
     - final
     - -22.2 (placement 48.4)
     - -0.14
     - 4.2
     - 0 edges
     - 0
     - 66,886 cells
     - top_route_repair.rst

   * - E11
     - engine (commit 16037b1)
     - final
     - 16.7 (placement 14.2)
     - 0
     - 5.3
     - 224 edges over adjusted, all with free tracks
     - 0
     - 60.7%, 47,589 cells
     - signoff_checks.rst
   * - T15
     - top (E11 views, commit 16037b1)
     - final
     - 37.0 (placement 47.9)
     - 0
     - 5.1
     - 1 edge short
     - 0
     - 58,218 cells
     - signoff_checks.rst

   * - T16
     - top (E11 views, slew repair in the routed edit)
     - final
     - -23.6 (placement 43.8)
     - -0.16
     - 5.3
     - 1 edge short
     - 0
     - 58,819 cells
     - top_slew_and_repair.rst

   * - E12
     - engine (commit 2c19a99, repeats E9)
     - final
     - 16.7 (placement 14.2)
     - 0
     - 5.3
     - 0 edges
     - 0
     - 60.7%, 47,589 cells
     - latest.rst
   * - T17
     - top (E12 views, commit 2c19a99)
     - final
     - 1.3 (placement 49.8)
     - 0
     - 5.2
     - 0 edges
     - 0
     - 55,906 cells
     - latest.rst

   * - E13
     - engine (commit 30c5956)
     - final
     - 13.8 (placement 14.2)
     - 0
     - 5.4
     - 0 edges
     - 0
     - 60.8%, 47,679 cells
     - signoff_checks.rst
   * - T18
     - top (E13 views, commit 30c5956)
     - final
     - -0.5 (placement 27.5)
     - 0
     - 5.2
     - 0 edges
     - 0
     - 58,374 cells
     - signoff_checks.rst
   * - E14
     - engine (chain reorder fix 21aa572, frozen RTL)
     - final
     - 18.9 (placement 14.2)
     - 0
     - 5.3
     - 0 edges
     - 0
     - 60.8%, 47,774 cells
     - top_output_ready.rst
   * - T19
     - top (E14 views, commit 4e1befb)
     - final
     - -19.5 (placement -42.1)
     - -8.3
     - 5.6
     - 0 edges
     - 0
     - 57,542 cells
     - signoff_engine_whole.rst
   * - T20
     - top (E14 views, columns of 60 um, commit 3610ed0)
     - final
     - -25.9 (placement -22.7)
     - -18.8
     - 5.8
     - 0 edges
     - 0
     - 56,935 cells
     - top_output_ready.rst
   * - T21
     - top (E14 views, output slice of 77dceb0)
     - final
     - 0.1 (placement 40.5)
     - 0
     - 7.3
     - 0 edges
     - 0
     - 81.9%, 56,633 cells
     - top_output_ready.rst
   * - T22
     - top (T21 from the tree, routed edit with 5 ps setup margin)
     - final
     - 5.0 (placement 40.5)
     - 0
     - 7.3
     - 0 edges
     - 0
     - 81.9%, 56,723 cells
     - signoff_top_whole.rst
   * - E15
     - engine (one row of cuts, M4 24 nm tall over the register files, 93e7e0f)
     - final
     - 15.4
     - 0
     - 5.2
     - 0 edges
     - 0
     - 60.8%, 47,825 cells
     - top_drop_and_m4.rst
   * - T23
     - top (E15 views, grid as T22)
     - final
     - 6.0
     - 0
     - 6.9
     - 0 edges
     - 0
     - 81.8%, 56,775 cells
     - top_drop_and_m4.rst
   * - T24
     - top (M8 and M9 2 um every 6.4 um, bumps on a 40 um lattice, 95f1918)
     - final
     - 6.6
     - 0
     - 3.9
     - 0 edges
     - 0
     - 81.8%, 56,467 cells
     - top_drop_and_m4.rst
   * - T25
     - top (T24 from the tree, 12 ps more hold at the clk inputs, dbfec1d)
     - final
     - 6.6
     - 0
     - 7.1
     - 0 edges
     - 0
     - 81.8%, 56,501 cells
     - top_drop_and_m4.rst
   * - T26
     - top (as T25 with 20 ps, not kept)
     - final
     - -3.3
     - -0.005
     - 7.1
     - 0 edges
     - 0
     - 81.8%, 57,038 cells
     - top_drop_and_m4.rst
   * - E16
     - engine (via M4 ends 17 nm past its cuts at a pin edge, 1afd8c1)
     - final
     - 15.4
     - 0
     - 5.2
     - 0 edges
     - 0
     - 60.8%, 47,825 cells
     - top_drop_and_m4.rst
   * - T27
     - top (E16 views, as T25)
     - final
     - 6.6
     - 0
     - 7.1
     - 0 edges
     - 0
     - 81.8%, 56,501 cells
     - top_drop_and_m4.rst
   * - E17
     - engine (two output lanes, second freeze e015e0d)
     - final
     - 18.5
     - 0
     - 7.1
     - 0 edges
     - 0
     - 61.8%, 61,442 cells
     - lanes_closure.rst
   * - T28
     - top (E17 views, twelve lanes, spine 64.8 um, e015e0d)
     - final
     - 4.9
     - 0
     - 6.5
     - 2 edges
     - 0
     - 80.3%, 71,918 cells
     - lanes_closure.rst
   * - E17-M
     - engine, margin revision: ECO on E17 (0.48% of cells added or removed)
     - final
     - 8.2
     - 0
     - 7.1
     - 
     - 0
     - 61.9%, 61,646 cells
     - margin_revision.rst
   * - T28-M
     - top, margin revision: ECO on T28 with E17-M's views (1.00% of cells added or removed)
     - final
     - 2.6
     - 0
     - 6.5
     - 
     - 0
     - 80.3%, 72,418 cells
     - margin_revision.rst
   * - T28-M2
     - top, margin revision: T28-M's ECO made again on E17-M's current views, with one tapped base net isolated behind a new buffer (1.06% of cells added, removed or moved)
     - final
     - 4.9
     - 0
     - 6.5
     - 
     - 0
     - 80.3%, 72,459 cells
     - margin_revision.rst, release_1.0.rst
   * - E18
     - engine, a read gate and a write gate on every macro (release 1.1 trial)
     - final
     - 16.6
     - 0
     - 6.7
     - 
     - 
     - 61.9%, 61,642 cells
     - release_1.1.rst
   * - T29
     - top on E18's views (release 1.1 trial)
     - final
     - 12.7
     - 0
     - 6.2
     - 
     - 
     - 80.4%, 73,413 cells
     - release_1.1.rst
   * - E19
     - engine, one gate for both ports of way 0; their pins left on two leaves
     - final
     - 13.0
     - 0
     - 6.0
     - 
     - 
     - 61.9%, 61,423 cells
     - release_1.1.rst
   * - E20
     - engine, third freeze: macro clock gates, way 0 pins joined on one leaf
     - final
     - 11.2
     - 0
     - 5.3
     - 0 edges
     - 0
     - 61.8%, 61,642 cells
     - release_1.1.rst
   * - T30
     - top on E20's views
     - final
     - 4.3
     - 0
     - 6.8
     - 
     - 0
     - 80.3%, 72,177 cells
     - release_1.1.rst
   * - T31
     - top on E20's views, a buffer in front of each engine's clock pin
     - final
     - 10.2
     - 0
     - 7.1
     - 2 edges
     - 0
     - 80.2%, 70,683 cells
     - release_1.1.rst
   * - E20-M
     - engine, margin revision: ECO on E20 (0.48% of cells added or removed)
     - final
     - 11.0
     - 0
     - 5.2
     - 
     - 0
     - 61.9%, 61,847 cells
     - release_1.1.rst
   * - T31-M
     - top, margin revision: ECO on T31 with E20-M's views (1.10% of cells added or removed)
     - final
     - 1.8
     - 0
     - 7.1
     - 
     - 0
     - 80.3%, 71,245 cells
     - release_1.1.rst
   * - T33-M
     - top, margin revision: ECO on T31 with E20-M's views, base nets over a slew limit released to the repair (1.10% of cells added or removed)
     - final
     - 1.8
     - 0
     - 7.1
     - 
     - 0
     - 80.3%, 71,248 cells
     - release_1.1.rst
   * - E22
     - engine, fourth freeze's first input FIFO (level of every word)
     - final
     - 18.9
     - 0
     - 5.0
     - 
     - 0
     - 61.8%, 61,340 cells
     - release_1.2.rst
   * - E23
     - engine, fourth freeze: five-entry input FIFO, level of a block's first word
     - final
     - 19.6
     - 0
     - 6.3
     - 0 edges
     - 0
     - 62.0%, 62,150 cells
     - release_1.2.rst
   * - T34
     - top on E22's views, held resets
     - clock tree
     - 3.0
     - 0
     - 5.1
     - 
     - 
     - 
     - release_1.2.rst
   * - T35
     - top on E23's views, reset requests
     - detailed route (stopped)
     - -122.3 (clock tree)
     - -64.6
     - 5.9
     - 46 edges
     - 
     - 
     - release_1.2.rst
   * - T36
     - T35 with the reset trees left out of the region labels
     - clock tree
     - -223.8
     - -120.4
     - 6.9
     - 
     - 
     - 
     - release_1.2.rst
   * - T37
     - T35 with the m_axis handshake's registers beside the output slice
     - final
     - 8.7
     - 0
     - 6.7
     - 3 edges
     - 0
     - 80.4%, 73,091 cells
     - release_1.2.rst
   * - T38
     - T37 with hold buffers on input paths moved to LVT in the finish stage
     - final
     - 15.4
     - 0
     - 6.7
     - 3 edges
     - 0
     - 80.4%, 73,091 cells
     - release_1.2.rst
   * - E23-M
     - engine, margin revision: ECO on E23 (0.48% of cells added or removed)
     - final
     - 10.4
     - 0
     - 6.3
     - 
     - 0
     - 62.1%, 62,365 cells
     - release_1.2.rst
   * - T38-M
     - top, margin revision: ECO on T38 with E23-M's views (1.05% of cells added or removed)
     - final
     - 13.4
     - 0
     - 6.7
     - 
     - 0
     - 80.4%, 73,635 cells
     - release_1.2.rst
   * - T39
     - top at 6dbe937 (first form of the fifth freeze's mend) on E23's views
     - final
     - 6.3
     - 0
     - 6.7
     - 
     - 
     - superseded (RTL changed)
     - release_1.3.rst
   * - T40
     - top at a5d093b (fifth freeze) on E23's views
     - clock tree
     - -244.6
     - -136.8
     - 5.7
     - 
     - 
     - stopped in routing (-204.7 ps at placement)
     - release_1.3.rst
   * - T41
     - T40 with drivers of wide nets joining their loads' region
     - final
     - -15.3
     - -0.035
     - 7.1
     - 
     - 
     - superseded
     - release_1.3.rst
   * - T42
     - T41 with every driver whose loads share one other region joining it
     - final
     - 6.5
     - 0
     - 6.9
     - 7 edges
     - 0
     - 80.3%, 72,003 cells
     - release_1.3.rst
   * - E23-M
     - E23-M rebuilt with the ECO stage's routed repair rounds (none entered): same DEF, netlist and views
     - final
     - 10.4
     - 0
     - 6.3
     - 
     - 0
     - 62.1%, 62,365 cells
     - release_1.3.rst
   * - T42-M
     - top, margin revision: ECO on T42 with E23-M's views, one routed repair round (1.04% of cells added or removed)
     - final
     - 0.2
     - 0
     - 7.5
     - 
     - 0
     - 80.3%, 72,516 cells
     - release_1.3.rst

The engine's DRC markers of the first whole sign-off are in engine_drc_m4.rst.

Pictures: lz4_engine.png (E23) and esterhazy_cmp.png (T42), routed, supply nets hidden; esterhazy_cmp_small.png is T42 at 0.6 um a pixel for the README. Runs E18, T29, E19 and T30 kept their stage figures only; their overflow counts were not kept.
