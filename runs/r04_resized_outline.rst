=====================================
r04: placement on the resized outline
=====================================

With the outline sized from the first synthesis (r02), the flow ran again from the floorplan
(``make -f flow/Makefile placed``, commit of this record).

.. code-block:: text

   stage global_place
   utilization_pct 48.1
   setup_slack_ps core_clk_root -66.0
   stage placed
   core_um 228.10 x 142.56
   utilization_pct 48.4
   cell_area_um2 9084.4
   cells 65251
   slvt_pct 5.1
   setup_slack_ps core_clk_root 6.5
   setup_slack_ps rx_clk_root 1113.3
   setup_tns_ps 0.0

``scripts/check_floorplan.py`` passes: every pin on its planned side, ``core_clk`` and ``core_rst_n`` at the southwest
corner, signals on M2 to M7, 32 chains of 342 to 350 flops covering all 10,998 scan flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (203.04 x 126.90 um)
     - r04 (228.10 x 142.56 um)
   * - Placed utilization
     - 61.6%
     - 48.4%
   * - core_clk setup slack, placed, SS
     - +6.0 ps
     - +6.5 ps
   * - rx_clk setup slack, placed, SS
     - +1,020.7 ps
     - +1,113.3 ps
   * - Cells
     - 65,328
     - 65,251

These slacks are with ideal clocks and placement parasitics. The 54% target applies to the routed design, which
adds the clock trees and hold repair.
