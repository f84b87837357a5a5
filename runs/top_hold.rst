Top: hold cells and hold after extraction
=========================================

T7 took 14,033 hold cells (6,966 after the tree, 7,067 after global routing)
and still missed hold by 5.3 ps after extraction. Of the chains of hold cells,
6,638 ended on a scan-in pin (see the T7 record).

Diagnosis. The chains were ordered by location before the tree existed, so
11,795 neighbour pairs on the top's own segments hang on different clock
leaves. Their clock paths part high in a tree 450 to 520 ps deep, and the 5%
derates on the parts they do not share, with 10 ps of hold uncertainty, exceed
the flop's clock-to-output at the fast corner. After detailed routing,
extraction read seven shift paths in the dispatcher up to 6.4 ps worse than
the global-route estimate that repair had aimed 5 ps past; a wider margin at
global route (12 ps) did not help (-10.3 ps after extraction), since the
detailed router changes those wires.

Fix. After the tree, each chain keeps its flops but puts those of one leaf
next to each other, in their location order (``scripts/scan_reorder.tcl``):
leaf changes along the top's chains fell from 11,795 to 2,164. After detailed
routing the flow extracts, repairs hold to 2 ps as an edit of the routed
design (incremental global route, legalization, detailed route).

.. list-table::
   :header-rows: 1

   * - run (T7's placement, from the tree on)
     - hold cells after the tree
     - after global route
     - after extraction
     - final hold (ps)
     - final WNS (ps)
     - cells
   * - T7 as run
     - 6,966
     - 7,067
     - 
     - -5.3
     - -8.5
     - 64,341
   * - chains by leaf (T8a)
     - 3,244
     - 3,402
     - 
     - -6.4
     - -5.6
     - 56,672
   * - and hold repaired after extraction (T8b)
     - 3,244
     - 3,402
     - 200
     - 5.7
     - -5.6
     - 56,872

All three routed with no violation. The engine views were E4's in each.
