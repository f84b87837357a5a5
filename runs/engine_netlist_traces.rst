Port traces of the final engine netlists
========================================

The reference port traces in ``tests/cases/port_traces_lanes`` came from the
RTL alone. We now run the same workload with the top's RTL and the six engines
as the engine's final layout netlist, and compare every transfer at each
engine's ports with the reference, cycle for cycle (``make porttraces-netlist``,
and ``make porttraces-netlist-margin`` for the margin revision).

The netlist takes the place of ``rtl/lz4_engine.sv`` in the top's file list.
The engine's lower RTL modules stay in the compile but are no longer
instantiated. The cells run on the kit's RVT models, with LVT and SLVT wrappers
around them and the kit's empty models for fill, decap and tap cells. The
register files run on ``tb/models/fakeregfile_128x64.sv``. Cell timing is off,
and every engine starts from an unknown state, as in the four-state check.
Before the run, the netlist's ports must equal those of the RTL engine in
name, direction and range, scan ports included (18 ports). The top testbench
holds ``scan_en`` and ``scan_in`` low, and the trace bench fails if an engine's
``scan_en`` or the first engine's ``scan_in`` leaves 0.

Results
-------

All runs at commit 6a63ab9, on two cores. The netlists are the final layout
netlists of the base engine (md5 ``b367180ab261020bd1300281d7158a73``) and of
the margin engine after its ECO (md5 ``816cf312a07ba4222a2599d5da62777e``),
passed in by ``PORTTRACE_NETLIST`` and ``PORTTRACE_MARGIN_NETLIST``. The
margin RTL is this checkout's ``make margin-rtl`` copy, at its reset margin of 1.

.. list-table::
   :header-rows: 1

   * - command
     - engines
     - result
     - time
     - run folder
   * - ``make porttraces-compare``
     - base RTL
     - ``PORT TRACES EQUAL: 22185 transfers of 6 engines, cycle for cycle``
     - 3.8 s
     - ``build/checks/porttraces/current``
   * - ``make porttraces-margin``
     - margin RTL
     - equal, 22,185 transfers
     - 3.6 s
     - ``build/checks/porttraces/margin``
   * - ``make porttraces-netlist``
     - base final netlist
     - equal, 22,185 transfers
     - 6.5 s
     - ``build/checks/porttraces/netlist``
   * - ``make porttraces-netlist-margin``
     - margin final netlist
     - equal, 22,185 transfers
     - 6.1 s
     - ``build/checks/porttraces/netlist_margin``

Every run ends its bench with the same summary:

.. code-block:: text

   SUMMARY test=workload cycles=2735 blocks=24 compared_with_model=24 (fast 16 normal 8 deep 0) in_bytes=98304 out_bytes=78901
   BENCH PASS

Checks seen to fail
-------------------

- A reference with one output word of engine 3 moved by a cycle (transfer
  269): ``PORT TRACES DIFFER in 1 of 6 engines``.
- The base netlist with the output buffer of ``out_data[5]`` changed to an
  inverter: ``BENCH FAIL test=workload errors=24``.
- The base netlist with one internal XOR2 changed to an XNOR2: unknown valids
  on every engine, ``BENCH FAIL`` with 11,331 errors (187 s).
- The margin netlist with the margin copy's ``MARGIN_RESET`` set to 2:
  ``BENCH FAIL test=workload errors=5``.
- A netlist with ``scan_in`` narrowed to ``[14:0]``, a netlist without
  ``scan_en``, and a missing netlist: each fails before the run.
- The bench's ``scan_in`` set to 1 (RTL run): the trace bench's scan check
  fails.

What was not checked
--------------------

- The top is RTL in these runs. The top's netlist with the engine netlists in
  it was not traced.
- Without cell timing the runs say nothing about delays. Timing is left to
  sign-off and the flat timing runs.
- Engines 1 to 5 take ``scan_in`` from the engine before them, as the top
  connects them, so those inputs are not tied low. With ``scan_en`` low they
  are not selected.
- The workload holds no input by the lane rule and ends no block out of order,
  as noted for the reference.
