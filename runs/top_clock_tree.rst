Top: the clock trunk's share
============================

In T10 (engine E6, LVT clock buffers at both levels) the top's tree reached
the engines' clock pins at 262 to 302 ps after the tree (254 to 292 ps after
extraction), over the trunk's share of 270 ps, and the top's registers at 484
to 506 ps:

.. code-block:: text

   CLOCK clk registers 20016 arrival 484.1 to 506.1 ps, limit 650
   CLOCK clk pin u_engine0/clk arrival 262.3 ps, limit 270
   CLOCK clk pin u_engine5/clk arrival 301.6 ps, limit 270

Diagnosis. The tree builder reaches an engine's pin early by the engine's
own latency from its view (about 210 ps), so the pin comes where the
registers' insertion less 210 ps puts it. The registers' 490 ps come from the
tree itself: 20,000 registers, many behind clock gates, across a 560 um die.

Two trials from T10's placement, judged after the tree:

.. list-table::
   :header-rows: 1

   * - tree
     - engine pins (ps)
     - registers (ps)
     - hold cells
     - WNS / TNS (ps)
   * - LVT, skew limit 60 ps (T10)
     - 262 to 302
     - 484 to 506
     - 5,508
     - -34.0 / -1,862
   * - LVT, skew limit 25 ps
     - 294 to 298
     - 489 to 505
     - 5,589
     - -36.5 / -1,765
   * - SLVT, skew limit 60 ps
     - 191 to 224
     - 408 to 424
     - 4,739
     - -2.2 / -10

A tighter skew limit only lifted the earliest sinks. SLVT buffers make each of
the tree's levels faster, so the whole tree is 80 ps shallower, the engine
pins come within the trunk's share, and the early and late derates on the
shallower tree cost fewer hold cells. The top's tree is now built of SLVT
buffers; the engine keeps LVT ones, since its tree (204 to 220 ps) is well
within its 380 ps and SLVT would only add leakage.

The next full run (T11, on the views of E7) confirmed it after extraction:
engine pins at 195 to 221 ps, the top's registers at 399 to 450 ps, the
engine's own registers at 196 to 216 ps behind their pin. Added up across the
levels, insertion is at most 450 ps and the spread 59 ps; hold cells 7,528
(against 8,506 in T10), setup +5.3 ps and hold +5.3 ps after extraction.
