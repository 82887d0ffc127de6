====================================================
r07: first whole sign-off on the frozen outline
====================================================

``make signoff JOBS=8`` ran from a clean clone with an empty ``build/`` at commit 04053c5 (the frozen outline,
220.32 x 137.70 um). Two later commits were pulled into the clone before make reached them: the ECO's retry on
DRT-1231 (a71ba1f, not needed in the end) and the scan shift simulation (af8654b). Synthesis to final views took
85 minutes, the sign-off command 15 and the own scripts 15.

.. code-block:: text

   tree core_clk_root slow sinks 8576 insertion_ps 283.9 to 338.7 spread_ps 54.7
   global_route_repaired slack core_clk_root slow max -8.2
   routed slack core_clk_root slow max 2.2
   routed slack core_clk_root fast min 8.7
   Worst setup slack 2.2 ps at slow, hold slack 8.7 ps at fast
   No repair needed
   SIGNOFF FAIL gvrx (not signed off): 20 passed; failed: gatesim, power, ir, slack, clocks, electrical, record;
   open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: FAIL in signoff run,check_design

.. list-table:: Flow stages (slack in ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - core_clk setup
     - rx_clk setup
     - Hold
     - Other
   * - placed (ideal clocks)
     - +4.2
     - +87.6
     - 
     - 65,132 cells, 52.3%
   * - clock trees (estimated wires)
     - +0.1
     - +20.5
     - +13.0 / +14.8
     - 4,574 hold buffers
   * - global route, repaired
     - -8.2
     - -6.1
     - +15.0 / +12.9
     - overflow 0, 341 more hold buffers
   * - routed, extracted by the flow
     - +2.2
     - +91.8
     - +8.7 / +9.8
     - 0 DRC violations; the ECO found nothing to repair
   * - final
     - +2.2
     - +1,016.5
     - +8.7 / +9.8
     - 70,511 cells, 9,832 um2, 54.4% with taps and macros

The rx_clk setup figures before the final stage are set by the flow's bound on ``scan_en``, whose fanout of 10,998
SE pins was buffered as one long chain of about 25 buffers (1.6 ns at SS, within the 1.78 ns bound).

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Cause
   * - placement, design, size, structure, equiv, grid, crossings, lvs, parasitics, corners, coverage, bench,
       macros, routing, exceptions, constrained, sdc, drc, rtl
     - PASS
     - 
   * - gatesim
     - FAIL, 1 of 24
     - Every final-netlist run, and every seed-3 run of the synthesized netlist
   * - power, ir
     - ERROR
     - The workload run fails on the final netlist, so there is no activity
   * - slack
     - FAIL, hold in shift
     - -47 ps at SS from ``scan_in`` to the first stage of each chain, 291 endpoints
   * - electrical
     - FAIL
     - 18 pins up to 332.7 ps against 320 ps of slew at SS; 35 ports (clocks and ``scan_in``) with no buffer
   * - clocks
     - FAIL, tree
     - ``core_clk`` and ``rx_clk`` drive their controllers' 7 registers with no buffer between
   * - record
     - ERROR
     - ``runs/signoff.csv`` was not yet written
   * - mutants, goals
     - OPEN
     - 24 of 30; peak rate 14.69 (both listed in ``signoff/pending``)

Own scripts: ``scan_shift`` PASS (32 chains, 206 s), ``reset_xsim`` PASS, ``latency_check`` PASS (12 at most),
``peak_rate`` PASS (15.36), ``occ`` PASS, ``clock_report`` PASS, ``scan_enable_timing`` PASS (+32.5 ps), and
``check_design`` FAIL on utilization, 54.4% against 54%.

.. list-table:: Clock trees on the final layout (``scripts/clock_report.tcl``, functional and capture modes)
   :header-rows: 1

   * - Domain
     - Insertion at SS
     - Skew at SS
     - Insertion at FF
     - Skew at FF
   * - core_clk
     - 283.7 to 348.2 ps
     - 64.5 ps
     - 186.1 to 238.4 ps
     - 52.3 ps
   * - rx_clk
     - 175.5 to 233.8 ps
     - 58.3 ps
     - 110.3 to 158.1 ps
     - 47.8 ps

In shift, counted from the controller outputs, the core tree spans 197.8 to 262.3 ps and the rx tree 118.6 to
176.9 ps at SS. The core insertion is 1.8 ps inside its limit. The core controller, where placement put it, passes
the clock on at 85.9 ps, against 68.1 ps in r06.

Cause and fix
-------------

- Gate simulation. Every run on the final netlist stopped with no pixel delivered. A copy of the flattened netlist
  with monitors showed the first difference from the synthesized netlist at the first receive beat:
  ``u_rx_path.u_parse.in_valid`` took ``rx_axis_tvalid`` one edge late. The bench drives its inputs in the time step
  of the clock edge, and in the final netlist that race through the zero-delay controller and tree went the other way.
  The bench now delays every driven input by 50 ps. With that change all twelve runs pass on this final netlist with
  seed 1.
- Seed 3 starts from another random state, in which ``resend_valid`` showed a power-up value at core cycle 1, before
  the controller had opened the gated clock that clears it. The RTL now holds ``dma_axis_tvalid`` and
  ``resend_valid`` low while the core reset is asserted, which needs no clock.
- Hold in shift. The flow constraints tied ``scan_in`` low, so its paths never got hold repair. The flow now times
  ``scan_in`` with a 0 ps minimum, and the MAC inputs with the shift mode's 0 ps minimum in place of 80 ps.
- Slew, port buffers and the clock-tree check. Routing repairs slew with a 10% margin, and placement repair buffers
  ``core_clk``, ``rx_clk``, ``scan_clk`` and ``scan_in`` beside their pins.
- Utilization. The outline was fixed from r06's routed area (16,400 um2). On the smaller outline the routed area came
  out 16,496 um2, 54.4%. The outline stays as frozen, and the miss is listed.

These fixes went into the next run (r08).
