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

The ready, selecting only (T21)
-------------------------------

Commit 77dceb0 changed the output slice so that ``m_axis_tready`` no longer
enables its registers: each register loads on every beat of its own valid
and accept, and the ready only selects between two next values prepared
beforehand (the head entry taken, or held). The input then drives the
select pins of the muxes in front of the data, keep, dest and last
registers, behind its buffer tree, and the enables come from registers.

T21 is the top of 77dceb0 on the engine of E14 (the engine's inputs did not
change; rebuilt in a new build folder it gave E14's figures to the tenth),
run with 8 threads:

.. code-block:: text

   stage                      setup WNS (ps)  TNS (ns)  hold (ps)  cells   SLVT
   placement                  +40.5           0         +3.0       49,180  4.6%
   clock tree                 +3.2            0         +7.1       54,402  5.7%
   global route (estimate)    -70.9           -8.5      -33.0      54,402  5.7%
   global route, repaired     -45.3           -4.5      -2.8       56,054  5.6%
   detailed route, extracted  -40.0           -1.8      -12.9      56,054  5.6%
   final, after routed edit   +0.1            0         +7.3       56,633  5.5%

Utilization 81.9%, the router's violation report empty. The worst paths of
the final report are ``u_dispatcher.word_select`` into the dispatcher's
``in_data`` registers (+0.1 ps) and ``m_axis_tready`` into the output slice's
``main_dest`` and ``main_data`` (+1.0 and +1.6 ps).
The whole top took 3 minutes 46 seconds from synthesis to GDS.
