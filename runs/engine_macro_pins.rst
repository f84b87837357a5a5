Engine: register-file pins and the M5 tracks
============================================

The first detailed route of the engine floorplan (on a throwaway netlist with
the engine's ports and its 20 register files, made only to develop the flow)
ended with 1,987 violations after 7 rounds, almost all on M4 at the pin edge of
the upright (R0) macros:

.. code-block:: text

   1017 Metal Spacing M4
    546 Short  M4        (signal against VDD or VSS)
    357 Lef58EolKeepOut  M4
   Short ... bbox = (51.1760, 1.1520) - (51.1930, 1.1760) on Layer M4

Diagnosis. The macro's 207 signal pins are 24 nm wide M4 stubs on its edge, and
its M4 supply strips start 48 nm inside. Where an M5 track fell on the pin, the
router dropped the via onto the pin and its M4 enclosure reached the supply
strips. The R0 macros at x = 51.128, 82.232, 113.768 and 145.304 had a track
4 nm inside the pin edge and failed; the one at 19.808, with the nearest track
20 nm outside the pin, was clean. Centering the pins on tracks (second run)
made it worse, 6,553 violations, on both orientations.

Fix. ``place_pair`` now puts the lower x of every macro's pins 20 nm right of
an M5 track, mirrored or not, so the router reaches each pin from the channel
side.

.. list-table::
   :header-rows: 1

   * - run
     - pin x against the M5 track
     - violations after detailed route
   * - first
     - as placed (mixed)
     - 1,987
   * - second
     - track on the pin's centre
     - 6,553
   * - third
     - pin 20 nm right of a track
     - 0

The engine's first full runs on its own RTL kept 0 violations.
