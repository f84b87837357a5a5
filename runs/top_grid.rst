Top: power grid and bumps
=========================

The top's share of the static drop is 2.5% (17.5 mV of the 700 mV typical
supply), on top of each engine's 0.5%. We estimated the drop with the
router's grid analysis on T7 (the first row on its final layout, the others on
its placement with the grid built again), each engine taken as 80 mW
(about twice the plan's estimate, since the engines' own power is not yet
known), the top's cells at an input activity of 0.1 (62 mW), and the bump
points of the sign-off source list as sources.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst (mV)
     - VSS worst (mV)
     - where
   * - M7 every 10.8 um, M9 every 40 um per rail from the west edge, bump rows from the south edge
     - 28.8
     - 26.1
     - north engines (no VDD bump row in the north 50 um), east column
   * - the same, bump rows centred
     - 14.6
     - 25.9
     - east column, 40 um from its nearest VSS strap
   * - M8 and M9 centred, M9 every 20 um per rail
     - 17.1
     - 20.2
     - engines' supply pins and the east column
   * - and M7 every 5.4 um
     - 15.0
     - 12.3
     - 

The last grid is the flow's. Bumps stand on every second M9 strap of each rail
in rows 40 um apart, VSS rows halfway between VDD rows: each rail's bumps are
40 um apart both ways. The flow writes the source list (five points under each
16 um pad) to ``build/esterhazy_cmp/power_sources.toml`` for the top's sign-off
settings. Sign-off's own drop, with the workload's power and each engine's
run, has not been run.
