Top: long scan wires and where setup is repaired
================================================

T16 (commit 9c163d2: slew repaired in the routed edit with 25% in hand) met
setup at placement (+43.8 ps) and after extraction (+1.9 ps), and ended at
-23.6 ps: the slew repair put 987 buffers on 918 nets, many of them slow
BUFx2 on paths that met, and the worst path then ran from the skid buffer's
last flag to a slot buffer through four of them:

.. code-block:: text

   -23.6   1  u_ingress.main_last$_DFF_P_ -> u_dispatcher.entry_last
   -18.3  16  u_dispatcher.word_select -> u_dispatcher.in_data

On T16's tree the routed edit ended at -21.2 ps with no slew margin and
-22.7 ps with 10%, so the slew repair there was dropped and the two long scan
wires were removed at their cause: the scan pins now stand at the mouths of
the two south channels (scan inputs and enable at the west one, scan outputs
at the east one), so their wires go straight up into the spine, where
repeaters can stand.

The same trial also showed the global-route repair at its worst: the estimate
read -138.7 ps, and its setup repair added 12,702 cells (68,296) to end at
-85.1 ps after extraction and -0.5 ps after the routed edit. With hold alone
repaired at global route, the top kept 59,368 cells and ended at -0.6 ps and
+0.6 ps of hold. The top now repairs setup only on extracted wires; the
engine, whose estimate is within 25 ps of extraction, keeps both.

.. list-table::
   :header-rows: 1

   * - run (T16's netlist and views)
     - global-route repair
     - extracted before the edit (ps)
     - final WNS / hold (ps)
     - cells
   * - scan pins at the channels
     - setup and hold
     - -85.1
     - -0.5 / 4.8
     - 69,473
   * - scan pins at the channels
     - hold only
     - -83.5
     - -0.6 / 0.6
     - 59,368

The path left is the dispatcher's word select (-83.5 ps before the edit): one
register fans out through four buffers to the six engines' link muxes along
the spine, and its clock came 130 ps after that of the capturing register.
This is for the RTL (a copy of the select per engine link, or a registered
word per slot ahead of the link mux).
