Top: spine height and scan order
================================

The first top placement (the top's own RTL, with the engine abstract from the
throwaway netlist) sized the spine from its cells alone: 37 um at 58%. After
the clock tree, global routing ended with 3,618 tracks of overflow, all
horizontal, in the dispatcher's part of the spine:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:17 usage:22 congestion:5
   bbox = (222.3000, 133.3800) - (222.8700, 133.9500)

Diagnosis. West to east the top has only M2, M4 and M6 (M7 is vertical), and
the dispatcher spreads its slot buffers over 300 um of spine, so the input
beat and the six engine links run along it side by side. Fix: the spine's
least height went to 48 um. Global routing of the placed top then left no
gcell edge short of tracks (683 edges over the adjusted capacity, all with
free tracks).

The same run's worst path was a scan hop, ``u_sequencer.assembly_data[219]``
to the scan-in of ``u_dispatcher.entry_data[5513]``, -239 ps through eleven
buffers: chains ordered in west-to-east bands jumped across the engines from
one column to the other. Chains are now ordered along a Hilbert curve, each
chain is turned so that it starts near its source and ends near its scan_out
port (both carry at-speed budgets), and the flow times the scan-in pins for
hold only, since their setup belongs to the 10 ns shift mode.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - scan order
     - WNS at placement (ps)
     - global route
   * - first
     - 37
     - bands
     - -277
     - 3,618 tracks over (after the tree)
   * - second
     - 50
     - bands
     - -239 (scan hop)
     - no edge short
   * - third
     - 50
     - Hilbert, turned to the ports
     - -197 (dispatcher)
     - no edge short

The worst paths left are inside the dispatcher (see the top's run records).
