=====================================
r14: release 1.2's power, broken down
=====================================

Release 1.2 (run r13) draws 112.0 mW on the sustained workload at TT, as sign-off's ``power`` check computes it. r14 is
an analysis of that build, made before any clock gate was written: where the power goes by group, clock domain and
unit, and how often each enabled register group loads in the workload.

What was run
============

``scripts/power_breakdown.tcl`` reads the same Liberty files, layout, TT parasitics, port loads and workload activity
as sign-off's ``power`` check did for r13's ECO 1 database (``build/signoff/gvrx_eco1/`` of that build), adds the
specified memory power of the limits file, and splits the result. ``make power_breakdown
POWER_SIGNOFF=<that folder>`` runs it. The total agrees with sign-off's exactly:

.. code-block:: text

   Internal 69.537, switching 9.581, leakage 1.906, memory adders 31.000 mW
   Total 112.025 mW
   Sign-off 112.025 mW, this breakdown 112.025 mW, difference -0.000%
   power_breakdown: PASS within 1% of sign-off

The script was also run against a report whose figure was changed to 110 mW, and failed with a difference of
+1.841%.

``scripts/load_rates.py`` builds the locked testbench with a counter bound to every row of the group tables in
``scripts/load_groups/``, runs ``+test=workload`` on release 1.2's RTL (commit 7cac715, the mainline with ECO 1
folded in) and counts the ``core_clk`` or ``rx_clk`` edges out of reset on which each group's enable is high.
``make load_rates`` repeats it. The workload has 13,286 ``core_clk`` and 4,753 ``rx_clk`` edges out of reset.

Power by group
==============

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Memories, clock pins (Liberty)
     - 14
     - 48.908
     - 0
     - 48.908
   * - Memories, specified power
     -
     - 31.000
     - 0
     - 31.000
   * - Registers, clock pins
     - 11,020
     - 12.836
     - 0
     - 12.836
   * - Clock tree buffers and clock nets
     - 386
     - 3.645
     - 4.501
     - 8.166
   * - Combinational
     - 55,997
     - 2.660
     - 3.884
     - 6.595
   * - Registers, data and outputs
     -
     - 1.353
     - 0.854
     - 2.238
   * - Memories, access and leakage
     -
     - 0.095
     - 0.326
     - 2.226
   * - Trunk buffers and controllers
     - 26
     - 0.041
     - 0.015
     - 0.056

Leakage is 1.906 mW in all, 1.805 mW of it in the macros.

Every memory clock pin costs 1.345 pJ on each edge, rising and falling, with no condition on ``ce_in`` in the kit's
Liberty. A ``core_clk`` clock pin therefore draws 3.03 mW whether or not its macro is accessed, and a ``rx_clk`` one
1.08 mW. The payload FIFO's read clocks take 18.17 mW, the context macros 12.12 mW, the line buffers 12.12 mW and the
FIFO's write clocks 6.50 mW. Together with the specified 31 mW, the memories hold 79.9 mW, or 71% of the total, that
no register gating can touch.

By clock domain and unit
========================

Registers and memories are counted in the domain of the clock at their clock pins, clock cells in the domain of the
clock that they carry, and logic in the domain of the data that it launches (else of the cells that it drives).

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Domain
     - Cells
     - Total (mW)
   * - ``core_clk``
     - 51,199
     - 70.283
   * - ``rx_clk``
     - 15,788
     - 9.902
   * - Specified memory power
     -
     - 31.000
   * - Both (FIFO macro access and leakage)
     - 323
     - 0.837
   * - ``scan_clk``
     - 6
     - 0.002

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Unit (name prefix)
     - Cells
     - Total (mW)
   * - ``u_payload_fifo``
     - 614
     - 26.029
   * - ``u_line_buffer``
     - 931
     - 14.240
   * - ``u_core_fetch.u_context``
     - 527
     - 13.379
   * - Clock tree
     - 385
     - 8.178
   * - ``u_dma_out``
     - 3,489
     - 5.074
   * - Flattened by synthesis (no prefix)
     - 49,444
     - 4.322
   * - Flow buffers (no prefix)
     - 6,118
     - 2.320
   * - ``u_compact``
     - 1,191
     - 1.904
   * - ``u_rx_path``
     - 2,423
     - 1.720
   * - ``u_unpack``
     - 608
     - 1.328
   * - ``u_core_fetch`` (the rest)
     - 810
     - 1.324
   * - ``u_core_fetch.u_tracker``
     - 503
     - 0.730
   * - ``u_core_fetch.u_slots``
     - 320
     - 0.449

Most register names were flattened by synthesis, so the unit table puts most registers and logic in one row. The
memory rows hold their macros' clock pins.

Load rates
==========

All 112 rows of the two group tables were counted. The core data path loads less often than the plan's 0.68 in this
workload, and the receive data path less than 0.97:

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 12

   * - Unit
     - Group
     - Bits
     - Load rate
   * - ``rx_align``
     - previous beat (rx data path)
     - 256
     - 0.901
   * - ``rx_parse``
     - frame header and words
     - 275
     - 0.025 to 0.028
   * - ``rx_stream_map``, ``rx_config``
     - port table, command queue
     - 668
     - 0.002 at most
   * - ``unpack``
     - residue
     - 11
     - 0.599
   * - ``core_fetch``
     - position, remaining, packet left
     - 67
     - 0.606 to 0.608
   * - ``core_fetch``
     - capture, first beat, placement, image fields, rebuild, group start
     - 383
     - 0.000 to 0.071
   * - ``compact``
     - word ports, address and data
     - 532
     - 0.250
   * - ``gvrx_line_ram``
     - read word (four)
     - 512
     - 0.251
   * - ``packet_tracker``
     - verdict, request queue
     - 288
     - 0.009 at most
   * - ``dma_out``
     - burst records, output queue
     - 2,306
     - 0.000 to 0.138
   * - ``dma_out``
     - output beat
     - 247
     - 0.951
   * - ``place_divider``
     - operands and product
     - 94
     - 1.000

Groups that load only after a gap or a resend (the tracker's request queue, the placement results, the divider's
quotients) never load in the workload, which has no gap.

Estimate of what gating can save
================================

By the plan's rules, 98 groups of 5,144 registers are gated (*GVRX specification*, Clock gating). A register's
clock pin draws about 1.36 uW on ``core_clk`` and 0.49 uW on ``rx_clk``, from the 12.836 mW of register clock pins
over 8,550 and 2,470 registers at their two rates. Over the gated groups' idle edges that gives:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - mW
   * - Register clock pins, ``core_clk`` (4,201 gated registers)
     - -5.1
   * - Register clock pins, ``rx_clk`` (943 gated registers)
     - -0.5
   * - Gates' own clock pins (about 165 gates after cloning, three registers each)
     - +0.7
   * - Leaf nets and leaf buffers replaced by gates (about half of the leaves, idle about 85%)
     - -1.8
   * - Enable multiplexers removed
     - -0.4
   * - Total
     - about -7

That is about 105 mW, 6% below release 1.2, against the target of 95.2 mW (15% below). The target needs 16.8 mW,
which is 73% of the 23 mW held by register clock pins, register data and the clock tree together, so it cannot be
reached by gating registers alone. Gating stays worth doing for the 7 mW.

The memory clock pins hold the rest. Gated with their macros' own chip enables, at the access rates above (FIFO reads
0.31, context accesses about 0.02, line-buffer accesses about 0.5), they would save about 30 mW by the same Liberty,
and the target would be met. The plan does not allow it: a macro's clock pin is never gated, because its registers
and its clock must share a free leaf and its enable was taken to stop its access power, which the kit's Liberty does
not model. That change needs a review of its own, and release 2.0 goes on with the best that the rules allow.

What was not checked
====================

The split of register power between clock pins and data relies on OpenSTA's attribution of each output arc to its
related pin, and was not checked by hand. The memory clock-pin figure was (1.345 pJ x 2.25e9 edges a second). The
estimate above is arithmetic on these tables, not a simulation of the gated design. Memory power rests on the kit's
typical-only Liberty and the specified figures, so every memory figure is an estimate.
