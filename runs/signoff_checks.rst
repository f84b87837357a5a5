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

On E11 (port buffers in place) all nine of these passed, with setup slack
+23.6 ps and hold +5.2 ps on sign-off's extraction.

The top
-------

On T15 the same subset gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  grid         5 of 7 items passed
           fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
           fail fed/VSS: has no block pin (define_pdn_grid -pins) and no power.sources
   PASS  macros       7 of 7 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer13584/A 0.3518 ns (at most 0.32), ...
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      5 of 5 items passed

The top is fed at its bumps, and sign-off takes them from the source list
that the floorplan writes (``build/esterhazy_cmp/power_sources.toml``) once it
stands under ``[power]`` in the top's sign-off settings; the grid check waits
for that.

The two slew misses were scan wires of 365 um that run along the die's south
edge under the engines, from a buffer in the first channel to the east
column, where no row can take a repeater. The flow's extraction read the
worst at 284 ps, sign-off's at 352 ps. The routed edit now runs slew repair
with a quarter of each limit in hand (commit 9c163d2); on T15's tree it put
633 buffers on 623 nets and ended at +8.5 ps setup and +5.1 ps hold, with no
router violation.

On T17 (scan pins at the channel mouths) the top's subset, without the grid
check, gave:

.. code-block:: text

   PASS  placement, macros, parasitics, corners, slack (36 of 36), routing
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 7 pins over; worst u_ingress.skid_data[424]$_DFF_P_/SI 0.8959 ns (at most 0.32)
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[10], ...

Both came from the chain reorder after the tree. Walking back from a chain's
first flop it passed the port's buffer and took the port's net for the
chain's source, so the buffer, left driving nothing, was removed; and putting
the flops of one leaf side by side made some new scan wires long, which no
step after the tree repaired for slew (the flow's own check at the end had
read no slew over its limit). The reorder now keeps every buffer in front of
the first flop, and slew repair runs right after it (commit 30c5956). On
T17's placement that repair buffered 19 nets (6 slew, 1 capacitance, 9
long-wire misses) and the top ended at +0.1 ps setup and +6.7 ps hold.
