====
Runs
====

Slacks are the worst at the slow corner (SS, 0.63 V, 100 C) in the functional mode, in ps; before the clock tree they
are with ideal clocks and placement parasitics. Hold is at the fast corner. Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core_clk
     - WNS rx_clk
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Utilization
   * - r01
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 7,826
     - 
   * - r02
     - detailed placement, 203.04 x 126.90 um
     - +6.0
     - +1,020.7
     - 0
     - not run
     - not run
     - not run
     - 9,206
     - 61.6%
   * - r03
     - RTL bench, peak rate
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r04
     - detailed placement, 228.10 x 142.56 um
     - +6.5
     - +1,113.3
     - 0
     - not run
     - not run
     - not run
     - 9,084
     - 48.4%
   * - r05
     - GDS, 203.04 x 126.90 um
     - +0.3
     - +1,072
     - 0
     - +9.4
     - 0
     - 1
     - 9,765
     - 63.7%
   * - r06
     - detailed route, 228.10 x 142.56 um (ECO stopped)
     - -1.0
     - +797.8
     - -3.2
     - +6.8
     - 0
     - 0
     - 9,730
     - 50.4%
   * - r07
     - GDS and sign-off, 220.32 x 137.70 um
     - +2.2
     - +1,016.5
     - 0
     - +8.7 (flow); -47.1 in shift (sign-off)
     - 0
     - 0
     - 9,832
     - 54.4%
   * - r08
     - GDS and sign-off, 220.32 x 137.70 um
     - +2.6
     - +991.1
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - 10,038
     - 55.1%
   * - r09
     - detailed route, iteration 2 (stopped), 220.32 x 137.70 um
     - -0.8 (global route)
     - +820.0 (global route)
     - -0.8 (global route)
     - +8.1 (tree)
     - 0
     - not run
     - 
     - 52.8% (tree)
   * - r10
     - GDS, sign-off and hand-off views, 220.32 x 137.70 um
     - -9.3
     - +878.8
     - -16.2
     - +0.2 (sign-off)
     - 0
     - 2 DRC and 1 routing marker (sign-off)
     - 9,367
     - 52.8%
   * - r11
     - GDS, sign-off and hand-off views, clock tree and ECO fixes
     - +6.7
     - +881.9
     - 0
     - +2.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 9,413
     - 53.0%
   * - r12
     - r11 again from an empty build, hand-off views of release 1.1
     - +6.7
     - +881.9
     - 0
     - +2.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 9,413
     - 53.0%
   * - r13
     - Release 1.1 again from an empty build, then ECO 1 on its database: GDS, sign-off of both, views of release 1.2
     - +6.7
     - +881.7
     - 0
     - +9.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 9,430
     - 53.0%
   * - r14
     - Power breakdown of r13's release 1.2 database and load rates of release 1.2's RTL (no build)
     -
     -
     -
     -
     -
     -
     -
     -
   * - r15
     - Release 2.0, clock gates: GDS, sign-off (slew, clock slew at TT, power goal and one fault missed)
     - +5.3
     - +992.2
     - 0
     - +7.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,734
     - 50.8%
   * - r16
     - Release 2.0: r15's routing with the repaired ECO rounds, GDS, sign-off (power goal failed, mutants open), views
     - +8.6
     - +990.8
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,762
     - 50.8%
   * - r17
     - Release 2.0 from an empty build: data-path gates, tree sizing, four ECO rounds and a feed stage, GDS, sign-off (power goal, mutants and a fault listed), views
     - +8.0
     - +971.7
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,837
     - 51.1%
   * - r18
     - r17's placement with no trunk repeater and double-width trunk and branch nets, stopped in detailed routing
     - 
     - 
     - 
     - 
     - 0
     - not run
     - 
     - 
   * - r19
     - Release 2.1's first layout of the mended RTL (1407500), stopped in detailed routing: the line-65,535 limit after the carry multiplexer lost setup on the residue loop
     - -67.2 (global route)
     - 
     - -1,427.1
     - not run
     - 0
     - not run
     - 8,783 (tree)
     - 50.9% (tree)
   * - r20
     - The limit applied to each carry before the multiplexer (343b373), stopped after detailed placement
     - -45.0 (placed)
     - +938.7
     - -238.5
     - not run
     - not run
     - not run
     - 8,547
     - 50.1%
   * - r21
     - Release 2.1 (7dbd8b0, ECO fix fa22d58) from an empty build: routed; stopped in the first ECO round's detailed routing
     - -4.5 (routed)
     - 
     - -9.6
     - -3.8 (routed)
     - 0
     - 0 (routed)
     - 8,788 (tree)
     - 50.9% (tree)
   * - r22
     - Release 2.1 from an empty build (fc734fe; final views at 553ecd8): four ECO rounds and the feed stage, GDS, sign-off (setup missed, power goal listed), views
     - -8.8
     - +868.0
     - -23.2
     - +8.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,857
     - 51.2%
   * - r23
     - r22's build through the fourth ECO round, then the clock trim (32d98ba) and via mend (3b56b58) stages, GDS, sign-off (power goal listed), views
     - +9.2
     - +869.4
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,837
     - 51.1%
