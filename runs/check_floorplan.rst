Floorplan and scan check on bad inputs
======================================

``scripts/check_floorplan.tcl`` holds a placed level and the flow's settings
to the plan: routing layers against the sign-off limit, every cell placed,
utilization of a partition near 58%, no cell but taps within a macro's halo,
channels between the engines, macro orientations, pin sides and scan chains
traced from every ``scan_out`` back to its source.

It failed first on a real fault. On the engine's placement with the first
stitch, the chains were traced to a tie cell:

.. code-block:: text

   FAIL scan_chains: 1278 of 5548 scan flops on chains (0:0 1:347 2:0 ...);
        chain 1 ends at driver TIELOx1_ASAP7_75t_R after 347 flops

Synthesis had put a buffer on every ``scan_out`` port, driven by one tie
cell, and the stitch took the buffer's output for the source of the chain
below. The stitch now walks back through buffers and inverters to the first
real driver; repair also puts inverters and clock inverters on these nets,
which the check passes through too.

Held to the engine's floorplan database (nothing placed or stitched yet), it
fails and exits 1:

.. code-block:: text

   PASS routing_layers: signal M2-M6, clock M4-M6, limit M6
   FAIL placed: 46571 instances unplaced
   PASS utilization: 57.9% of the core, target 58% within 4 points
   FAIL keep_outs: 46571 cells within 2.16 um of a macro
   PASS macro_orientation: every macro as planned
   PASS pin_sides: every port on its side
   FAIL scan_chains: 0 of 8305 scan flops on chains (0:0 1:0 ...)
   check_floorplan: 3 checks failed

On every placed engine and top since, all checks passed (CI's floorplan step
runs it through ``make check-floorplan-LEVEL``).
