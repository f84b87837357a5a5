Top: the first whole sign-off
=============================

Layouts
-------

Both levels were rebuilt in a new build folder with 8 threads: the engine (its inputs unchanged since E14) gave E14's
figures to the tenth at every stage. T21 is the top of 77dceb0 (record in
top_output_ready.rst). T22 is T21 again from the clock-tree stage, with the
routed edit aiming 5 ps past zero in setup and 4 ps in hold (commit
22947e0): final setup +5.0 ps, hold +7.3 ps, 56,723 cells, 81.9%, SLVT 5.5%,
the router's violation report empty.

Flat timing
-----------

``make flat`` on T21 failed by about a picosecond: setup -1.0 ps
(``u_dispatcher.credit[1]`` to ``s_axis_credit[1]``) and hold -0.9 ps
(``scan_in[7]`` to a dispatcher data register), where the top alone read
+0.1 and +7.3 ps. On T22 (top SPEF sha256 dcb3bb79, engine SPEF f1cbcc1d):

.. code-block:: text

   run          check  WNS (ps)  into engines (ps)   out of engines (ps)  clk ins./skew (ps)  hclk ins./skew (ps)
   func slow    setup  5.0       89.9 (u_engine3)    86.7 (u_engine5)     490.9 / 81.1        198.5 / 3.4
   func fast    hold   3.5       75.3 (u_engine2)    24.2 (u_engine5)     344.9 / 83.7        128.8 / 3.5
   shift slow   setup  7847.1    9289.9 (u_engine3)  9286.7 (u_engine5)   490.9 / 81.1        198.5 / 3.4
   shift fast   hold   3.5       75.3 (u_engine2)    24.2 (u_engine5)     344.9 / 83.7        128.8 / 3.5
   limits: slack 0 ps, insertion 650 ps, skew 120 ps
   FLAT PASS

Sign-off
--------

The engine's whole run (``signoff run signoff/lz4_engine.toml -j 4
--record``, 16 minutes) on the rebuilt engine ended as before: SIGNOFF OPEN,
27 passed, open: goals (the listed block-cycle miss). runs/signoff.csv did
not change.

The top's whole run (``-j 8 --record``, 37 minutes) was made on T21, before
T22 existed; T22 has not had a whole run. Its figures are the top's rows of
runs/signoff.csv. Excerpt:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        4 of 4 items passed
           note: each lz4_engine counts with the 188.3 mW of its own run
   FAIL  ir           0 of 2 items passed
      drop/VDD fail 12.687 % (at most 2.5), 88.8 mV at u_engine5 (470.664, 241.576)
      drop/VSS fail 12.474 % (at most 2.5), 87.3 mV at u_engine0 (109.944, 64.76)
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 5 items passed
      rule/M4.S.2 fail 50 at (331.38, 298.00) in esterhazy_cmp and 49 more
      rule/M4.W.3 fail 7431 at (207.32, 301.80) in esterhazy_cmp and 7430 more
   OPEN  levels       0 of 1 items passed
      lz4_engine fail build/signoff/lz4_engine/report.json says OPEN
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL esterhazy_cmp (not signed off): 26 passed; failed: ir, drc; open: levels

Setup slack +12.5 ps and hold +7.2 ps over all corners and both modes; clock
skew 66.6 ps and latency 419 ps (the top's own registers); power 1,157.5 mW,
of which 1,129.9 mW are the six engines at their own run's figure; mutants
86.7% (control 90%); lines 99.5%, branches 98.7%; 286,547 cells at all levels.

What the misses are
-------------------

IR drop: 12.7% against the top's 2.5%, worst inside the engines. The top
feeds six engines of 188 mW each through its grid from the bump points; the
cause (strap widths and pitch over the engines, or how the engines' current
enters their M6 pins) was not yet found.

M4.W.3: a probe of the top's GDS at (207.32, 301.80) finds only the M4 of
the engine's via cell ``VIA_via4_5_216_96_2_1_250_58``, 216 by 96 nm, with
no other M4 touching it. These vias join the engine's M5 straps to the
register files' M4 supply pins; the register file has no drawn layout, so
in the GDS the via's M4 stands alone at a height of four minimum widths.
The engine's own run passed drc on the windows it drew, which held none.
M4.S.2 (50 markers near (331.4, 298.0)) was not yet looked at.
