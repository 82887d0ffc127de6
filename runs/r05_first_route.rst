========================================================
r05: first clock trees, routing and GDS (first outline)
========================================================

The back-end stages (``flow/scripts/cts.tcl``, ``route.tcl``, ``eco.tcl``, ``final.tcl``, driven by
``flow/backend.mk``) ran from a copy of the placed database on the plan's first outline (203.04 x 126.90 um, as in
r02, RTL of commit 901cfe9), because the resized placement (r04) was not ready when the run started. They took 283 s
for the trees, 3,247 s for the first routing (lost in fill, whose call listed only LVT fillers: ``DPL-0050``), and
2,596 s for the detailed routing run again from the global route with the fix. This run decided the tree structure
and showed that routing closes; the next run is the same chain on the resized outline.

.. code-block:: text

   Error: route.tcl, 77 DPL-0050
   [INFO DRT-0199]   Number of violations = 2.
   routed, extracted: setup core_clk +0.3 ps, rx_clk +1072 ps (SS); hold +9.4 / +10.3 ps (FF)

.. list-table:: Stages (slack in ps; setup at SS, hold at FF, core_clk / rx_clk)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Other
   * - placed
     - -52.2 / +1,101 (ideal clocks)
     - 
     - 64,464 cells, 9,127 um2, 61.2%
   * - clock trees (estimated wires)
     - +0.1 / +1,072
     - +10.3 / +13.7
     - 4,469 hold buffers; 69,399 cells, 9,728 um2
   * - global route
     - -67.4
     - -15.0
     - overflow 0 on every layer, 581,720 um
   * - global route, repaired
     - -0.7
     - +15.0 / +15.0
     - 303 more hold buffers
   * - routed, extracted
     - +0.3 / +1,072
     - +9.4 / +10.3
     - 1 DRC marker; no ECO repair needed
   * - final
     - same
     - same
     - 69,728 cells, 9,765 um2, about 63.7%, SLVT 5.6%

.. list-table:: Clock trees after routing (extracted, mean of early and late arrival at each register)
   :header-rows: 1

   * - Domain
     - Insertion at SS
     - Skew at SS
     - Insertion and skew at FF
   * - core_clk
     - 262 to 305 ps
     - 43 ps (64 with the SRAM clock pins)
     - 199 to 240 ps, 42 ps
   * - rx_clk
     - 197 to 226 ps
     - 30 ps
     - 151 to 174 ps, 23 ps

Cause and fix notes:

- The tree builder first moved ``u_merge`` (the controller's output cell) to the middle of the sinks, which gave a
  170 ps slew. A BUFx24 trunk buffer at each controller output, with the controllers' cells fixed in place, cured it,
  and no separate trunk was needed to meet 350 ps.
- The SRAM clock pins were taken off the trees and each hung on its own buffer from the branch above its nearest
  register leaf. Their clocks arrive 20 to 40 ps before the registers', which spares hold buffers at their inputs.
- The flow SDC's bound on ``scan_en`` ignores clock latency, which put about 300 ps on every scan-enable pin (-370 ps
  over 5,400 endpoints at global route). The clock-tree and routing stages bound it to two periods from the mean
  register arrival instead; the flow SDC should carry this bound itself.

Not run: the whole make chain from the resized placement, the ECO's repair path on a routed database, and the
sign-off command. Figures come from the flow's own extraction, not from sign-off's; the one DRC marker is a
Lef58EolKeepOut on M4 between two read-data pins of a FIFO macro. 4,772 hold buffers in all, not yet split by endpoint.
