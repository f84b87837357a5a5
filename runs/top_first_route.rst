Top: first routed runs
======================

Two top runs went through every stage on the engine's own abstracts: T6 on the
views of E3, T7 on those of E4 (the tail pipelined). Both routed with no
violation; global routing left one gcell edge with more wires than free
tracks.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
   * - T6
     - placement
     - -14.4
     - -0.02
     - -8.1
     - 47,897
   * - T6
     - final (extracted)
     - -1.6
     - -0.002
     - -10.2
     - 65,826
   * - T7
     - placement
     - 0.3
     - 0
     - -8.2
     - 48,802
   * - T7
     - clock tree
     - -39.6
     - -0.15
     - 5.2
     - 57,274
   * - T7
     - final (extracted)
     - -8.5
     - -0.09
     - -5.3
     - 64,341

Clock (T7, slow corner, extracted, late arrival). The engines' clock pins are
reached at 268 to 293 ps, against the trunk's share of 270 ps. The top's
registers sit at 453 to 518 ps, so that they meet the engines' registers at
pin plus internal latency (E4: 191 to 212 ps). Added up across the levels,
insertion is at most 518 ps against 650 and the spread 65 ps against 120; this
is the sum of each level's own figures, not flat timing.

Hold. The top took 14,033 hold cells (6,966 after the tree and 7,067 after
global routing). 6,638 of the chains they form end on a scan-in pin and
1,100 on the input stream's skid registers:

- Scan. A flop and its chain neighbour often hang on different leaves. The
  top's registers are 450 to 520 ps deep, because they are balanced against the
  engines' internal latency, and 5% early and late derates on the part of the
  tree they do not share, with 10 ps of hold uncertainty, exceed the
  flop's clock-to-output.
- Input stream. Its minimum input delay is 0 from the mean register arrival,
  and the skid registers stand behind their own clock gate, about 40 ps later
  than the reference register at the fast corner, so every bit takes about
  five buffers.

The hold miss that is left after extraction (-5.3 ps) comes from the margin
of 5 ps that global-route repair aims at: extraction read these scan paths
up to 10 ps worse. Open: hold repair after routing, a shallower top tree (a
trunk of its own to the engines), and chain order by clock leaf.
