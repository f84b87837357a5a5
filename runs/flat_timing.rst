Flat timing across both levels
==============================

``make flat`` times the top with all six engine placements flat. It copies
both levels' final netlists and SPEF files to ``build/flat/inputs`` (a level is
taken whole or not at all, and a SPEF older than its netlist stops it), then
runs the router's timer once per mode and corner. Each engine's SPEF is read
with ``-path`` for its instance. Setup is judged at the slow corner (SS) and
hold at the fast one (FF), with the SDC's 5% derates and the 10% on the
register-file macro. The clock insertion and skew are measured at every flop
and macro clock pin of both levels, ``rclk`` and ``wclk`` alike. The
summary is ``build/flat/summary.txt``. Four runs take about 45 to 60 seconds
on 4 threads, at 2.0 GB each.

We timed two sets of layouts from the flow's reruns. Set A is the engine of
04:31 and the top of 04:35, timed by the script before it had its make target.
Set B is the engine of 04:59 and the top of 05:04, timed by ``make flat``
(SHA-256 of the top's SPEF a6e8ad7c, the engine's fcc18753):

.. code-block:: text

   run          check  WNS (ps)  into engines (ps)   out of engines (ps)  clk ins./skew (ps)  hclk ins./skew (ps)
   func slow    setup  1.3       130.7 (u_engine0)   119.1 (u_engine3)    452.2 / 54.1        203.7 / 4.0
   func fast    hold   5.2       71.9 (u_engine2)    23.7 (u_engine2)     316.2 / 61.3        134.5 / 4.3
   shift slow   setup  7858.0    9320.1 (u_engine3)  9319.1 (u_engine3)   452.2 / 54.1        203.7 / 4.0
   shift fast   hold   5.2       71.9 (u_engine2)    23.7 (u_engine2)     316.2 / 61.3        134.5 / 4.3
   limits: slack 0 ps, insertion 650 ps, skew 120 ps
   FLAT PASS

.. list-table::
   :header-rows: 1

   * - figure (func mode)
     - set A
     - set B
     - limit
   * - setup WNS, slow (ps)
     - -38.8
     - +1.3
     - 0
   * - setup TNS, slow (ps)
     - -186.4
     - 0
     - 0
   * - hold WNS, fast (ps)
     - +2.3
     - +5.2
     - 0
   * - worst setup into / out of an engine (ps)
     - +43.7 / +55.4
     - +130.7 / +119.1
     - 0
   * - clk insertion, slow (ps)
     - 471.7
     - 452.2
     - 650
   * - clk skew, slow (ps)
     - 68.2
     - 54.1
     - 120
   * - hclk insertion / skew, slow (ps)
     - 201.1 / 3.1
     - 203.7 / 4.0
     - 650 / 120

On set A the worst path was the ``s_axis_credit[0]`` output at -38.8 ps,
while the top's own final report read -23.6 ps. The flat run's second path,
``u_ingress.main_last`` to ``u_dispatcher.entry_last[3]``, has that -23.6 ps.
The port budgets are counted from the register nearest the clock's mean
arrival, and flat that mean takes in the engines' 52,000 registers, so the
output delay of ``s_axis_credit[0]`` was referenced to a register inside
``u_engine3``. On set B the worst setup path stays inside the dispatcher
(``word_select[83]`` to ``in_data[229]``, +1.3 ps, the WNS of the top's own
final report). The worst hold is ``u_core_reset.stage2`` to
``u_counters.high[0]`` at +5.2 ps. Inside the engines the worst hold, the
packer's ``chunk_glue_eighth[1]`` to ``store[83]``, reads +5.3 ps flat, and the
engine's own final report also reads +5.3 ps.

On set B the clock reaches the engines' sinks at 398 to 428 ps and the top's
registers at 399 to 452 ps. The latest sinks are the dispatcher's
(``word_select[75]``), and the earliest are in ``u_engine4``. The macro clock
pins sit at 403 to 425 ps. These arrivals are late arrivals with the 5% derate
and the clock port's driving cell from the SDC (about 6 ps at ``clk``).

The top's SDC sets its scan hop exception (no setup check to ``SI`` in
functional mode) on ``*/SI``, which flat matches the top's own flops only.
The engine's SDC sets the same exception on its flops, so the script sets it
on ``u_engineN/*/SI`` in functional mode. Before that, chain hops from one
engine to the next through the top (``u_engine2`` to ``u_engine3``, +32.4 ps
on set A) were the worst paths into an engine.

The check was seen to fail on bad inputs, each from a copy of set B:

.. code-block:: text

   FLAT_INSERTION_LIMIT_PS=400:  FAIL func_slow clk_insertion_ps: 452.2 (limit 400)
                                 FAIL shift_slow clk_insertion_ps: 452.2 (limit 400)
                                 FLAT FAIL (2), and make stops
   engine SPEF named wrongly:    flat timing inputs: missing build/lz4_engine/6_final.spef for lz4_engine
   engine SPEF left out:         FAIL func_slow: missing input build/flat/bad_missing/inputs/lz4_engine/5_final.spef
                                 (the same in all four runs) FLAT FAIL (9)
   top's SPEF as the engine's:   FAIL func_slow: SPEF of u_engine0 (the timer refuses the top's net
                                 ahb_haddr[0] at the engine's ports)
   one cell renamed to BUFx2_ASAP7_75t_Q:  FAIL func_slow unlinked_cells: 1 (limit 0)

Not checked here. Each level has one SPEF from the flow's extraction, which is
read at both corners. Setup at the fast corner and hold at the slow one are
not judged. Figures through the register-file macros rest on its typical-only
view and are estimates. Fillers, decaps and taps, which have no timing view,
are counted only as cells without pins. 680 drivers have no parasitics, and
each drives no load (unused ``CON`` and ``SN`` outputs of adders and the
spare cells' outputs), so they are counted apart from the limit of 10.
Clock-gate pins are not counted as sinks.
