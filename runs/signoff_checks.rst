Sign-off checks on the engine's layout
======================================

Between layouts we ran parts of the sign-off command on the engine of E6
(``signoff run signoff/lz4_engine.toml --only ...``), from its final DEF and
GDS:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      5 of 5 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: in_last, in_valid, rst_n
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=0.8 setup_slack_ns=0.028889 hold_slack_ns=0.002084

Sign-off's own extraction read setup at +28.9 ps and hold at +2.1 ps, against
+22.7 and +4.2 in the flow. Synthesis had buffered every port, but repair at
placement took three input buffers out, and sign-off wants a buffer or pad at
every port that switches. Placement now runs ``buffer_ports`` on inputs and
outputs before repair, which keeps them (commit 9379548).

Not run here: sdc, constrained and exceptions (the constraints' own checks),
power and ir (they need the workload), drc and lvs (the decks), and the
project's checks.
