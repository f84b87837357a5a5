Top: the output stream's ready
==============================

With both levels relaid out after the chain reorder fix (commit 21aa572, on the
RTL frozen at ef8dce2) the top missed at placement again, all on one input:

.. code-block:: text

   -42.1  506  m_axis_tready -> u_output_slice.main_data
   -24.3  510  m_axis_tready -> u_output_slice.skid_data
   -19.5   64  m_axis_tready -> u_output_slice.skid_keep

``m_axis_tready`` has 440 ps inside the top (360 ps outside) and enables
about 1,100 registers of the output slice: four buffers to the enable gates,
the enable logic, and four more buffers of fanout, about 390 ps before setup.

The east column held the slice over 120 um of height; over 60 um (the
columns twice as wide, the die 18 um wider) the miss fell to -22.7 ps at
placement (TNS -16.9 ns to -3.2 ns, T20). After the tree it read -63.6 ps:
the slice's registers were clocked 57 ps before the registers' mean arrival,
from which the input's budget counts. A tighter skew limit (30 ps) put every
register within 9 ps and still read -66.8 ps, since the path itself is as
long as its budget. T20 ended at -25.9 ps (TNS -18.8 ns) after extraction and
the routed edit, hold +5.8 ps, no router violation.

This is for the RTL: with the ready registered before it reaches the data
enables (a slice that takes one more word while the registered copy of ready
catches up, as the links inside the design already do), the input would drive
one or two flops. The routed edit's setup repair also moved two engines'
clock pins to 327 ps (the trunk's share is 270 ps; insertion through them,
with the engine's 223 ps, is 550 ps against 650).
