Top: repair on the global-route estimate
========================================

T14 (E10's views, chains with the top's flops in front) met setup at
placement (+48.4 ps) and after the tree (+27.6 ps), then read -98.4 ps on the
global-route estimate. Repair there inserted 9,337 buffers and 2,199 hold
cells (66,687 cells against 55,151), and after extraction the top missed by
22.2 ps:

.. code-block:: text

   -22.2   9  u_dispatcher.word_select -> u_dispatcher.in_data
   -14.4   4  dma_queue_depth -> u_level_ctrl.depth
    -8.8   3  u_sequencer.after_last -> u_output_slice.main_data

Diagnosis. On the top the global-route estimate reads 40 to 80 ps worse
than extraction on most paths, better on a few, so its repair spends area on
paths that meet and leaves others. The dispatcher's word select fans out to
the link registers of six engines along 300 um of spine, with its launch
flop clocked 55 ps after the capture flop. The sideband pins stood above the
west channel of the north row, 180 um from the level controller, with 400 ps
of their 800 used outside.

Fix. After detailed routing the flow repairs setup as well as hold on the
extracted wires, as an edit of the routed design, and the sideband pins moved
above the east channel, nearer the level controller, while the register bus
(1.25 ns outside) took the west one.

.. list-table::
   :header-rows: 1

   * - run (same netlist and views)
     - placement (ps)
     - global route, repaired (ps)
     - extracted (ps)
     - final WNS / hold (ps)
     - cells
   * - T14
     - 48.4
     - -60.1
     - -21.8
     - -22.2 / 4.2
     - 66,886
   * - trial with both changes
     - 47.9
     - 21.6
     - 37.1
     - 37.0 / 5.1
     - 58,218

The word select is an RTL matter: a copy of it for each engine link, or a
registered word per slot ahead of the link mux, would take the fanout off the
spine.
