Esterhazy-CMP integration notes
===============================

Esterhazy-CMP compresses the receive stream of a 400 GbE SmartNIC into LZ4 blocks. It is delivered as one hard block, ``esterhazy_cmp``, in ASAP7 at 1.25 GHz. The block takes a 512-bit AXI4-Stream of up to six interleaved slots on its west edge, cuts it into blocks of up to 4 KB, and hands each block to one of six placements of the hardened engine ``lz4_engine``. The compressed blocks leave on a 512-bit AXI4-Stream on the east edge, each beat tagged with its block in ``m_axis_tdest``. A level controller on the north edge reads the DMA queue depth, and an AHB-Lite slave on its own 400 MHz clock holds the thresholds and counters. The ports and their protocols are specified in "Esterhazy-CMP interface", and the targets, floorplan and clocking in "Esterhazy-CMP implementation plan".

These notes describe release 1.3: the two-lane design with a clock gate on every register-file clock pin, frozen a fifth time at RTL commit a5d093b, laid out as run E23 (engine, unchanged since release 1.2) and run T42 (top, on E23's views), and its margin revision, laid out as ECOs of those runs (E23-M, T42-M). Figures name the run they come from. On the sustained workload the engine's ports behave cycle for cycle as in releases 1.0 and 1.1 (E17, T28; E20, T31), whose figures the run records keep.

Pins and their edges
--------------------

The die is 624.7 x 339.1 um (T42, as T38, T31 and T28). The pin places are set by rule in the top's floorplan settings and found again in T42's final DEF. Every pin on the west and east edges is on M4 or M6, every pin on the north and south edges on M5 or M7. The budgets are those of the top's functional SDC. Each is counted from the clock's mean arrival at the top's registers, which assumes that the neighbouring blocks' clocks are balanced with this block's insertion delay.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - clock
     - edge and place (T28)
     - budget outside
   * - ``s_axis_tdata[511:0]``, ``s_axis_tkeep[63:0]``, ``s_axis_tid[2:0]``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - ``clk``
     - west, y = 139.6 to 199.6 um (the 60 um span of the input column, centred on the spine)
     - 360 ps
   * - ``s_axis_tready``, ``s_axis_credit[5:0]``
     - out
     - ``clk``
     - west, y = 168.9 to 169.9 um
     - 320 ps
   * - ``clk``, ``rst_n``
     - in
     -
     - west, y = 170.1 and 172.9 um (49% to 51% of the height)
     - ``rst_n``: 800 ps to the synchronizer, no hold check
   * - ``m_axis_tdata[511:0]``, ``m_axis_tkeep[63:0]``, ``m_axis_tdest[7:0]``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - ``clk``
     - east, y = 142.5 to 197.2 um (span of the output column)
     - 320 ps
   * - ``m_axis_tready``
     - in
     - ``clk``
     - east, y = 170.2 um
     - 360 ps
   * - ``dma_queue_depth[15:0]``
     - in
     - ``clk``
     - north, x = 404.6 to 405.5 um (above the east channel of the north engine row)
     - 400 ps
   * - ``ahb_*`` (52 inputs, 34 outputs), ``hclk``, ``hresetn``
     - in, out
     - ``hclk``
     - north, x = 210.9 to 216.2 um (above the west channel of the north engine row)
     - 1.25 ns; ``hresetn`` 800 ps, no hold check
   * - ``scan_in[16:0]``, ``scan_en``
     - in
     - ``clk``, ``hclk``
     - south, x = 210.9 to 216.0 um (mouth of the west channel of the south row)
     - 360 ps on chains 0 to 15, 1.25 ns on chain 16; ``scan_en`` is a static mode pin
   * - ``scan_out[16:0]``
     - out
     - ``clk``, ``hclk``
     - south, x = 404.6 to 409.9 um (mouth of the east channel)
     - 320 ps on chains 0 to 15, 1.25 ns on chain 16

The stream pins stay within the 60 um span of the columns because the input skid buffer and the output slice must sit next to their pins: over the whole height the ingress's 512-bit selects missed by 471 ps at placement. The register bus and the sideband come down the north row's channels on M5 and M7, and the scan pins stand at the mouths of the south channels, whose wires go straight up into the spine. The engine's own pins all stand on its north edge on M5, which faces the spine in both rows: ``in_*`` in the west half, ``clk``, ``rst_n`` and ``scan_*`` in the middle, ``out_*`` and ``done_*`` in the east half.

Every output on ``clk`` comes straight from a flop. ``ahb_hreadyout`` and ``ahb_hresp`` are constant (1 and 0), since the slave has no wait states and answers OKAY to every access.

Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters at
     - uncertainty (setup / hold)
   * - ``clk``
     - 0.8 ns (functional), 10 ns (shift)
     - west edge, at the spine
     - 25 / 10 ps
   * - ``hclk``
     - 2.5 ns (functional), 10 ns (shift)
     - north edge, above the west channel
     - 75 / 10 ps

The two clocks are asynchronous. Every path between them is a held word or a toggle into a two-flop synchronizer, bounded by one ``clk`` period with the clock latency ignored, and has no hold check.

The specification allows at most 650 ps of insertion to every flop and macro clock pin on ``clk``, so that the block balances with the DMA and crypto blocks on this clock, and at most 120 ps of skew. The plan gives 270 ps of it to the top's trunk, up to the engines' clock pins, and 380 ps to each engine from its clock pin to its sinks. The top's tree reaches the engines' clock pins early, by the engines' internal latency from their views, and its own registers late, so that both levels' sinks line up. A buffer after the tree in front of each engine's clock pin moves the engines a few picoseconds later, so that the top's link registers stay within the engines' output hold budget. Inside the engine each register-file port has a clock gate of its own (way 0 of each bank one for both ports), placed ahead of the register leaves, so that the macro pins line up with the registers.

.. list-table::
   :header-rows: 1

   * - sinks (slow corner, late arrival)
     - T42 on E23, each level's report
     - T42 on E23, flat
     - limit
   * - engine registers and macros, from the engine's clock pin
     - registers 224.4 to 246.3 ps (E23), macro clock pins up to 242.9 ps
     -
     - 380 ps
   * - engine clock pins at the top
     - 240.0 to 263.4 ps
     -
     - 270 ps
   * - every ``clk`` sink of both levels
     -
     - at most 496.3 ps, skew 51.5 ps
     - 650 ps, skew 120 ps
   * - ``hclk`` registers
     - 191.5 to 194.2 ps
     - at most 194.2 ps, skew 2.7 ps
     - 650 ps

The flat figures are from ``make flat`` on T42 and E23 (record "Release 1.3: crossing resets of the fifth freeze"), which also reads setup +1.5 ps and hold +6.3 ps across both levels in ``func`` and ``shift``. On the margin revision's layouts (T42-M on E23-M, ``make flat-margin``) it reads at most 496.7 ps of insertion, 51.5 ps of skew, setup +0.2 ps and hold +6.3 ps. The engine's whole sign-off run on E23 reads its clock latency at 213.8 ps and its skew at 20.0 ps (220.1 ps and 27.7 ps on E20).

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both are active low and may be asserted asynchronously. Each reaches only a two-flop synchronizer in its own domain and, for the crossings, one in the other domain. Each synchronized reset is also synchronized into the other domain and raises a request that holds the other domain's half of the crossings in reset until the request has been withdrawn there, so neither half leaves reset before the other half's flops have taken theirs, also after a pulse that the other domain's clock never samples. The kit's scan flop has no asynchronous reset, so the synchronizers sample the pins like data. A reset must be held low across at least one rising edge of its running clock, and the domain leaves reset two edges after the pin has been sampled high again. After ``rst_n`` the engines clear their dictionaries for 128 cycles, the top raises ``s_axis_tready`` and, once the first register copy has crossed, issues three credits per slot. While ``hresetn`` stays asserted no copy crosses, so the input gets no credit. What each reset does alone, and what a reset meets, is specified in "Esterhazy-CMP interface", sections "Resets" and "Where requests meet".

Scan and test modes
-------------------

The block has two modes, functional (``scan_en`` low) and shift (``scan_en`` high), with one SDC each. There is no separate test-mode pin: ``scan_en`` is both the scan enable of every scan flop and the test enable of every clock gate, so every gate is open in shift. Shift runs at 100 MHz on both clocks with the functional port budgets. No capture mode is constrained and no test patterns are delivered.

- Flops are swapped to ``SDFH*`` after the floorplan and stitched by location after the first global placement, one clock domain to a chain. ``SDFH`` has only a ``QN`` output, so every flop inverts the shifted bit.
- The engine has 16 chains on ``clk``. In E23 its 11,783 scan flops make chains of 736 or 737 (11,701 flops in E20, with the four-entry input FIFO).
- The top has 17 chains. Chain ``c`` of 0 to 15 runs from ``scan_in[c]`` through the top's own ``clk`` flops, then through chain ``c`` of ``u_engine0`` to ``u_engine5`` in turn, to ``scan_out[c]``. In T42 each of these chains holds 1,626 or 1,627 top flops ahead of the engines, so 6,042 to 6,049 flops in all. Chain 16 holds the 361 ``hclk`` flops and touches no engine.
- No chain ends on the first stage of a synchronizer.
- ``make scanshift`` traces every chain of both routed levels and shifts patterns through them in simulation.

While ``scan_en`` is high the synchronous resets do not act and the stream, credit and bus read outputs follow the chains' contents. The neighbouring blocks must ignore them, and both resets must be applied before functional traffic.

Power pins and bumps
--------------------

The block has one supply domain with the nets ``VDD`` and ``VSS`` and is fed at bumps on M9.

- Each engine's supply pins are its full-width M6 straps, 0.288 um wide every 5.4 um, with M5 straps of 0.216 um every 2.7 um down to the followpin rails on M1 and M2.
- The top's own rows have followpin rails, M5 straps of 0.12 um every 2.7 um and M6 straps of 0.288 um every 5.4 um. M7 straps of 0.544 um every 5.4 um cross the engines from north to south and land on the engines' M6 pins.
- M8 and M9 carry the current from the bumps, with straps of 2 um every 6.4 um a rail, centred on the core. That is 31% of each layer a rail, and the deck allows no M8 or M9 strap wider than 2 um.
- Each rail's bumps stand on a 40 um square lattice centred on the die. The ``VSS`` lattice is shifted half a pitch both ways, so a ``VDD`` and a ``VSS`` bump are 28 um apart. A bump's 16 um pad joins every M9 strap of its rail under it. On T28's die this gives 144 ``VDD`` and 120 ``VSS`` bumps.
- The floorplan writes the sign-off source points, points 4 um apart along each M9 strap under each pad (1,376 ``VDD`` and 1,360 ``VSS`` points on T28). ``make bumps`` copies them into the top's sign-off settings under a header that names the floorplan script as their source, and ``make bumps-check`` compares the copy with the floorplan's list.

Static IR drop by level
-----------------------

The specification allows a static drop of 3% per rail across the hierarchy, with 1.5 mW for each 128x64 macro. Since the drops of the two levels add, the plan gives each engine 0.5% and the top's grid 2.5%.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - engine, its own grid fed at its M6 pins
     - 0.5%
     - 0.34% (sign-off, 188.3 mW)
     - E14 ("First whole sign-off of the engine", section "Second whole run"), again 0.34% on E16
   * - engine, two lanes
     - 0.5%
     - 0.34%, 2.39 mV (sign-off, 192.1 mW)
     - E17, whole sign-off run
   * - top grid, from the bumps to the engines' pins
     - 2.5%
     - sign-off 5.74% ``VDD``, 4.94% ``VSS`` (listed miss); own estimate with each engine's current spread over its area 1.04% ``VDD``, 1.46% ``VSS``
     - T27 ("Top: static drop under six engines, and M4 rules over the register files", section "Static drop")
   * - top grid, two lanes
     - 2.5%
     - sign-off 5.08% ``VDD``, 5.14% ``VSS`` (listed miss); own estimate 0.75% ``VDD``, 0.94% ``VSS``
     - T28 with E17's power, whole sign-off run and ``make ir-spread``
   * - engine, release 1.1
     - 0.5%
     - 0.25%, 1.76 mV (sign-off, 135.1 mW)
     - E20, whole sign-off run of the release 1.1 run
   * - top grid, release 1.1
     - 2.5%
     - sign-off 3.58% ``VDD``, 3.61% ``VSS`` (listed miss); own estimate 0.82% ``VDD``, 0.95% ``VSS``
     - T31 with E20's power, whole sign-off run and ``make ir-spread`` of the release 1.1 run
   * - engine, release 1.2
     - 0.5%
     - 0.23%, 1.61 mV (sign-off, 134.7 mW)
     - E23, whole sign-off run
   * - top grid, release 1.2
     - 2.5%
     - sign-off 3.57% ``VDD``, 3.61% ``VSS`` (listed miss); own estimate 0.78% ``VDD``, 0.97% ``VSS``
     - T38 with E23's power, whole sign-off run and ``make ir-spread``
   * - top grid, release 1.3
     - 2.5%
     - sign-off 3.57% ``VDD``, 3.61% ``VSS`` (listed miss); own estimate 0.75% ``VDD``, 0.93% ``VSS``
     - T42 with E23's power, whole sign-off run and ``make ir-spread``

Sign-off draws each engine's whole current in at the middle of each of its M6 supply pin shapes, all on the engine's centre line, where the engine's cells draw it over their whole area, so its top-level figure counts the current as if it flowed along that line. The project's estimate (``make ir-spread``) cuts the engine's pins into 5.4 um pieces, and with the pins whole it gives sign-off's figure within 1 mV. Added up, the estimate for T42 and E23 is 0.93% + 0.23% = 1.16% on the worse rail, against 3% (1.20% for T38 and E23 and for T31 and E20, 1.28% for T28 and E17). Both levels' figures rest on the register file's typical-only view and are estimates.

Port budgets of the engine
--------------------------

Each link between the top and an engine is registered at both ends. Of each 800 ps link path the top takes 550 ps and the engine 250 ps, so the engine's sign-off configuration gives every ``in_*``, ``out_*``, ``done_*``, ``rst_n`` and scan pin an input or output delay of 0 to 550 ps. ``make port-budgets`` (``scripts/port_budgets/``) checks that the routed top leaves the engine what that configuration assumes:

- The top's final database is timed with its own SPEF, the engine's abstract and timing views and the top's functional SDC, at the slow corner for the high budget and at the fast corner for the low one.
- Input budgets come from the latest and earliest data arrival at each engine input. Output budgets come from the time by which the top needs each engine output (setup) and the time after which it may change (hold).
- The engine's constraints count their budgets from the mean clock arrival at the engine's registers. A session on the engine's own final database measures that latency (slow corner 181.9 ps early and 215.4 ps late, fast corner 108.0 and 126.3 ps on E23). The top's clock arrival at each engine's clock pin plus that latency is the engine's reference, and each budget is counted from it as the engine's SDC counts it.
- A group passes when the top uses no more than its high budget and its earliest side stays at or after the low one.

Result on T42 at a5d093b with E23's views, worst of the six engines (``build/port_budgets/summary.txt`` lists every engine):

.. list-table::
   :header-rows: 1

   * - group
     - dir
     - budget (ps)
     - top's latest use (ps)
     - margin (ps)
     - top's earliest side (ps)
     - verdict
   * - ``in_*``
     - in
     - 0 to 550
     - 439.5 (``u_engine5/in_data[50]``)
     - 110.5
     - 57.4 (``u_engine3/in_data[25]``)
     - PASS
   * - ``in_ready``
     - out
     - 0 to 550
     - 197.6 (``u_engine0``)
     - 352.4
     - 22.2 (``u_engine4``)
     - PASS
   * - ``out_*``
     - out
     - 0 to 550
     - 481.1 (``u_engine5/out_valid[0]``)
     - 68.9
     - 6.4 (``u_engine1/out_data[30]``)
     - PASS
   * - ``out_ready``
     - in
     - 0 to 550
     - 353.3 (``u_engine0/out_ready[1]``)
     - 196.7
     - 77.6 (``u_engine4/out_ready[0]``)
     - PASS
   * - ``done_*``
     - out
     - 0 to 550
     - 375.8 (``u_engine5/done_valid``)
     - 174.2
     - 23.2 (``u_engine4/done_size[2]``)
     - PASS
   * - ``rst_n``
     - in
     - 0 to 550
     - 366.0 (``u_engine0``)
     - 184.0
     - 113.3 (``u_engine4``)
     - PASS
   * - ``scan_in*``
     - in
     - 0 to 550
     - 441.5 (``u_engine3/scan_in[14]``)
     - 108.5
     - 55.3 (``u_engine0/scan_in[0]``)
     - PASS
   * - ``scan_out*``
     - out
     - 0 to 550
     - 505.5 (``u_engine5/scan_out[12]``)
     - 44.5
     - 88.4 (``u_engine5/scan_out[11]``)
     - PASS

The run is ``make port-budgets`` on the build of the release 1.3 layouts (T42's and E23's final databases and SPEF, E23's slow and fast views). The engine's mean register latency is 181.9 ps early and 215.4 ps late at the slow corner, 108.0 and 126.3 ps at the fast one. ``in_level[7:4]``, which no register of the engine reads and whose view therefore has no check, and ``scan_en``, which is constant in function, have no budget. The thinnest margin is the hold side of ``out_*`` (6.4 ps on ``u_engine1/out_data[30]``; 0.3 ps on ``u_engine1/out_data[24]`` on T38, 6.3 ps on ``u_engine1/out_keep[14]`` on T31), then the hold side of ``in_ready`` and ``done_*`` and the setup side of the scan hop from an engine to the top's ``scan_out``. On T30, laid out without the buffers in front of the engines' clock pins, the hold side of ``u_engine1/out_data[57]`` read -2.8 ps, and the check failed. In release 1.0 (T28 on E17) the thinnest margin was 4.9 ps on ``u_engine2/out_data[16]``. The check was seen to fail on bad inputs: with ``in_*`` at 0 to 300 ps five engines fail, with ``out_*`` at 20 to 550 ps four fail on their hold side, and a configuration line it cannot read, a missing top SPEF, a top SPEF without the engines' nets and engine views newer than the top's floorplan each stop it.

Hand-off views and corners
--------------------------

``make handoff`` gathers each level's views of each revision from the routed databases into ``build/handoff/REVISION/LEVEL/`` (``base`` and ``margin``), with a ``manifest.tsv`` that lists for every file its view, corner, mode, size, SHA-256, source, the source's time and the commit. It builds no layout, and it fails where an input is missing or empty.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - source
   * - layout
     - ``LEVEL.gds``
     - the final DEF merged with the kit's cell layouts and, at the top, the engine's GDS
   * - netlist
     - ``LEVEL.v``
     - the final routed netlist, with scan stitched
   * - abstract
     - ``LEVEL.lef``
     - written with the slow timing view, occupied layers bloated
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one corner a session from the final database, its extraction and the functional SDC without the port driving cells; the engine's come from its flow, on which the top was laid out
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extraction of the final database with the kit's rules, one corner a session
   * - constraints
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``, ``constraints/LEVEL.sdc``
     - the mode files source the shared file and, through it, the sign-off command's SDC helper, which the manifest lists where it is installed

The corners are those of the kit: slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C). Sign-off times setup and hold at all three corners with 5% OCV, and the register file takes 10% because its view is typical only. The kit has one set of extraction rules, so the three SPEF files carry the same parasitics. The engine's timing views leave out the path exceptions that have ``-through`` or ``-to`` (the functional scan hops), which makes them tighter than the engine's own sign-off, not looser. ``make handoff`` wrote both revisions' views from E17, T28, E17-M and T28-M2 after the release 1.0 run, in its build at commit 2044ed9; for release 1.1 it wrote those of E20, T31, E20-M and T33-M in the release run's build at commit e7093e0 (13 files a level and revision). On the release 1.2 layouts (E23, T38, E23-M, T38-M) it wrote 13 files a level and revision at commit 946b2e2, and on those of release 1.3 (E23, T42, E23-M, T42-M) 13 files a level and revision at commit aa49141.

Known limits and listed misses
------------------------------

Neither level is signed off in release 1.3. The engine's whole runs (E23 of release 1.2, E23-M) are open on the locked goal ``bench_max_block_cycles`` alone, and the top's whole run on T42 on the two drop rows and on ``levels``, which follows the engine's open goal. The margin top's whole run on T42-M is open on the same items, with 28 checks passed, ``drc`` among them. ``signoff/pending`` lists what stands open, each with its figure, and the README repeats it.

- The engine takes a 4 KB block at the fast and normal levels within 528 cycles only under the conditions that "Esterhazy-CMP interface", section "Links", states. The largest block time over the engine's bench runs is 1,042 cycles, for a block that waits at its first word for its lane, which the top never asks of it; 716 cycles after a 2,020-byte literal run followed by 38 sequences; 527 on the sustained workload.
- Static IR drop at the top (``ir:drop/VDD`` and ``ir:drop/VSS``) is listed as a fault of the tool. Sign-off reads 3.57% and 3.61% on T42, because it draws each engine's current on the engine's centre line. The project's estimate with the current spread reads 0.75% and 0.93%.
- The margin engine's ECO hangs new loads on ``in_level[5:4]``, which the base engine leaves unread. An integrator who drives these pins must meet the margin view's transition limit; on T42-M the top's ECO buffers the three base nets that missed it (``_027926_``, ``net2927``, ``net3104``).
- Thin margins, all passing: flat setup +1.5 ps on T42 and +0.2 ps on T42-M, the engines' clock pins at up to 263.4 ps against the trunk's 270 ps, and the top's use of the engine's ``out_*`` hold budget (6.4 ps at ``u_engine1/out_data[30]``).
- After a reset pulse of either domain the core's copy of the registers agrees with the register slave within 9 ``hclk`` cycles after the later reset ends, and counter reads give the core's counters within 10; a reset of 6 ``hclk`` cycles or more delays neither (``make cdc-reset-check``, and "Esterhazy-CMP interface", section "Resets").
- Every figure that passes through the register file rests on its typical-only view and is an estimate.
- The margin revision's layouts are ECOs of E23 and T42 (E23-M, T42-M; in release 1.2 of E23 and T38, in release 1.1 of E20 and T31, in release 1.0 of E17 and T28). Its record ("Margin revision: RTL, benches, ECO layouts and sign-off") gives its sign-off state.
