=========================================
r02: placement on the plan's first outline
=========================================

The flow ran through detailed placement on the plan's first-cut core of 203.04 x 126.90 um
(``make -f flow/Makefile placed``, commit 901cfe9 RTL), which the plan had sized from an estimated 5,800 um2 of cells.

.. code-block:: text

   stage placed
   core_um 203.04 x 126.90
   utilization_pct 61.6
   cell_area_um2 9206.2
   cells 65328
   slvt_pct 5.8
   setup_slack_ps core_clk_root 6.0
   setup_slack_ps rx_clk_root 1020.7

The worst core path went from the FIFO's registered half select (``u_payload_fifo.high_selected``) through the
planner to ``cur_rem`` and ``deficit`` in ``core_fetch``, 22 to 25 cells deep. It was -52 ps until the placement repair
got a fanout limit of 32 and a second pass with a 10 ps margin.

Timing is met before the clock tree, but 61.6% placed leaves no room for the tree, hold and timing repair against
54% routed. The outline is therefore sized from the first synthesis (8,275 um2 of cells, between its flat and hierarchical
counts, 1,106 um2 added by the scan swap, 18% growth, 6,503 um2 of macros) to 228.10 x 142.56 um (r04).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan outline (r02)
     - Resized outline (r04)
   * - Core (um)
     - 203.04 x 126.90
     - 228.10 x 142.56
   * - Placed utilization
     - 61.6%
     - see r04
