================================================
r23: release 2.1, clock trim and via mend stages
================================================

r22 laid out release 2.1 and missed two figures that release 2.0 had met: setup at SS by 8.8 ps on the residue loop,
and power, 104.28 mW on the workload against release 2.0's listed 103.72 mW. r23 continues r22's build, whose stages
through the fourth ECO round are unchanged, with two new stages before the final views: ``trim`` (32d98ba) and
``mend`` (3b56b58). ``make final JOBS=8`` ran only those stages and the final views.

Causes
======

Every setup miss in r22 started at ``u_payload_fifo.high_selected``. Its clock leaf, ``clkbuf_leaf_11_core_gclk``,
reached it at 357.8 ps at SS, while the capturing ``cur_rem`` registers sit behind ``u_remaining_gate``, whose clock
came at 263.3 ps. The paths into ``high_selected`` had 753.8 ps of slack. The next path that missed 5 ps started
elsewhere (``u_compact.port_data[418]``, +9.4 ps).

``make power_breakdown`` on r22 against r17:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - r17 (mW)
     - r22 (mW)
     - r23 (mW)
   * - Memories, clock pins and specified power
     - 79.908
     - 79.908
     - 79.908
   * - Registers, clock pins
     - 5.711
     - 5.721
     - 5.731
   * - Clock tree buffers and clock nets
     - 6.286
     - 6.666
     - 5.508
   * - Combinational
     - 5.789
     - 5.909
     - 5.910
   * - Registers, data and outputs
     - 2.420
     - 2.458
     - 2.458
   * - Memories, access and leakage
     - 1.995
     - 2.005
     - 2.005
   * - Clock gates
     - 1.532
     - 1.539
     - 1.532
   * - Trunk buffers and controllers
     - 0.077
     - 0.079
     - 0.079
   * - Total (sign-off's ``power_mw``)
     - 103.719
     - 104.284
     - 103.132

Of r22's 0.57 mW over r17, 0.38 mW sat in the tree buffers and 0.12 mW in the logic that the mends added. The tree
stage steps every leaf buffer down from BUFx16f only as far as BUFx12, and the gates then take most registers off the
leaves that they replace. In r22 250 leaf buffers were BUFx12 (13 more than r17's 237), and 63 core leaf buffers
drove six registers or fewer, 11 of them a single one. A BUFx12 leaf draws 11 to 12 uW of internal power on
``core_clk`` whatever its load, about three times a BUFx4f.

Trim stage
==========

``flow/scripts/trim.tcl`` reads the fourth round's database with its extracted parasitics and the flow constraints:

.. code-block:: text

   routed slack slow max -8.8 fast min 8.1 tns_slow -23.2
   Register u_payload_fifo.high_selected$_DFF_P_ moved from clknet_leaf_11_core_gclk to clknet_4_1__leaf_core_gclk: -8.8 ps at SS from it, 753.8 ps into it
   early slack slow max 9.4 fast min -1.1 tns_slow 0.0
   sized slack slow max 3.2 fast min -0.8 tns_slow 0.0
   Timing pass 1: 45 leaf buffers given their size back
   Timing pass 2: 2 leaf buffers given their size back
   Leaf buffers BUFx12_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL: 151
   Leaf buffers BUFx12_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL: 20
   Leaf buffers BUFx12_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL: 35
   Leaf buffers BUFx16f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL: 6
   Leaf buffers BUFx16f_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL: 3
   Leaf buffers BUFx16f_ASAP7_75t_SL to BUFx12_ASAP7_75t_SL: 1
   repaired slack slow max 9.4 fast min 9.0 tns_slow 0.0
   Changed cells: 232
   Nets to reroute: 314
   [INFO DRT-0199]   Number of violations = 0.

Moving ``high_selected`` to its leaf buffer's input net took about 43 ps off its clock at SS (the leaf buffer's stage). The scan link from it to
``u_core_fetch.u_context.u_ram.rdata[34]`` then lost hold, and 16 hold buffers mended that. The leaf step-down keeps
every clock pin under 45 ps of slew at SS, and gives a leaf its size back where a path through its registers would
end under 5 ps of setup or 9 ps of hold. A power breakdown on the trial database before routing gave 103.14 mW.

Sign-off on the trimmed layout (the first of two)
==================================================

The first ``signoff run signoff/gvrx.toml -j 8 --record`` on the trimmed layout passed slack (+10.5 ps at SS, +6.2 ps
hold at FF), power (103.12 mW) and faults, and failed DRC on one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (13.77, 21.23) in gvrx

The rerouted ``clknet_3_0_0_rx_gclk`` had put the via on the CLK pin of ``u_rx_path.u_map.gen_port[2].u_port_gate.u_icg``
(ICGx6p67DC) 10 nm across and 18 nm up from a V1 cut inside the cell, which the cells' LEF does not show to the router.

Mend stage
==========

A first form of ``flow/scripts/mend.tcl`` put a V1 blockage over the cut and rerouted the net. The router began with
18 violations and kept them through its first optimization pass over the whole die (10 minutes), so it was stopped.
The stage now moves that gate one site to the right (11.448 to 11.502 um) with every other cell locked, and routes its
four nets again: 28, 19, 19, then 0 violations. The final views give +9.2 ps of setup at SS and +6.2 ps of hold at FF
in ``func``.

Sign-off and own checks
=======================

``signoff run signoff/gvrx.toml -j 8 --record`` on the final database (``runs/signoff.csv`` renewed), with
``make own_checks`` beside it:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       11 of 11 items passed
   OPEN  goals        5 of 6 items passed
         fail power_mw: 103.13 (at most 95.2) [open: ...]
   SIGNOFF OPEN gvrx (not signed off): 28 passed; open: goals

Setup is +9.2 ps at SS in ``func`` and ``capture`` and +716.8 ps in ``shift``, hold +6.2 ps at FF in every mode (the
6 ps kept for flat timing, with 0.2 ps to spare). Clock slew at TT is 54.2 ps, IR drop 2.20% (15.4 mV), coverage
99.3% of lines and 99.2% of branches, mutants 26 of 30 and 17 of 20 in control logic, utilization 51.1%, cell area
8,836.7 um2 and 59,772 placed cells.

Of the own checks, scan shift (32 chains, 344 to 350 flops), the four-state reset simulation, reset cones, latency
(10 cycles), peak rate (15.37), the controller simulation on the RTL and on the cut netlist with SDF at SS and FF
(first pulse 3.18 to 4.08 core and 3.06 to 4.03 rx periods after the ``scan_en`` fall at SS), ``check_design.py``
(SLVT 7.4%, utilization 51.1%) and the ``scan_en`` bound (992.5 ps of slack) passed. ``clock_report.tcl`` fails on
``core_clk`` insertion at SS, 393.8 ps at a payload FIFO memory's read clock pin against 350 (listed; r22: 398.8):

.. code-block:: text

   mode     clock          corner  sinks  insertion  first  skew  verdict
   func     core_clk       slow    8626   393.8      323.3  70.5  OVER
   func     rx_clk         slow    2462   233.7      195.4  38.3  ok
   func     core_clk       fast    8626   297.9      233.1  64.8  ok
   func     rx_clk         fast    2462   164.8      128.6  36.2  ok
   shift    scan_clk_core  slow    8626   314.7      244.2  70.5  ok
   shift    scan_clk_rx    slow    2462   167.1      128.8  38.3  ok
   shift    scan_clk_core  fast    8626   243.5      178.8  64.7  ok
   shift    scan_clk_rx    fast    2462   124.3       88.0  36.3  ok

Hold buffers by class: 1,157 on functional D pins, 36 on macro inputs, 307 on input ports and 317 on scan inputs,
1,817 in all (185.2 um2).

``make handoff RUN=r23`` wrote every view and read each back in a session of its own (``report: PASS``): setup and
hold at SS and FF in every mode agree with sign-off's to 0.01 ps. Its manifest names r23 and 5687a62, with five
tracked files changed in the working tree, which were the README, the integration notes, ``runs/runs.rst``,
``runs/signoff.csv`` and ``signoff/pending``, before this record was added. The layout picture is ``runs/r23_final.png``.

What is open
============

* Power stays over the 95.2 mW goal (listed), now at 103.13 mW, below release 2.0's 103.72 mW.
* ``core_clk`` insertion, 393.8 ps at SS (listed).
* Hold at FF has 0.2 ps over the 6 ps kept for flat timing.
* The router does not see the V1 cuts inside ICGx6p67DC. Sign-off's DRC reads 69 of the die's 345 windows, so a
  like cut elsewhere, from this or an earlier stage, would not show. No own scan of the GDS for it was made.
* The trim stage's thresholds were set once, from r22's paths, and not varied.
