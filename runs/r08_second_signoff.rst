==============================================
r08: second whole sign-off, after r07's fixes
==============================================

``make signoff JOBS=8`` ran in a clone whose ``build/`` started empty at commit c586e1f. Routing stopped on RSZ-3006
in slew repair, so the clone was moved on to 459fb9c and make resumed from the clock-tree stage, and the ECO stage ran
at 6614a94 (slew repair in the ECO). The stages before the tree have the same inputs at every one of these commits, so
the stage hashes kept them. Synthesis to placement took 30 minutes, the tree to final views 80, the sign-off command 15.

.. code-block:: text

   tree core_clk_root slow sinks 8576 insertion_ps 288.5 to 346.5 spread_ps 58.0
   [INFO RSZ-0032] Inserted 3489 hold buffers.
   Slew repair with a margin stopped: RSZ-3006
   routed slack core_clk_root slow max -18.4
   Worst setup slack -18.4 ps at slow, hold slack 4.5 ps at fast, 2 slew and 0 capacitance violations
   ECO cells: 3
   final slack core_clk_root slow max 2.6
   final slack core_clk_root fast min 11.2
   SIGNOFF FAIL gvrx (not signed off): 25 passed; failed: ir, record; open: mutants, goals; not applicable: frozen,
   antenna, rebuilt, levels, faults

.. list-table:: Flow stages (slack in ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - core_clk setup
     - rx_clk setup
     - Hold
     - Other
   * - placed (ideal clocks)
     - +7.4
     - +20.4
     - 
     - 65,582 cells, 52.4%
   * - clock trees (estimated wires)
     - +0.2
     - +11.5
     - +11.6 / +14.8
     - 3,489 hold buffers
   * - global route, repaired
     - -6.4
     - +33.5
     - +15.0 / +15.0
     - overflow 0, 237 more hold buffers
   * - routed, extracted by the flow
     - -18.4
     - +77.9
     - +4.5 / +10.3
     - 0 DRC violations, 2 slew violations
   * - ECO and final
     - +2.6
     - +991.1
     - +11.2 / +10.3
     - 3 cells changed, 171 nets rerouted; 72,064 cells, 10,038 um2, 55.1%

Sign-off command
----------------

Every group passed except these:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure and cause
   * - ir
     - FAIL
     - 5.15% on VDD and 4.91% on VSS (36.0 and 34.4 mV) at FIFO macro 4, against 3%. The six FIFO macros stand in
       two columns near the west edge, and their M4 supply pins reach the grid only through the M5 straps that cross
       them.
   * - record
     - ERROR
     - ``runs/signoff.csv`` had no row yet. A second run with ``--record`` on this build wrote it and gave
       SIGNOFF FAIL with 25 groups passed and IR drop the only failed group.
   * - mutants
     - OPEN
     - 24 of 30 caught, bar 26 (listed)
   * - goals
     - OPEN
     - ``bench_pixels_per_cycle`` 14.64 against 15.2 (listed)

Sign-off's own figures: setup slack +2.6 ps, hold slack +9.4 ps, 70,012 timed endpoints, 116.3 mW.

.. list-table:: Clock trees on the final layout (``scripts/clock_report.tcl``, functional and capture modes)
   :header-rows: 1

   * - Domain
     - Insertion at SS
     - Skew at SS
     - Insertion at FF
     - Skew at FF
   * - core_clk
     - 304.5 to 365.0 ps
     - 60.5 ps
     - 210.4 to 267.4 ps
     - 57.0 ps
   * - rx_clk
     - 206.3 to 235.8 ps
     - 29.5 ps
     - 133.7 to 156.1 ps
     - 22.4 ps

Cause and fix
-------------

- All of r07's gate simulation, hold, slew, port-buffer and clock-tree misses are gone: gatesim 24 of 24, slack 63 of
  63, electrical 19 of 19, clocks 24 of 24. Power and IR now run from the workload's activity.
- The core insertion is 365.0 ps against 350, at a line-buffer macro's clock pin. From this run each macro clock pin
  hangs on a buffer of its own beside the nearest leaf, at the leaves' level, which took the skew from 64.5 ps (r07)
  to 60.5 ps but put the macro pins last, since the buffer stands at the pin, far from its branch. In r07 the same
  buffers hung one level higher and arrived first (348.2 ps). The next step is to hang them one level higher again
  and size each for the registers' arrival, which neither run did.
- IR drop needs more supply to the FIFO macros: a macro grid with straps of their own over the two columns, and
  straps on M6 and M7 reaching into the column gap. Not tried, because it changes the grid and reruns every stage.
- Utilization came out 55.1%, against 54% at the frozen outline, after 3,489 hold buffers and the port buffers.

The own scripts' results are in the README and ``signoff/pending``.
