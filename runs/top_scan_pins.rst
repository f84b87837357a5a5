Top: scan pins and the first engine
===================================

T13 (E9's views) ended 8.3 ps short after extraction, on the scan inputs:

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by clk)
   Endpoint: u_engine0 (rising edge-triggered flip-flop clocked by clk)
      360.0  780.5 v input external delay
   ...
                      -8.3   slack (VIOLATED)

Each core chain ran from its scan_in pin on the south edge into the first
engine's scan_in pin, which stands in the middle of the engine's port edge,
on the spine, 128 um north of the die edge, with the top's own flops behind
the last engine. The pins' budget is at speed (360 ps outside, from the
registers' mean arrival), and the engine's pin is clocked about 200 ps before
the top's registers.

First trial: the scan pins beneath the first engine's own scan pins, for a
straight crossing on M7. It missed by 57.5 ps: the engine leaves no rows
between itself and the die edge, so each port buffer went to the nearest row,
in the channel 87 um east, and the path went up the channel and back along
the spine.

Fix: the top's own flops go in front of the first engine (``scan_segment
start``). A scan_in pin now meets a top flop with its whole budget, and the
last top flop of each chain, placed by the stitch next to the first engine's
pin, meets that pin from the spine. The chain's end, the last engine's
scan_out, leaves on the engine's own budget.

.. list-table::
   :header-rows: 1

   * - run (T13's netlist and E9's views)
     - scan pins
     - top flops
     - WNS at placement (ps)
     - WNS after extraction (ps)
     - final hold (ps)
   * - T13
     - south, middle 40%
     - behind the last engine
     - -2.2
     - -8.3
     - 5.3
   * - trial
     - south, beneath engine 0's
     - behind the last engine
     - -113.9
     - -57.5
     - 5.2
   * - trial
     - south, middle 40%
     - in front of the first engine
     - 28.3
     - 29.3
     - 1.9
