Engine: register-file clock pins
================================

The plan takes the macro clock pins off the tree while it is built and hangs
them on register leaves afterwards. On the engine this failed at once.

.. code-block:: text

   network latency ext[3][4][56]$_DFF_P_/CLK            82.97
   network latency g_bank[6].g_way[1].u_dict.u_macro/rclk  1578.69
   Net clknet_leaf_4_clk  Number of loads: 41  Pin capacitance: 1000.47

Diagnosis. The register files are clocked straight from ``clk``, while almost
every register sits behind the engine's idle clock gate. The only register
leaves of the ungated clock are the few port registers at the north edge, so
all 40 clock pins (25 fF each) went to one leaf there, up to 150 um away: 1 pF
on a BUFx8. Hanging them on a gated leaf would change the function.

Fix. The macros stay on the tree while it is built. The router's tree builder
balances them with the registers and gives each macro pin a leaf of its own at
register depth, which is what the plan asks of the hanging.

.. list-table::
   :header-rows: 1

   * - run
     - register latency (ps)
     - macro clock pins (ps)
     - hold buffers
   * - pins hung on the nearest ungated leaf
     - 83 to 164
     - 1,474 to 1,579
     - 6,291 (stopped at the limit, hold -1,246 ps)
   * - pins left on the tree
     - 149 to 170
     - 156 to 162
     - 4,113 (hold met)

Figures are from the throwaway netlist at the slow corner, after the tree. The
engine's own RTL then gave a tree of 195 to 209 ps (run E1).
