=========================================
r15: release 2.0, clock gating, first run
=========================================

r15 is the first build of release 2.0: the RTL with 98 clock gates (*GVRX specification*, Clock gating), release
1.2's outline, pins, macro placement, power grid and chains, and the flow with gates cloned per leaf and put in place
of leaf buffers. It ran as ``make signoff JOBS=8 RUN=r15 SIGNOFF_ARGS=--record`` in the mainline's ``build/``, from
synthesis to the hand-off views, at commit 5a40911. The clock tree stage was run three times on the same placed
database before that commit, and those runs are recorded below because they decided the tree scheme.

Synthesis and placement
=======================

The enable multiplexers of the gated groups go away, so synthesis gives 9,064 cells fewer than release 1.2's RTL and
placement 8,321 fewer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2 (r13)
     - r15
   * - Synthesized cells
     - 65,651
     - 56,587
   * - Synthesized area (um2, macros included)
     - 14,506.9
     - 13,649.9
   * - Flip-flops
     - 11,034
     - 11,020
   * - Clock gates (ICG cells)
     - 4 (controllers)
     - 102 (98 in the RTL and the controllers' 4), 204 in front of registers after cloning
   * - Placed cells
     - 65,700
     - 57,379
   * - Placed cell area (um2)
     - 9,163.6
     - 8,453.8
   * - Utilization, placed
     - 52.2%
     - 49.8%
   * - Worst setup, ``core_clk``, placed (ideal clocks)
     - +6.3 ps
     - +6.5 ps

Gates are cloned at the start of placement repair, one copy for each location cluster of up to 32 of its registers,
and sized to ``ICGx5p33DC``, ``ICGx6p67DC`` or ``ICGx8DC`` by load, because a plain ``ICGx5`` driving 38 registers
took 51 ps at SS against about 29 ps for a leaf buffer. Setup repair at placement times every gate's clock pin 70 ps
early (the 50 ps leaf stage and the 30 ps margin, less the 10 ps setup margin), and the placed report then times it
50 ps early. Of the 204 gates, one is under the 30 ps margin:

.. code-block:: text

   gate                                 loads cell                slack_ps  flag          startpoint
   u_core_fetch.u_capture_gate.u_icg       28 ICGx8DC_ASAP7_75t_SL    28.7  under margin  u_payload_fifo.high_selected
   u_core_fetch.u_capture_gate.u_icg_clone1 29 ICGx8DC_ASAP7_75t_SL   33.5  ok            u_payload_fifo.high_selected
   u_core_fetch.u_group_start_gate.u_icg   32 ICGx8DC_ASAP7_75t_SL    32.4  ok            u_core_fetch.beat_cmd[24]

The capture group's enable is ``hold``, which comes from the FIFO's half select through the read-issue logic. It was
kept, 1.3 ps short of a margin that the plan gives as about 30 ps, and its sign-off gating slack is given below.

Clock tree
==========

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree stage, SS, placement parasitics
     - ``core_clk`` insertion (ps)
     - ``core_clk`` spread (ps)
     - ``rx_clk`` spread (ps)
   * - Release 1.2 (r13)
     - 293.2 to 322.4
     - 29.1
     - 16.0
   * - Tree over the free registers, each gate hung on the nearest leaf's branch
     - 263.0 to 395.3
     - 132.3
     - 86.0
   * - Tree over every register, each gate in place of the leaf buffer that held most of its registers
     - 288.8 to 415.9
     - 127.1
     - 72.6
   * - As above, with branches that carry gates split like other branches, in every pass
     - 283.2 to 342.4
     - 59.2
     - 33.4

In the first scheme the builder saw only 4,645 of the 8,550 ``core_clk`` registers, built a shallower tree for them,
and 15 gates hung 20 to 54 um from their leaf. In the second, the gated registers were handed to the builder as
ordinary sinks, so the tree was sized and balanced for all of them, but gates took the place of only 29 leaf buffers:
a gate's registers are spread over two or three leaves, so most gates joined the branch beside the leaf buffers that
kept the free registers. Branch nets then carried up to 33 loads (21 of them gates), and the split pass, which took
a net with a gate for a leaf net, left them alone. The latest registers sat on those branches:

.. code-block:: text

   clkbuf_leaf_196_core_gclk: branch clknet_4_8__leaf_core_gclk driven by clkbuf_4_8__f_core_gclk, 32 loads (21 gates), span 51.7 um
   clknet_4_9__leaf_core_gclk 33 loads, 16 gates

With gates counted as leaf buffers and branches split in every pass, 53 branch nets were split and the spread fell to
59.2 ps at SS (43.5 ps at FF). Gated and free registers then arrive alike: with late derates only, the free
``core_clk`` registers arrive at 185.9 to 220.9 ps and the gated ones at 193.0 to 217.8 ps. The spread is still
twice release 1.2's, because the gates put about one load more on each branch than a leaf buffer would.

Routing and sign-off
====================

Global routing had no overflow (18.8% of the M2 to M7 resource), and detailed routing ended with no violation, as in
r13. Setup at global route was -40.3 ps before repair and +9.9 ps after it.

.. code-block:: text

   routed slack core_clk_root slow max 5.4
   routed slack core_clk_root fast min -1.9
   Worst setup slack 5.4 ps at slow, hold slack -1.9 ps at fast, 12 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 15 buffers in 8 nets.
   [INFO RSZ-0032] Inserted 151 hold buffers.

Sign-off ended in SIGNOFF FAIL with 24 groups passed. Slack passed in every mode at SS, TT and FF, the clock-gating
checks included: setup +5.3 ps at SS in ``func`` and ``capture``, hold +7.2 ps at FF in every mode. The misses:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 10 pins over; worst u_dma_out.queue_data[295]$_DFF_P_/SI 0.4413 ns (at most 0.32)
   FAIL  clocks       21 of 24 items passed
           fail slew/func/TT: 62.197 ps (at most 60), u_dma_out.queue_data[614]$_DFF_P_/CLK; 7 of 11020 pins over
   ERROR faults       9 of 10 items passed
           gated_macro_input error the command prints 'gated registers that must stay free' without the fault too
   FAIL  goals        5 of 6 items passed
           fail power_mw: 106.14 (at most 95.2)
   OPEN  mutants      23 of 30 caught (listed)

* The slew misses are on five scan links of 80 to 120 um in ``dma_out``. The ECO freed the hold cells before its
  slew repair, which then used ``HB1xp67`` delay cells as wire repeaters (``wire11290`` to ``wire11300``, none of
  them in the routed database before the ECO). The ECO now repairs slew first, with a 10% margin, and frees the hold
  cells after it.
* The clock slew miss is at seven registers of one gate copy, ``u_dma_out.gen_queue[3].u_queue_gate.u_icg_clone5``,
  an ``ICGx8DC`` driving 31 registers over 52 um at the east edge. The placement stage clusters a gate's registers by
  count (32) but not by span, and the tree stage splits long leaves but not gated nets. The ECO now gives the far half
  of any gated net over 50 um a copy of its gate (22 nets of r15).
* The fault's expected text was printed by the passing check as well (``ok    0 gated registers that must stay
  free``). It now expects the failing line, ``MISS  1 gated registers that must stay free``.

The own checks on r15's database passed but one: the shift through all 32 chains (341 to 351 flip-flops), the
four-state reset simulation, latency (10 cycles, 12 for a hole's head-bit beat), peak rate (15.37), the controller
simulation on the RTL and on the netlist with SDF at SS and FF, ``check_design`` with the new gating section, and the
``scan_en`` bound (986.5 ps of slack, worst at a gate's SE pin). ``scripts/clock_report.tcl`` failed on insertion:

.. code-block:: text

   mode     clock                  corner  sinks  insertion      first     skew  verdict
   func     core_clk               slow    8564      367.8      298.0     69.8  OVER
   func     rx_clk                 slow    2462      240.7      194.5     46.2  ok
   func     core_clk               fast    8564      269.8      205.9     63.9  ok
   shift    scan_clk_core          slow    8564      290.8      220.9     69.9  ok

   func     core_clk_root  latest
       clkbuf_4_7__f_core_gclk_split1_split2/Y                         298.6    34.0      0.0
       u_compact.gen_port_hold[0].u_data_gate.u_icg_clone5/CLK         326.0    27.4     52.8
       u_compact.gen_port_hold[0].u_data_gate.u_icg_clone5/GCLK        357.0    31.0      0.0
       u_compact.port_data[202]$_DFF_P_/CLK                            367.8    10.8      0.0

Release 1.2 reached its latest register at 327.1 ps. The latest ``core_clk`` register now sits behind a gate that
stands at the middle of its own registers, 52.8 um from the branch buffer whose leaf it replaced, and that gate
takes 31 ps where a leaf buffer took about 25. The gate copies are placed at placement, before the tree exists, so
nothing keeps a gate near its branch. Skew stays within 80 ps in every mode (69.8 ps at SS).

Hold buffers by the class of pin that they protect (``scripts/hold_buffers.tcl``), against release 1.2's 112 on
scan SI pins and 870 on functional D pins:

.. code-block:: text

   hold_buffers scan_si           255     26.0 um2
   hold_buffers functional_d      936     95.5 um2
   hold_buffers input_port        306     31.2 um2
   hold_buffers macro_input         4      0.4 um2
   hold_buffers total            1501    153.2 um2

Power
=====

Sign-off's workload power fell from 112.03 to 106.14 mW, 5.3%, against the estimate of about 7 mW in r14.
``make power_breakdown`` on both builds agrees with sign-off to 0.000%:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.2, r13 (mW)
     - r15 (mW)
     - Change (mW)
   * - Memories, clock pins (Liberty)
     - 48.908
     - 48.908
     - 0
   * - Memories, specified power
     - 31.000
     - 31.000
     - 0
   * - Registers, clock pins
     - 12.836
     - 7.576
     - -5.260
   * - Clock tree buffers and clock nets
     - 8.166
     - 7.288
     - -0.878
   * - Combinational
     - 6.595
     - 6.174
     - -0.421
   * - Registers, data and outputs
     - 2.238
     - 2.506
     - +0.268
   * - Memories, access and leakage
     - 2.226
     - 2.006
     - -0.220
   * - Clock gates
     - 0
     - 0.627
     - +0.627
   * - Trunk buffers and controllers
     - 0.056
     - 0.057
     - 0
   * - Total
     - 112.025
     - 106.141
     - -5.884

The register clock pins came down as the load rates predicted, and the gates' own power is near the estimate. The
tree saved less than estimated (0.9 against 1.8 mW), because gates mostly took their place beside leaf buffers
rather than instead of them. The target of 95.2 mW is missed by 10.9 mW, which is more than the register clock pins
that are left (7.6 mW).
