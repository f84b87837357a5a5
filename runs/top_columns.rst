Top: module regions and the columns
===================================

With the engine's own abstract the first top placement stopped at once:

.. code-block:: text

   [INFO LPN-0111] In region top-level: the cells, with padding, take 9590.39 um^2,
     and the rows have 5862.73 um^2 beside taps, fixed cells and blockages
   [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type
   [ERROR GPL-0301] Utilization 163.582 % exceeds 100% in region top-level.

Diagnosis. Only registers keep their module's name after synthesis, so the
regions held the registers (and, after the scan swap rebuilt the flops, only
the clock gates), and the router closes a region to every other cell. The
logic had nowhere to go but the channels.

Fix. Every cell now takes the region of the register nearest to it in the
netlist (a breadth-first walk over nets of at most 32 pins), the regions are
sized from those areas, members are added by name after the scan swap, and
the regions are dropped after global placement so that repair and clock cells
may stand anywhere.

The placement then ran and missed by 471 ps, all in the west column:

.. code-block:: text

   -470.9  512  u_ingress.skid_valid$_DFF_P_ -> u_ingress.main_data
   -350.5  512  m_axis_tready -> u_output_slice.main_data
   -292.8    1  u_dispatcher.fill -> u_ingress.u_skid_gate.u_icg

The columns ran the core's full height (313 um by 8.6 um) with their pins
spread over 70% of it, so the skid buffer's 512-bit select and the output
slice's ready crossed 200 um of column. Fix: the columns' regions and their
pins keep to 120 um around the spine (pins on M4 and M6), and placement runs
setup repair before it is judged, since these ports need buffer trees for
timing, not only for slew.

.. list-table::
   :header-rows: 1

   * - run
     - columns
     - WNS at placement (ps)
     - TNS (ns)
   * - regions of registers only
     - full height
     - stopped (GPL-0301)
     -
   * - every cell in a region
     - full height
     - -470.9
     - -388.5
   * - every cell in a region, setup repair at placement
     - 120 um around the spine
     - -97.3
     - -66.1

What was left is synthesis and RTL: a 16-bit counter half in ``u_counters``
mapped to a ripple of FAx1 (-97 ps) and ``m_axis_tready`` fanning out to
about 1,200 enables in the output slice within its 440 ps (-70 ps).
