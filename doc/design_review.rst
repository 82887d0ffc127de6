====================
GVRX design review
====================

Before design work started, the specification was reviewed by readers who had only it and the requirements, and
who worked concrete cases through it. The second group of findings (SR) came from a later reading of the line-buffer
and resend design. Each row gives the failing case, its severity, the fix in the design and the run that covers it.
Bench runs are named by their ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Mono12p with 1,460-byte payloads (4 bits left per packet). Packet 3 is lost and the bypass places packet 4 one
       packet early, and every later packet with it. If packet 2 comes back late, the pixels that straddle its ends
       lose the bits held by packets 1 and 3.
     - serious
     - A packet with an unexpected ID is placed by its ID. A cut packet writes nothing back. The hole record keeps the
       tail bits before the hole and the head bits after it.
     - ``gaps``, tracker model
   * - DR-2
     - Mono8 at 16 pixels a cycle with ``tready`` low for 12 to 16 cycles, a backlog, or 40-pixel lines. The compactor
       overwrites a burst that has not been read, and the tracker never hears of it.
     - serious
     - Every wait is before the FIFO read. Reads need line-buffer credits for every word in flight, and nothing after
       the read stalls. The FIFO covers about 80 cycles of ``tready`` low.
     - ``stalls``, ``widths``
   * - DR-3
     - A configuration frame arrives with the FIFO full. The map changes but the core-side format command is dropped,
       so the stream is unpacked in its old format.
     - serious
     - Commands queue in ``rx_config`` and enter the FIFO ahead of later packets, which are dropped while a command
       waits. The map is written in order with them.
     - ``config``
   * - DR-4
     - ``rx_rst_n`` falls while a DMA beat waits for ``tready``. Dropping ``tvalid`` before the handshake breaks
       AXI4-Stream, though the logic behind the port is not in reset.
     - serious
     - DMA and resend valid follow ``core_rst_n`` alone. An ``rx_clk`` reset empties the FIFO and ends the packet in
       flight as cut.
     - ``reset_rx``, with a check that a valid beat stays stable until taken
   * - DR-5
     - A resent packet waits about 23 cycles for the divider in a skid buffer after the FIFO read, which makes 34
       cycles from read to line-buffer write (11 + 23) against 12.
     - serious
     - The read holds after the descriptor until the packet is placed, and the payload waits in the FIFO. No skid
       buffer.
     - ``scripts/latency_check.py``: 10 cycles, 12 for a hole's head-bit beat.
   * - DR-6
     - Gate simulation starts the context macro from all ones, so stream 0 reads as an open hole and requests packets
       that were never lost.
     - serious
     - A 32-bit valid vector in reset registers. A stream's first descriptor after reset starts from defaults.
     - Gate simulation from ones and random states, four-state reset simulation
   * - DR-7
     - Mono8 streams 3 and 7 interleaved with 8,964-byte payloads, or Mono10p with 1,464 bytes. Each packet ends
       inside a word and the next write of that word erases its pixels, because the macro has no write mask.
     - serious
     - At a stream change the partial word is parked in its slot and read back at the stream's next descriptor.
       Back to back it stays in the accumulator.
     - ``interleave``, pipeline model
   * - DR-8
     - The lane rule picks 17 lanes at 47,000 cells, and lane 17 never gets a pixel. At 52,000 it picks 12, and a
       Mono8 half leaves 32 bits that the residue cannot hold.
     - serious
     - 16 lanes are built. Synthesis gives 66,036 cells (r08), but ``unpack`` is 4,176 of them (r01), so lowering
       ``LANES`` would save little and a gearbox would widen the residue loop. ``LANES`` stays 16 and the planned size
       is corrected to about 66,000 cells.
     - First synthesis, cell count per unit (figures in the specification, Sizes and margins)
   * - DR-9
     - An outline sized from synthesized cells reaches 59 to 63% once scan and repair are added, with the east half
       near 80%.
     - serious
     - The core is sized from the expected routed area (about 203 x 127 um), with the FIFO at a fifth of the width.
       The outline is fixed from the first routed area.
     - Floorplan check in CI, first routed run
   * - DR-10
     - In RVT the ``core_clk`` path sums to 390 to 410 ps against 350.
     - serious
     - SLVT clock path, split as 60 ps controller, 60 trunk and 200 tree, with clock gates at leaf level.
     - ``scripts/clock_report.tcl``: core 365.0 ps in r08, 336.8 ps in r10 with leaf clusters of 60 and the memory
       clock buffers at their leaves, 327.2 ps in r11 with leaves of 40 and long nets split, skew within 33 ps and
       sign-off's clock slew within its 60 ps at TT (``runs/r11_closure_signoff.rst``)
   * - DR-11
     - 1,112 SRAM inputs need about 13 ps more hold at FF, and macros clocked apart from their registers spread by
       165 ps, which costs up to 5,500 hold buffers.
     - serious
     - Macro clock pins on the register tree, input registers at the pins, HB delay cells allowed.
     - Run records r05 to r11 (3,489 hold buffers at the tree in r08, 1,127 in r10 and 1,063 in r11 with the chains
       reordered by leaf, and none at the macro inputs)
   * - DR-12
     - Mono8, width 1,000, 1,464-byte packets. One half completes the word with pixels 3,976 to 3,991 and the
       line-end word 3,992 to 3,999, both in one bank.
     - serious
     - Words of a stream alternate banks by slot, so the line-end word takes the next slot in the other bank and
       both words are written in one cycle.
     - ``widths``
   * - DR-13
     - The peak run at 1.6 ns overflows the FIFO after about 8 frames, so the cut packets depend on the
       synchronizers and nothing can be checked. The figure is at most 15.57, not 16.
     - serious
     - Bursts of about six frames below FIFO full, then a gap. The goal counts the cycles with data in the FIFO, and
       the bound is P / (2 + 2 ceil(P/32)), 15.57.
     - ``peak``, which gives 15.37 at the DMA port over a sustained burst, and ``scripts/peak_rate.py``, which checks
       it against the rate over the cycles with data in the FIFO (15.36).
   * - SR-1
     - Mono8, 132-pixel lines and a 272-byte packet need 19 words and a partial one, more than two bursts, before
       another stream follows.
     - serious
     - The line buffer is a 16-slot ring per stream with word credits. A later burst reuses slots only after they
       are drained, and the parked partial word keeps its slot, so no burst is overwritten.
     - ``interleave``, ``widths``
   * - SR-2
     - A partial burst is stranded when the position jumps (gap, resend, cut packet).
     - serious
     - The burst is closed at every jump and drained with its own line, offset, keep and a word count under 8.
     - ``gaps``
   * - SR-3
     - The MAC marks a frame bad and its pixels would be taken as good.
     - serious
     - The last entry is marked bad, the packet counts as missing and is requested again.
     - ``gaps``
   * - SR-4
     - Mono10p with packets 3 and 4 lost. The pixel between the two resent packets has no rule.
     - serious
     - The hole advances after each resent packet (first ID plus one, tail bits from its end residue), and only the
       last one uses the head bits. Out-of-order resends are dropped and requested again from the hole's first ID.
     - ``gaps``, tracker model
   * - SR-5
     - ``scan_en`` changes while ``scan_clk`` is high, and the scan leg of a controller glitches.
     - serious
     - The tester holds ``scan_clk`` low from 20 ns before to 40 ns after each ``scan_en`` and ``scan_mode``
       change, and holds ``scan_en`` low for at least six fast periods in capture. The flow bounds ``scan_en`` to
       two ``core_clk`` periods at every SE pin.
     - Controller simulation, integration notes, ``scripts/scan_enable_timing.tcl`` (+1,063.3 ps in r11, with the
       ``scan_en`` tree)
   * - SR-6
     - The credit loop may not sustain one word a cycle at Mono8.
     - moderate
     - Credits return when a word is read from the line buffer, a burst is opened as soon as its packet is sure to
       fill it, and ``dma_out`` can read a word in the cycle it is written, so a slot is held for about nine cycles.
     - ``peak`` (goal open, see DR-13)

The models added findings of their own, each with a rule and a test. They are listed in *GVRX specification*,
Verification.

Release 2.0: clock gating
=========================

The clock gating plan of release 2.0 was reviewed in the same way, against ordinary operation, limits and mode changes,
and the budgets. Its findings are numbered PR.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - An enable with 41 ps of placed slack passes a 40 ps screen with ideal clocks. Once the tree is built its gate
       is clocked one leaf stage (about 49 ps) before its registers, and clock OCV takes about 17 ps more, so the
       gating check ends near -25 ps, found only at sign-off after routing.
     - serious
     - At placement every gate's clock pin is timed 50 ps early, setup repair works on that basis with a 30 ps margin,
       and an enable under 30 ps is taken from one stage earlier or its group stays free. Deep enables were left
       free from the start (five ``dma_out`` groups).
     - ``gating_placed.rpt`` of each flow run (r15, whose placement r16 keeps: 204 gates, worst 28.7 ps, one under the
       margin; r17: 286 gates, worst 31.3 ps, none under it), sign-off's gating slack in every mode at SS and FF
       (r16: passed in every mode at SS, TT and FF; r17: see its run record)
   * - PR-2
     - The core data path loads on about 0.68 of edges, not 0.34, and the rx data path on 0.97. A 256-bit rx group
       gated by size alone saves about 3% of its clock power, while its gates clock on every edge.
     - minor
     - The load rates are measured, and a group is gated only where its idle fraction times its width exceeds its
       gates' own clock load, three registers a gate and one gate for each 40 registers.
     - ``make load_rates`` (group tables in ``scripts/load_groups/``), runs r14, r16 and r17 (power by group, domain
       and unit before and after)
   * - PR-3
     - The write-data registers of a line-buffer macro qualify as a gated group. Sharing the gated leaf, the macro
       misses the last word of a burst. On a free leaf of its own, it is clocked apart from its inputs and costs hold
       buffers.
     - minor
     - Registers that drive macro inputs stay free and share a leaf with their macro's clock pin. The gating check in
       ``scripts/check_design.py`` fails on a gate that drives one of them or a macro clock pin.
     - The locked testbench on the RTL and on both netlists (sign-off's ``bench`` and ``gatesim``), the
       ``gated_macro_input`` fault, hold at FF and the hold buffers by class in r16

The data-path stages gated in the second round of release 2.0 (*GVRX specification*, Data-path stages) add one
weakness of verification. ``dma_out`` applies its final-write marks and read clears one cycle late, and the reader
of ``written`` corrects for a clear still on its way. The locked testbench passes with that correction removed, so
only a scratch comparison against the old scoreboard, made outside the project over the twelve runs (209,543 cycles,
no difference), covers it. A later functional change should add a case in which a group is read back in the cycle
after its clear.

Release 2.1: reset echoes
=========================

Release 2.1 echoes each reset into the other domain through a plain two-flop synchronizer instead of one that asserts
at once. That change of the reset plan was reviewed in the same way, by a reader who had only the requirements and
the plan's documents, against each reset alone and both together at the minimum length, at any phase and in
mid-traffic. Its findings are numbered RR.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - ``tvalid`` and ``tready`` high, ``core_rst_n`` falls 89 ps before a ``core_clk`` edge, and ``dma_axis_tvalid``
       falls about 20 ps before the DMA engine samples it. An engine that is not in reset takes half a handshake or
       goes metastable, and ``resend_valid`` has the same hazard.
     - serious
     - The DMA engine and the resend logic must be in reset whenever ``core_rst_n`` is low (*GVRX integration notes*,
       Resets), and the exceptions table names the path.
     - None in the block: an integration rule
   * - RR-2
     - The minimum-length sum left out the edge at which an echo's clear takes effect: 4 x 0.89 + 4 x 2.48 = 13.5 ns,
       not 12.6 ns.
     - minor
     - The sum counts that edge in both directions. 39.7 ns still covers it 2.9 times, so the length stays.
     - The documents (*GVRX specification*, Resets)
   * - RR-3
     - The specification gave the margin as about three times and the integration notes as about four.
     - minor
     - One figure, from the corrected sum.
     - The documents
   * - RR-4
     - ``core_rst_n`` rises 20 ps before an edge, the first stage misses it, and the release comes one edge later than
       the "two edges" that the interface gave, so a bench written from it fails on correct logic.
     - minor
     - Every assertion and release is stated as two or three edges.
     - The documents. The bench's reset runs were not checked for this.
   * - RR-5
     - A 9,000-byte frame still arriving when the core reset's echo releases: the plan did not say whether its
       remaining beats reach the FIFO without a descriptor.
     - minor
     - The packet in flight is dropped to its last beat, also after the release (``rx_align`` goes idle under the
       echo and takes only a new header).
     - ``reset_core``: a core reset falls at beat 125 of a 283-beat packet, and the echo releases while its last 139
       beats still arrive. Only pixels of entries written before the reset leave, and the packets and settings right
       behind it are checked.
   * - RR-6
     - An ``OP_STREAM`` waits in ``core_fetch`` for a close record while ``rx_rst_n`` falls: the plan did not say
       whether its settings take effect.
     - minor
     - A command that ``core_fetch`` has taken from its read pipeline is completed, and one still in flight is
       dropped with its halves.
     - ``reset_rx``: the command waits in ``core_fetch`` for a place in a full request queue when ``rx_rst_n``
       falls, and its close and new settings are checked after the release. A command taken just before the fall
       completes while ``fifo_clear`` is asserted and is checked the same way. A command held in the FIFO by a
       full burst-record queue is dropped with the FIFO, and its frame is checked in the old settings. A taken
       command whose close waits for a record place is not covered. A read needs four free places, so at least four
       records must enter the queue between the command's read and its close, and no case does that.
