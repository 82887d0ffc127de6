===============================================
r06: routing on the resized outline (228 x 143)
===============================================

The back-end stages ran from the r04 placement (228.10 x 142.56 um, commit a9366b3) with
``make -f flow/Makefile -f flow/backend.mk final THREADS=8``. The trees took about 5 minutes and the routing about
47. The routed area of this run fixed the outline at RTL freeze. The run stopped in the ECO stage and produced no GDS.

.. code-block:: text

   tree core_clk_root slow sinks 8576 insertion_ps 276.2 to 332.5 spread_ps 56.4
   tree rx_clk_root slow sinks 2456 insertion_ps 223.1 to 237.3 spread_ps 14.2
   [INFO RSZ-0032] Inserted 4573 hold buffers.
   global_route slack core_clk_root slow max -47.1
   global_route_repaired slack core_clk_root slow max -3.1
   [INFO DRT-0199]   Number of violations = 0.
   routed slack core_clk_root slow max -1.0
   routed slack core_clk_root fast min 6.8
   [ERROR DRT-1231] Pin u_dma_out.queue_data\[4\]\[85\]$_DFFE_PP_/SI does not have access point

.. list-table:: Stages (slack in ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - core_clk setup
     - rx_clk setup
     - Hold
     - Other
   * - clock trees (estimated wires)
     - 0.0
     - +1,099.5
     - +14.2 / +12.4
     - 4,573 hold buffers, 70,275 cells, 50.3%
   * - global route
     - -47.1
     - +1,054.6
     - +6.3 / +4.4
     - overflow 0 on every layer, 587,131 um
   * - global route, repaired
     - -3.1
     - +1,054.6
     - +15.0 / +15.0
     - 333 more hold buffers
   * - routed, extracted by the flow
     - -1.0
     - +797.8
     - +6.8 / +9.8
     - 0 DRC violations, 70,606 cells

.. list-table:: Clock trees after routing (``scripts/clock_report.tcl`` on route.odb and route.spef, functional mode)
   :header-rows: 1

   * - Domain
     - Insertion at SS
     - Skew at SS
     - Insertion at FF
     - Skew at FF
   * - core_clk
     - 282.5 to 342.2 ps
     - 59.7 ps
     - 194.5 to 243.5 ps
     - 49.0 ps
   * - rx_clk
     - 201.9 to 258.2 ps
     - 56.3 ps
     - 134.4 to 177.1 ps
     - 42.7 ps

The earliest sink of each domain is a memory clock pin (``u_core_fetch.u_context`` macro 0 at 282.5 ps, FIFO macro 0
write clock at 201.9 ps). Each hangs on a buffer of its own, which arrives before the register leaves. Without them the
register spread is smaller. The core controller leaves its output at 68.1 ps at SS.

Outline at RTL freeze
---------------------

Before fill, the routed database held 9,730 um2 of cells, 167 um2 of taps and 6,503 um2 of macros, 16,400 um2 in
all, 50.4% of this core. At 54% in 1.6:1 that gives 220.44 x 137.77 um, rounded to the site grid as 220.32 x 137.70 um.
This outline is fixed in ``flow/scripts/settings.tcl``.

Cause and fix
-------------

- The ECO stage's detailed routing stopped on DRT-1231 at the scan input of an untouched flip-flop. Dropping the wiring
  of the nets on the one resized cell's neighbours (55 nets) did not help. The stage now captures the router's output,
  drops the wiring of the named pin's net and routes again, up to six times. A third attempt on this database was
  stopped by the memory limit, because it ran beside the next run's routing, so the fix is first exercised in r07.
- Moving the core controller to the corner pin, as the plan drew it, raised the estimated core insertion from 332.5 to
  348 ps on this outline (one trunk repeater won back 4 ps), while the routed figure here is 10 ps above the estimate.
  Only the rx controller is moved to its pin from r07 on, and the core controller stays where placement puts it, on
  the south edge about 40 um from the pin.
- On the new outline, rows in the 6 um strip east of the line buffers had no M5 strap pair and failed the supply check
  (PSM-0069). The strip is 8 um wide from r07 on.

Not run: the ECO repair, the final views, GDS and the sign-off command on this database.
