Engine: first runs on its own RTL
=================================

The engine's RTL (front E0 to E6 and the tail) went through every stage:
50,633 synthesized cells, 8,781 scan flops in 16 chains of 548 or 549, a core
of 179.3 x 129.6 um at 58% (cells 7,738 um2 with their scan twins, macros
5,618 um2). Routing closed with no violation, and global routing left no gcell
edge short of tracks (the tightest place, 109%, is the pin channel of the
fourth bank's pair). The tree has 196 to 206 ps of insertion from the clock
pin, against 380 ps.

Setup misses by 0.7 ns, in logic, inside the tail:

.. code-block:: text

   -806.3  128  u_tail.u_packer.fifo_read -> u_tail.u_packer.store
   -736.3   31  u_tail.u_packer.fifo_read -> u_tail.u_history.g_macro
   -673.1   25  u_tail.u_reconcile.queue_read -> u_tail.u_reconcile.sequence_literals
   -252.4   35  u_crossbar.crossbar_data -> u_compare.candidate_offset

The first path (placement, slow corner, ideal clock) runs through about 60
gates in 1,552 ps with little wire; synthesis already reported the clock
missed by 1,034 ps. The packer's read of its descriptor FIFO, the store update
and the literal address must be cut into stages in the RTL, and the reconcile
queue likewise. Layout cannot recover 0.7 ns.

In the front, the compare stage misses by 252 ps: after the prefix compare and
the tag check (460 ps) the offset check runs a ripple of eight full adders
(FAx1, about 40 ps each), and the crossbar register sits 100 um from the
compare lanes (two repeaters, 70 ps). The offset difference can be formed in
the crossbar stage, beside the data, or synthesis can map the adder for speed.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - utilization
   * - placement
     - -824.9
     - -353.7
     - -15.6
     - 60.6%
   * - clock tree
     - -726.2
     - -313.4
     - 3.3
     - 61.3%
   * - global route
     - -733.1
     - -327.4
     - 4.5
     - 61.5%
   * - final (extracted)
     - -724.3
     - -321.8
     - 3.2
     - 61.5%

The floorplan and scan check passed on this placement. Not yet run: sign-off,
the drop with the workload's activity, and the engine at its final RTL.
