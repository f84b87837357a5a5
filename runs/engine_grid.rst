Engine: M5 strap pitch for the 0.5% drop budget
===============================================

The engine's share of the static drop is 0.5% (3.2 mV of the 630 mV slow
supply, 3.5 mV of the 700 mV typical one). A first estimate with the
router's grid analysis, on the first placed engine with a uniform input
activity of 0.2, each macro at 1.5 mW and the block fed at its M6 pins, read
a worst drop of 57 mV on VDD, in dense repair buffers between the history
pair and the fifth bank.

We changed one pitch at a time on that placement:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M5 width (um)
     - M6 pitch (um)
     - worst VDD drop (mV)
   * - 5.4
     - 0.12
     - 5.4
     - 57
   * - 5.4
     - 0.12
     - 2.7
     - 55
   * - 2.7
     - 0.12
     - 5.4
     - 29
   * - 2.16
     - 0.12
     - 5.4
     - 24
   * - 2.7
     - 0.216
     - 5.4
     - 21
   * - 1.62
     - 0.12
     - 5.4
     - 19

The drop sits in the M1 and M2 rails and their vias between M5 straps, so the
M5 pitch went to 2.7 um (13% of the M5 tracks). The uniform activity puts
200 mW into one engine, about four times the plan's estimate, so these are
not sign-off figures: sign-off's drop with the workload's activity decides
whether the engine needs the denser 1.62 um pitch. It has not been run.

On the routed engine of E7 (the grid analysis reads about 95 mW: the macros at
1.5 mW each and the clock tree, with an input activity of 0.1) the flow's
grid read 4.0 mV on VDD and 4.1 mV on VSS, over the engine's 3.5 mV:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M5 width (um)
     - VDD / VSS worst (mV)
   * - 2.7
     - 0.12
     - 3.96 / 4.14
   * - 2.16
     - 0.12
     - 3.74 / 4.63
   * - 1.62
     - 0.12
     - 2.90 / 3.15
   * - 2.7
     - 0.216
     - 3.07 / 2.95

The wider straps carry two columns of cuts down to the rails and take about
as many M5 tracks as the denser pitch (20% against 22%), so the grid keeps
2.7 um with 0.216 um straps.
