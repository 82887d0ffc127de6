===========================================
r17: release 2.0, data-path gating and tree
===========================================

r17 is release 2.0's build from an empty ``build/`` at eight threads (``make signoff JOBS=8 RUN=r17
SIGNOFF_ARGS=--record``). It carries two power attempts on top of r16's gating by the plan's rules, and a change of
the clock tree aimed at r16's insertion miss.

Changes against r16
===================

**Data-path stages (RTL, commit 2f360b6).** r16's power by register showed that most of the register clock power
left sat in data-path stages with no enable at all, which loaded on every edge although their value is read only
with their valid bit. 28 gates now clock about 2,500 more registers: ``unpack``'s three stages, ``compact``'s split
words and accumulator, the fetch commands, ``dma_out``'s read stages and final-write marks (one gate per stream
pair), the payload FIFO's read halves, the context read word and the divider product. Every enable is a register, so
the gates' clock pins can come one leaf stage early. The group tables and the specification's *Data-path stages*
table give each group's enable and workload load rate (0.000 to 0.668), which ``make load_rates`` reproduces. The
locked testbench, lint, the four-state reset simulation, latency, peak rate and the controller simulation passed on
the RTL before the run. Each half of the change (the ``unpack``, ``compact`` and fetch stages, and the ``dma_out``,
FIFO, context and divider stages) was also compared with r16's RTL at every output port on every edge of the twelve
bench runs, from a zero start, with scratch monitors outside the project, and no port differed. The two halves
together were not compared that way, only through the bench.

**Clock tree (commit 35885e7).** The tree builder's root buffer, which it also uses for the buffers above the leaves,
is a BUFx24 instead of a BUFx12, the core trunk gets a repeater from 100 um, and each leaf buffer is stepped down from
BUFx16f to BUFx12 where its output slew at SS stays under 45 ps. The first two aimed at r16's latest path, where the
root took 44.3 ps and a BUFx16f above a row of gates 49.0 ps. The third is a power attempt: a what-if on r16's routed
database with its own parasitics and activity (leaf masters swapped, nothing else changed) gave 0.85 mW less with
BUFx12 leaves and 0.34 mW more with BUFx24 in place of the 52 BUFx12 root-type buffers.

First stops
===========

Synthesis stopped first, because ``dma_out``'s unpacked ``stage_beat`` array, now written on three gated clocks, was
taken for a memory (``Cell gvrx.u_dma_out.stage_beat is an unmapped internal cell of type $mem_v2``). It became a
packed array (9135196), ``build/`` was emptied and the run started again.

The first ECO round then stopped in ``repair_design``:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_rx_occ.u_fast_gate.u_icg/ENA' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_rx_occ.fast_enable

The controllers' cells are dont_touch from the tree stage on, and their nets now are too before the repair (26f0b8e).
``make`` restarted the run from the ECO, whose inputs alone had changed, on the same routed database.

Placement and tree
==================

.. code-block:: text

   stage placed   utilization_pct 50.0  cells 57584  slvt_pct 6.0  setup_slack_ps core_clk_root 5.9
   gating: 286 gates, worst enable slack 31.3 ps at u_core_fetch.u_image_position_gate.u_icg, 0 under 30 ps
   Trunk of u_core_occ: 127.3 um to 1 loads, 1 repeaters
   Leaf buffers stepped down: 237 of 237
   tree core_clk_root slow sinks 8613 insertion_ps 290.5 to 344.9 spread_ps 54.4
   slack core_clk_root slow max 9.8
   slack core_clk_root fast min 8.0

Every new enable kept its 30 ps at placement with the gate's clock pin 50 ps early. The tree stage's own estimate of
the latest core sink (344.9 ps) was no better than r16's (342.4 ps).

Routing and ECO rounds
======================

.. code-block:: text

   global_route_repaired slack core_clk_root slow max 1.8
   global_route_repaired slack core_clk_root fast min 5.1
   routed slack core_clk_root slow max 14.5
   routed slack core_clk_root fast min -4.0
   Gated nets over the span limit: 24
   [INFO RSZ-0032] Inserted 239 hold buffers.
   (second round) routed slack core_clk_root slow max 8.5
   (second round) routed slack core_clk_root fast min -10.6
   [INFO RSZ-0032] Inserted 99 hold buffers.
   final slack core_clk_root slow max -3.2
   final slack core_clk_root fast min 8.6

The first round split 24 gated nets that spanned more than 50 um. The second round's first try was killed by the
kernel for want of memory (24 GB) while a trial of the next tree change routed beside it, and ran again alone from
the same inputs. Its hold repair put a 114 ps hold buffer into the enable cone of ``u_core_fetch.u_capture_gate``,
on the way to a register that needed hold, and that gate's clock-gating check then missed setup at SS:

.. code-block:: text

   u_core_fetch.tail_wait$_SDFFE_PP0P_/QN     99.2  446.9
   hold11530/Y (HB4xp67_ASAP7_75t_R)         114.1  561.0
   ...
   u_core_fetch.u_capture_gate.u_icg/ENA       8.0 1101.6
   data required time                             1098.4
   slack (VIOLATED)                                 -3.2

Insertion
=========

The tree change did not bring the core insertion under 350 ps. On the routed database, before the ECO rounds,
``scripts/clock_report.tcl`` traced the latest core register (a copy of the fetch command gate) at 382.4 ps at SS:

.. code-block:: text

   stage                                           r16, ps   r17, ps
   port buffer to controller gate (wire)              13.8      23.9
   trunk and repeater, to the root's input            26.7      40.9
   root buffer (BUFx12 in r16, BUFx24 in r17)         44.3      29.3
   root net to the first branch (wire)                11.5      32.3
   buffer above the gates (BUFx16f in r16, BUFx24)    49.0      32.0
   gate                                               33.6      34.2
   latest core register                              368.4     382.4

The larger root and branch buffers saved 32 ps, as planned, but the trunk repeater cost 14 ps where r16's single
wire had not, the placer put the ``core_clk`` controller 86 um from its port buffer against 52 um in r16, and the
root net, 281 um of wire over M4 to M6, reached its first branch in 32 ps where r16's took 12 ps. The ECO rounds then
added hold buffers and rerouted clock nets, and after the first round and its routing repair the latest core sink
(a context memory's clock pin) came at 399.3 ps.

A trial of the next change, r18, took r17's placement through a tree with no trunk repeater and the trunk and branch
nets routed at double width and spacing on M4 to M7 (94 nets). Its tree stage put the latest core sink at 335.8 ps
against r17's 344.9 ps on the same placement, but its detailed routing converged more slowly (3,685 markers after the
first pass against 2,284) and it was stopped in routing to free the memory that r17's second ECO round needed, so no routed figure came of it.

Third ECO round and feed stage
==============================

Sign-off on the second round's views (``signoff run``, kept in the run's folder) confirmed the setup miss (-3.2 ps at
SS in ``func`` and ``capture``) and found two more: 13 register clock pins over 60 ps of slew at TT, seven of them the
``core_clk`` controller's own registers (75.2 ps), which the placer had left 86 um from their port buffer, and six in
``unpack`` behind a gate copy that stood at one corner of its registers (63.1 ps). Its ``faults`` group stopped too,
because the clean run of the ``far_clock_pin`` fault, the shift-mode clock report, fails on the design itself (core
skew 91.8 ps against 80 ps in shift, at a context memory's clock pin).

A third ECO round (``eco3``, setup first) resized one cell of the enable cone (``RSZ-0051 Resized 1 instances: ... 1
VT``) and took the gating check from -3.2 to +7.8 ps, with four hold buffers. A feed stage
(``flow/scripts/clock_feed.tcl``) then repeated the ``core_clk`` feed halfway to its controller and moved the seven
gates that stood more than 40 um from their farthest register to the middle of their registers:

.. code-block:: text

   Feed of core_clk: 85.6 um to 8 loads, repeated at 37.2 3.0
   Gate u_unpack.u_expand_gate.u_icg_clone5 moved to the middle of its 15 registers, 55.2 um from the farthest before
   Gates moved: 7
   final slack core_clk_root slow max 7.8
   final slack core_clk_root fast min 1.3

The first round's split had left each original gate where it stood and put only its copy at the middle of the far
half, which is how a gate came to stand 55 um off its registers. Moving ``dma_out``'s first read-stage gate made its
registers' clock later and left 1.3 ps of hold at FF on ``request_beat`` to ``stage_beat``, under the 6 ps kept for
flat timing, so a fourth round (``eco4``) repairs hold once more after the feed stage.

.. code-block:: text

   Inserted 5 hold buffers.
   final slack core_clk_root slow max 8.0
   final slack core_clk_root fast min 9.0
   final slack rx_clk_root slow max 971.7
   final slack rx_clk_root fast min 9.3

The third round ran at six threads, the feed stage and final views at twelve and the fourth round at eight, in a
copy of the build beside a sign-off of the second round's views, and their outputs were copied back before the last
sign-off. Each of these stages reads only the stage before it, and ``make`` found every stage up to date when the
last sign-off started.

Sign-off
========

``make signoff JOBS=12 RUN=r17 SIGNOFF_ARGS=--record`` at commit e6a320a passed 26 groups, with setup, hold, the
clock-gating checks, slew, clock slew at TT (59.9 ps at worst, none over 60), DRC, LVS, routing, equivalence, the gate
simulations, coverage and IR clean:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  goals        5 of 6 items passed
           fail power_mw: 103.72 (at most 95.2)
   ERROR faults       9 of 10 items passed
           error far_clock_pin: the command fails without the fault: FAIL: clock_report 2 misses
   SIGNOFF FAIL gvrx (not signed off): 26 passed; failed: faults; open: mutants, goals

The run read ``signoff/pending`` before its row for ``far_clock_pin`` was written, so the fault's clean run, which is
the shift-mode clock report and fails on the design's own skew, counted as a failure. The same sign-off was run again
with that row in place, into ``build/signoff/gvrx_listed``:

.. code-block:: text

   OPEN  faults       9 of 10 items passed
   SIGNOFF OPEN gvrx (not signed off): 26 passed; open: mutants, goals, faults

``runs/signoff.csv`` holds that second run's figures, written by its ``--record``.

``make handoff`` built every view and its read-back agreed with sign-off in every mode and corner, shift hold
included (9.03 ps at FF, 26.11 ps at SS), so the shift hold difference of r16's views is closed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (r13)
     - r16
     - r17
   * - Setup, SS, ``func``
     - +6.7 ps
     - +8.6 ps
     - +8.0 ps
   * - Hold, FF, every mode
     - +9.1 ps
     - +7.9 ps
     - +9.0 ps
   * - Core insertion, SS (own check)
     - 327.1 ps
     - 368.4 ps
     - 409.7 ps
   * - Core skew, SS (own check)
     - 32.7 ps
     - 70.6 ps
     - 91.7 ps
   * - Clock slew at TT
     - 56.8 ps
     - 49.5 ps
     - 59.9 ps
   * - Power, workload at TT
     - 112.03 mW
     - 106.38 mW
     - 103.72 mW
   * - Static IR drop, worse rail
     - 2.21%
     - 2.22%
     - 2.21%
   * - Utilization
     - 53.0%
     - 50.8%
     - 51.1%
   * - Cells, synthesized and routed
     - 65,637 and 67,429
     - 56,573 and 59,440
     - 56,820 and 60,025
   * - Clock gates in the layout
     - 4
     - 230
     - 314
   * - Mutants caught
     - 24 of 30
     - 23 of 30
     - 25 of 30

Worst setup paths at SS and hold paths at FF in ``func`` (``scripts/worst_paths.tcl``, slack in ps, logic depth,
start and end in um):

.. code-block:: text

   path func slow 8.0 u_core_fetch.beat_cmd[8]$_DFF_P_/QN u_core_fetch.group_line[12]$_DFF_P_/D 15 116,52 127,35
   path func slow 8.9 u_core_fetch.cap_data[54]$_DFF_P_/QN u_core_fetch.u_tracker.verdict_first[22]$_SDFF_PP0_/D 18 67,28 80,30
   path func fast 9.0 u_core_fetch.u_context.buffer_entry[23]$_DFFE_PP_/QN u_core_fetch.u_context.u_ram.g_macro[0].u_ram/wd_in[23] 2 97,45 75,37
   path func fast 9.1 u_dma_out.out_data[185]$_DFFE_PP_/QN u_dma_out.out_data[184]$_DFFE_PP_/SI 0 208,49 198,49

Power
=====

Power by group from ``make power_breakdown`` on r17's sign-off (within 0.000% of sign-off's 103.719 mW), against
release 1.2 (r14's breakdown of r13) and the first round (r16):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.2 (mW)
     - r16 (mW)
     - r17 (mW)
   * - Memories, clock pins (Liberty)
     - 48.908
     - 48.908
     - 48.908
   * - Memories, specified power
     - 31.000
     - 31.000
     - 31.000
   * - Registers, clock pins
     - 12.836
     - 7.574
     - 5.711
   * - Clock tree buffers and clock nets
     - 8.166
     - 7.404
     - 6.286
   * - Combinational
     - 6.595
     - 6.182
     - 5.789
   * - Registers, data and outputs
     - 2.238
     - 2.504
     - 2.420
   * - Memories, access and leakage
     - 2.226
     - 2.006
     - 1.995
   * - Clock gates
     - 0
     - 0.741
     - 1.532
   * - Trunk buffers and controllers
     - 0.056
     - 0.057
     - 0.077
   * - Total
     - 112.025
     - 106.375
     - 103.719

The data-path gates took register clock power down by 1.86 mW and combinational power by 0.39 mW, and their own 84
gate cells in the layout cost 0.79 mW. The tree lost 1.12 mW, 0.85 mW of which is the BUFx12 leaves by the what-if on
r16. By unit, ``unpack`` fell from 1.32 to 1.20 mW, ``compact`` from 1.67 to 1.58 mW and ``dma_out`` from 2.62 to
1.97 mW. These are the three attempts on the power goal: the plan's rules (106.38 mW), the data-path stages and the
leaves (together 103.72 mW). What limits them is the memories' 79.9 mW, 48.9 mW of it on their clock pins, which the
plan keeps free. The rest of the block draws about 22 mW, and the goal would need about 13.

Own checks
==========

On r17's database the shift through all 32 chains (343 to 350 flip-flops), the four-state reset simulation, latency
(10 cycles, 12 for a hole's head-bit beat), peak rate (15.37), the controller simulation on the RTL and on the netlist
with SDF at SS and FF (first pulse 3.20 to 4.10 ``core_clk`` and 3.06 to 4.02 ``rx_clk`` periods after the
``scan_en`` fall), ``check_design`` with its gating section (310 gates, SLVT 6.9%, utilization 51.1%) and the
``scan_en`` bound (879.8 ps of slack, worst at a gate's SE pin) passed. ``scripts/clock_report.tcl`` failed:

.. code-block:: text

   mode     clock                  corner  sinks  insertion      first     skew  verdict
   func     core_clk               slow    8613      409.7      318.0     91.7  OVER
   func     rx_clk                 slow    2462      248.9      188.5     60.4  ok
   func     core_clk               fast    8613      310.1      219.1     91.0  OVER
   shift    scan_clk_core          slow    8613      313.3      221.5     91.8  OVER
   clock_report: MISS func core_clk slow: insertion 409.7 ps at u_core_fetch.u_context.u_ram.g_macro[2].u_ram/clk, limit 350 ps

Both the insertion and the skew misses sit at that context memory's clock pin, whose memory buffer hangs on a
61 um branch net (43 ps of wire after the first ECO round). They are listed in ``signoff/pending``.

Hold buffers by the class of pin that they protect (``scripts/hold_buffers.tcl``):

.. code-block:: text

   hold_buffers functional_d     1284    131.0 um2
   hold_buffers macro_input       116     11.8 um2
   hold_buffers scan_si           330     33.7 um2
   hold_buffers input_port        307     31.3 um2
   hold_buffers total            2037    207.8 um2

r16 had 1,603. The 116 on macro inputs (4 in r16) probably follow from the later memory clock pins, which was not
traced further.

The layout picture (``runs/r17_final.png``, from ``scripts/layout_image.py``) marks the 310 gates as yellow squares.

