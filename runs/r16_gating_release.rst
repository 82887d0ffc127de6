=============================================
r16: release 2.0, slew and gated-net repairs
=============================================

r16 is r15's routed database (``route.odb``, unchanged) taken through the repaired ECO, in a clone of the mainline
whose ``build/flow`` was copied from r15's, so that only the stages after routing ran. It is release 2.0's build.

The first ECO round repaired slew before freeing the hold cells (16 nets, 28 buffers of the ``BUF`` family) and split
the 22 gated nets that spanned more than 50 um, each far half on a copy of its gate:

.. code-block:: text

   Split u_dma_out.gen_queue\[3\].queue_clk_clone5: 52.3 um, 15 and 16 registers
   Split u_compact.gen_port_hold\[0\].data_clk_clone2: 60.0 um, 14 and 14 registers
   Gated nets split: 22
   [INFO RSZ-0032] Inserted 201 hold buffers.

Its hold repair ran before the split nets were routed, and the final report then showed a hold miss at FF on scan
links between the two halves of split groups:

.. code-block:: text

   final slack core_clk_root fast min -14.0
   path func fast -14.0 u_dma_out.queue_data[423]$_DFF_P_/QN u_dma_out.queue_data[424]$_DFF_P_/SI

A second ECO round (``eco2``) now repairs again on the parasitics of the repaired and rerouted layout, before the
final views. Its first try stopped on a copy's name that the first round had already used, and its second try split
seven halves that were still longer than 50 um, again ahead of routing them:

.. code-block:: text

   Split u_dma_out.gen_queue\[3\].queue_clk_clone5_split: 50.3 um, 8 and 8 registers
   Gated nets split: 7

Both were stopped. Copies are now named apart, and only the first round splits, so that the second repairs hold on
the clocks as routed. The first round's parameters were added to ``flow/scripts/eco.tcl`` after it ran, with its
behaviour unchanged, so its hash file was renewed by hand rather than running the round again. The sign-off run that
had started on the first round's views was stopped too.

Results
=======

The second round split nothing, repaired two slew nets and inserted 52 hold buffers, and the final views reported:

.. code-block:: text

   final slack core_clk_root slow max 7.5
   final slack core_clk_root fast min 8.6
   final slack rx_clk_root slow max 990.8
   final slack rx_clk_root fast min 8.4

Sign-off (``make signoff JOBS=14 RUN=r16 SIGNOFF_ARGS=--record`` in the clone, at commit cafa46d) passed 26 groups,
with slew, capacitance and clock slew clean now:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  faults       10 of 10 items passed
   OPEN  mutants      1 of 2 items passed (23 of 30 caught, listed)
   FAIL  goals        5 of 6 items passed
           fail power_mw: 106.38 (at most 95.2)
   SIGNOFF FAIL gvrx (not signed off): 26 passed; failed: goals; open: mutants

The power goal was not yet listed in ``signoff/pending`` when r16 ran, so the verdict is FAIL rather than OPEN. The
lock check is not applicable in the clone, which has no locked copy beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (r13)
     - r15
     - r16
   * - Setup, SS, ``func``
     - +6.7 ps
     - +5.3 ps
     - +8.6 ps
   * - Hold, FF, every mode
     - +9.1 ps
     - +7.2 ps
     - +7.9 ps
   * - Skew (sign-off)
     - 32.7 ps
     - 62.8 ps
     - 60.9 ps
   * - Clock slew at TT
     - 56.8 ps
     - 62.2 ps (7 pins over)
     - 49.5 ps
   * - Slew and capacitance
     - clean
     - 10 pins over
     - clean
   * - Power, workload at TT
     - 112.03 mW
     - 106.14 mW
     - 106.38 mW
   * - Static IR drop, VDD
     - 2.21%
     - 2.22%
     - 2.22%
   * - Utilization
     - 53.0%
     - 50.8%
     - 50.8%
   * - Routed cells
     - 67,429
     - 59,300
     - 59,440
   * - Clock gates in the layout
     - 4
     - 208
     - 230

The 22 gate copies of the split cost 0.12 mW of gate power and 0.1 mW more in the tree, so r16 draws 0.24 mW more
than r15.

Power by group, clock domain and unit, from ``make power_breakdown`` on r16's sign-off (within 0.000% of sign-off's
total), against r14's breakdown of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Group
     - Release 1.2 (mW)
     - Release 2.0, r16 (mW)
   * - Memories, clock pins (Liberty)
     - 48.908
     - 48.908
   * - Memories, specified power
     - 31.000
     - 31.000
   * - Registers, clock pins
     - 12.836
     - 7.574
   * - Clock tree buffers and clock nets
     - 8.166
     - 7.404
   * - Combinational
     - 6.595
     - 6.182
   * - Registers, data and outputs
     - 2.238
     - 2.504
   * - Memories, access and leakage
     - 2.226
     - 2.006
   * - Clock gates
     - 0
     - 0.741
   * - Trunk buffers and controllers
     - 0.056
     - 0.057
   * - Total
     - 112.025
     - 106.375

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Clock domain
     - Release 1.2 (mW)
     - Release 2.0, r16 (mW)
   * - ``core_clk``
     - 70.283
     - 65.078
   * - ``rx_clk``
     - 9.902
     - 9.462
   * - Specified memory power
     - 31.000
     - 31.000
   * - Both (FIFO macro access and leakage)
     - 0.837
     - 0.832

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Unit (name prefix)
     - Release 1.2 (mW)
     - Release 2.0, r16 (mW)
   * - ``u_payload_fifo``
     - 26.029
     - 26.023
   * - ``u_line_buffer``
     - 14.240
     - 13.826
   * - ``u_core_fetch.u_context``
     - 13.379
     - 13.378
   * - Clock tree
     - 8.178
     - 7.414
   * - ``u_dma_out``
     - 5.074
     - 2.615
   * - Flattened by synthesis
     - 4.322
     - 4.196
   * - Flow buffers
     - 2.320
     - 2.011
   * - ``u_compact``
     - 1.904
     - 1.667
   * - ``u_rx_path``
     - 1.720
     - 1.343
   * - ``u_unpack``
     - 1.328
     - 1.316
   * - ``u_core_fetch`` (the rest)
     - 1.324
     - 0.902
   * - ``u_core_fetch.u_tracker``
     - 0.730
     - 0.205
   * - ``u_core_fetch.u_slots``
     - 0.449
     - 0.449

The gated units lost between a quarter and three quarters of their own power (``dma_out`` 5.07 to 2.62 mW, the
tracker 0.73 to 0.21 mW), while the memories, which hold 81.9 of the 106.4 mW, did not move. Cells fell from 67,429
to 59,440 routed (standard-cell area from 9,430 to 8,762 um2), because the enable multiplexers went away.

Worst paths
===========

Worst setup paths at SS in ``func`` (``scripts/worst_paths.tcl``, slack in ps, logic depth, start and end in um):

.. code-block:: text

   path func slow 8.6 dma_axis_tready u_dma_out.out_data[111]$_DFFE_PP_/D 7 port 221,69
   path func slow 9.8 u_core_fetch.image_expected[10]$_DFF_P_/QN u_core_fetch.deficit[1]$_DFF_P_/D 17 80,29 113,28
   path func slow 13.6 u_unpack.pixel_eol_at[1]$_DFF_P_/QN u_compact.split_rest[118]$_DFF_P_/D 14 96,65 87,71

Worst clock-gating checks, the setup and hold of each gate's enable against the gate's own clock pin, with the
routed tree and parasitics (``func``, setup at SS and hold at FF). The capture group's gate, 28.7 ps at placement with
its clock pin 50 ps early, keeps 54.1 ps against its real clock, and its copy 47.6 ps:

.. code-block:: text

   gating setup   47.6 ps  u_core_fetch.u_capture_gate.u_icg_clone1/ENA  from u_core_fetch.image_expected[10]
   gating setup   54.1 ps  u_core_fetch.u_capture_gate.u_icg/ENA         from u_payload_fifo.high_selected
   gating setup   55.9 ps  u_core_fetch.u_image_hole_first_gate.u_icg/ENA from u_core_fetch.store_req
   gating hold    48.5 ps  u_core_fetch.u_tracker.u_queue_head_gate.u_icg_clone2/ENA  from resend_ready

Own checks
==========

Every own check passed on r16's database but the insertion limit in ``scripts/clock_report.tcl``: the shift through
all 32 chains (341 to 350 flip-flops), the four-state reset simulation, latency (10 cycles, 12 for a hole's head-bit
beat), peak rate (15.37), the controller simulation on the RTL and on the netlist with SDF at SS and FF (first pulse
3.18 to 4.08 ``core_clk`` periods after the ``scan_en`` fall), ``check_design`` with its gating section (226 gates),
and the ``scan_en`` bound (977.0 ps of slack, worst at a gate's SE pin).

.. code-block:: text

   mode     clock                  corner  sinks  insertion      first     skew  verdict
   func     core_clk               slow    8564      368.4      297.8     70.6  OVER
   func     rx_clk                 slow    2462      237.4      195.4     42.0  ok
   func     core_clk               fast    8564      263.4      205.8     57.6  ok
   shift    scan_clk_core          slow    8564      291.4      220.7     70.7  ok

   func     core_clk_root  latest
       clkbuf_1_1_0_core_gclk_split1_split3/Y                          212.3    28.6      0.0
       clkbuf_3_7_0_core_gclk_split2/Y                                 241.9    23.5      0.0
       clkbuf_4_15__f_core_gclk_split1/Y                               296.4    49.0      0.0
       u_dma_out.gen_queue[1].u_queue_gate.u_icg_clone6/CLK            321.7    25.3     56.2
       u_dma_out.gen_queue[1].u_queue_gate.u_icg_clone6/GCLK           355.3    33.6      0.0
       u_dma_out.queue_data[227]$_DFF_P_/CLK                           368.4    13.1      0.0

The insertion miss (368.4 ps against 350) is listed in ``signoff/pending``. The latest path runs through a branch
buffer that drives a 89 um net (49.0 ps) and a gate copy 56 um from it that takes 33.6 ps. Three causes add up: a
gate is slower than the leaf buffer whose place it takes, gates join branch nets as extra loads so more branches are
split and driven harder, and the gate copies are placed with their registers before the tree exists, far from the
branch that later feeds them. The next attempt is in the tree stage: size each branch for its gates, place each gate
copy toward its branch buffer once the tree is known, and count the gate's delay when the builder balances.

Hold buffers by the class of pin that they protect (``scripts/hold_buffers.tcl``):

.. code-block:: text

   hold_buffers scan_si           335     34.2 um2
   hold_buffers functional_d      955     97.5 um2
   hold_buffers input_port        309     31.5 um2
   hold_buffers macro_input         4      0.4 um2
   hold_buffers total            1603    163.6 um2

Release 1.2 had 1,282 (112 on scan SI pins, 870 on functional D pins, 300 on input ports). The scan links between the
two halves of split gated groups account for most of the increase on scan SI pins. Only four protect a macro input,
since the registers in front of each macro stay on their macro's leaf.

The layout picture (``runs/r16_final.png``, from ``scripts/layout_image.py``) marks the 226 gates as yellow squares.
Their clusters stand out in ``dma_out``'s output queue at the south-east and in the receive parser at the south-west.
