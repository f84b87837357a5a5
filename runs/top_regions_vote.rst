Top: cells that serve two modules
=================================

With port buffers added at placement (T12, on E8's views) the top missed by
216 ps at placement, all on the output stream's ready:

.. code-block:: text

   -215.6    64  m_axis_tready -> u_output_slice.main_keep
   -146.7     1  m_axis_tready -> u_counters.stall$_SDFF_PP0_
   -115.0   512  m_axis_tready -> u_output_slice.main_data

The path crossed the spine twice: from the pin on the east edge to x = 370 um,
back to 556, to 370 again and back to the output slice at 559. Its inverters
stood in the level controller's region in mid-spine. The breadth-first walk
that gives every cell a region stops at nets of more than 32 pins, so the
ready's inverters, driving 73 and 112 pins, were never reached and fell to
the default region; the first inverters after the pin, shared by the output
slice and the stall counter, went to the counter, which reached them first.
T11 had passed by luck of the same walk (-19.7 ps).

Fix. After the walk, six rounds of voting settle every logic cell: each net a
cell touches gives one vote, shared among the regions of the net's other cells
and of the ports on it (``s_axis_*`` count for the west column, ``m_axis_*``
for the east), so a wide net such as a reset counts no more than the cell's
own connections.

.. list-table::
   :header-rows: 1

   * - run (same netlist and engine views)
     - WNS at placement (ps)
     - TNS (ns)
   * - T12, walk only
     - -215.6
     - -84.1
   * - walk and voting
     - 3.4
     - 0

T12 went on to the end at -35.4 ps and -12.2 ps of hold after extraction,
which the next run replaces.
