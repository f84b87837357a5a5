Engine: the tail after pipelining
=================================

With the packer's header decode cut into stages (E4: 50,513 cells, 9,953 scan
flops in 16 chains of 622, core 181.0 x 131.8 um) the engine misses by
114 ps at placement and 89 ps after extraction. Routing closed with no
violation and the tree has 191 to 212 ps of insertion from the clock pin.

.. code-block:: text

   -113.9   32  u_tail.u_history.g_macro -> u_tail.u_history.g_macro
    -78.3    3  u_tail.u_reconcile.covered -> u_tail.u_reconcile.sequence_literals
    -65.2   80  u_tail.u_history.g_macro -> u_tail.u_packer.buffer_word
    -56.6   10  u_tail.u_history.g_macro -> u_tail.u_extend.search_word
    -43.6    6  u_crossbar.crossbar_beat -> u_compare.candidate_offset

The worst path starts at a history macro's read data (240 ps with the
typical-view derate), runs 24 gates (about 600 ps) and ends on the read address
of the next history macro. Its cells stand within 10 um of each other beside
the history pairs, so this is logic, not wire: the extension computes the next
read address from the data just read within the cycle. The RTL must register
the read data (or the address decision) once before it reaches the next
address. The paths from the history data into the packer and the extension
carry the same 240 ps at their start and miss by 50 to 65 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - utilization
   * - placement
     - -113.9
     - -11.4
     - -5.1
     - 60.0%
   * - clock tree
     - -99.7
     - -15.5
     - 1.0
     - 60.4%
   * - global route
     - -96.0
     - -16.5
     - 1.9
     - 60.7%
   * - final (extracted)
     - -88.9
     - -13.2
     - 2.1
     - 60.7%
