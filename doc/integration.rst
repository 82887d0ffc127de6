========================
GVRX integration notes
========================

GVRX is the GigE Vision receive and pixel-unpack engine of the frame-grabber NIC. It is hardened as one flat block
named ``gvrx`` in ASAP7, with a fixed outline of 224.64 x 142.02 um (a 220.32 x 137.70 um core), signal routing on M2
to M7 and its supply pins on M9. The ports and their behaviour are specified in *GVRX interface*, and how the
engine works inside in *GVRX specification*. Figures measured on a layout are kept in one table, Measured figures,
each with the run that made it. Every other number here is a limit or a rule of the block.

Two engines on the NIC
======================

The NIC carries two instances, one per 100GbE port. They share no logic, and each is configured by the
reserved-EtherType frames in the receive stream of its port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Between the two instances
   * - MAC interface, ``rx_clk``, ``rx_rst_n``
     - One set per instance, from the MAC of its port. The two ``rx_clk`` are unrelated to each other and to
       ``core_clk``.
   * - DMA stream and resend port
     - One set per instance. The DMA engine and the resend logic see two sources.
   * - ``core_clk``
     - Both take it from the chip PLL. Each instance has its pin, controller and tree.
   * - ``core_rst_n``
     - One pin per instance. Each reset spans one instance only, so the two can be driven together or apart.
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - Both instances follow the same test protocol, so the test controller can drive them in common.
   * - ``scan_in``, ``scan_out``
     - 32 chains per instance.
   * - Supply
     - Both hang on the chip grid, and the load of both counts against it (see Power).

Flat timing of a chip with two engines can read hold inside an engine a few picoseconds worse than the block alone
(4 to 6 ps, as the sign-off tool's closing notes give it), so the block keeps at least 6 ps of hold slack at FF in every mode, and
release 1.2 keeps +9.1 ps (run r13). Keep that margin in mind when you judge hold at the top, and report any path
inside the block that reads worse than that in your flat timing.

The pin sides below are for an instance placed in R0. A mirrored instance (MY) has its MAC pins on the east edge, its
DMA stream on the west edge and ``core_clk`` at the southeast corner.

Pins
====

The floorplan script places the pins by edge, and the LEF gives the exact place of each.

.. list-table::
   :header-rows: 1
   :widths: 10 8 32 50

   * - Edge
     - Layer
     - Pins
     - Place
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``
     - At the southwest corner, 1 and 2 um east of the core's west edge. The ``core_clk`` controller is placed
       on the south edge about 40 um east of them.
   * - west
     - M4
     - ``rx_clk``, ``rx_rst_n``
     - At the middle of the edge (71 um up), among the MAC pins. The ``rx_clk`` controller sits at the pin.
   * - west
     - M4
     - ``rx_axis_*``
     - Along the edge, as the pin placer spreads them.
   * - east
     - M4
     - ``dma_axis_*``, including ``dma_axis_tready``
     - Along the edge, as the pin placer spreads them.
   * - south
     - M5
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_clk``
     - Between 11 and 85 um from the west edge.
   * - south
     - M5
     - ``resend_*``
     - Between 90 and 146 um, near the packet tracker.
   * - south
     - M5
     - ``scan_out``
     - Between 151 and 213 um.
   * - top
     - M9
     - ``VDD``, ``VSS``
     - Eleven vertical straps each over the whole core height, 1.6 um wide, a VDD and VSS pair every 21.6 um.

The north edge has no pins. Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF
load, and every port that switches is buffered at the pin.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - Clock
     - Source and pin
     - Period
     - Domain
   * - ``core_clk``
     - chip PLL, southwest corner
     - 888.89 ps (1.125 GHz)
     - FIFO read side and every core unit
   * - ``rx_clk``
     - MAC, west edge
     - 2482.44 ps (402.83 MHz)
     - parser, stream map, FIFO write side
   * - ``scan_clk``
     - test controller, south edge
     - 10 ns
     - shift only

``core_clk`` and ``rx_clk`` are asynchronous to each other. Each reaches its registers through a clock controller
(``gvrx_occ``) and a tree. The controller passes its fast clock in functional use, ``scan_clk`` in shift, and exactly
two full fast-clock periods in each capture. Its registers run on the free-running fast clock. Insertion delay, from
the pin with the controller included, must stay within 350 ps in every mode, and skew within 80 ps per domain. The
current layout misses the insertion limit on ``core_clk`` at SS (see Measured figures).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``scan_mode``
     - ``scan_en``
     - Clock at the domain's registers
   * - 0
     - 0
     - the fast clock
   * - 1
     - 1
     - ``scan_clk`` (shift)
   * - 1
     - 0
     - two full fast-clock periods after ``scan_en`` falls, then none (capture)

``scan_en`` must be held low whenever ``scan_mode`` is low. It is the test enable of every clock gate, so with
``scan_en`` high every gated group loads on every edge and every scan flip-flop takes its scan input, and the receive
and DMA sides then deliver nothing that you can use.

Resets
======

Both resets are active low and asynchronous at the pins, and are synchronized inside. Each must be held low for at
least 16 ``rx_clk`` periods (39.7 ns) with both clocks running. This clears the synchronizers and the FIFO pointers on
both sides with about three times the margin the design needs (*GVRX specification*, Resets).

``dma_axis_tvalid`` and ``resend_valid`` fall as soon as ``core_rst_n`` does, at any phase of ``core_clk``. Hold the
DMA engine and the resend logic in reset whenever ``core_rst_n`` is low, for example by driving them from the same
reset, so that neither samples a valid that changes inside its setup window.

The clock controllers have no reset. Hold ``scan_mode`` low from power-up, which forces each controller to pass its
fast clock. Up to three fast edges are lost while a controller settles, so count the 16 periods of the first reset
from the time both clocks run.

* ``rx_rst_n`` alone clears the receive side, the stream map and the payload FIFO, and the core side ends the packet
  in flight as cut. The core side keeps its stream settings and finishes the beats already offered on the DMA and
  resend ports.
* ``core_rst_n`` alone clears the core side and the FIFO, drops ``dma_axis_tvalid`` and ``resend_valid``, and leaves
  every stream unconfigured until it receives ``OP_STREAM`` again.

After ``rx_rst_n`` rises, the first MAC beat is taken as the start of a frame. Release ``rx_rst_n`` between frames, or
the tail of a frame in progress will be parsed as a frame. Its header checks drop it in practice, but nothing
guarantees that.

Constraints and port budgets
============================

The block is timed in three modes, each with an SDC, at SS (0.63 V, 100 C) for setup and hold and at FF for hold,
with 5% OCV on cells and nets and 10% on the memories.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Case analysis
     - Use
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - Functional use. Time the chip with this mode.
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - Scan shift on ``scan_clk``. Every port is held to 4 ns against ``scan_clk``.
   * - ``capture``
     - ``scan_mode`` = 1, ``scan_en`` = 0
     - At-speed capture on the fast clocks, with the functional port budgets.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget
   * - ``rx_axis_*``
     - ``rx_clk``
     - input delay 80 ps min, 990 ps max
   * - ``dma_axis_*`` outputs
     - ``core_clk``
     - output delay 400 ps
   * - ``dma_axis_tready``
     - ``core_clk``
     - input delay 400 ps
   * - ``resend_*``
     - ``core_clk``
     - 355 ps in and out
   * - every port in ``shift``
     - ``scan_clk``
     - 4 ns in and out

Each budget counts from the mean clock arrival at the block's registers of that clock, not from the clock pin, so the
insertion delay does not eat into it. Every port register must sit within 5% of a period of that mean. The budgets
therefore assume that your registers on the other side of a port (in the MAC, the DMA engine and the resend logic) see
their clock edge at the block's mean arrival. Balance your tree to that, or take the difference off the budget. With
two instances the DMA engine faces both, so feed each instance's ``core_clk`` pin earlier than the DMA engine's
registers by that instance's mean arrival. The block's SDCs in ``constraints/`` find the mean on the layout with a
helper of the sign-off tool. The SDCs of the hand-off carry the budgets resolved to numbers and stand alone.

The resets are bounded to one ``core_clk`` period (888.89 ps) as asynchronous inputs. ``scan_out`` is not timed in
``func`` and ``capture``, so sample it only in shift. Every timing exception, with its reason and what backs it, is
listed in *GVRX specification*, Timing exceptions.

Power
=====

The block's grid has M1 and M2 rails and straps on M5 to M9, and the memories tie their M4 supply pins to the M5
straps above them. Connect your grid to all of the M9 supply straps.

The static IR drop inside the block must stay within 3% per rail, measured from its M9 supply pins with ideal supplies
there. Your grid's drop to those pins adds to it, so the chip's IR budget has to be shared between the levels. If your
budget from the bumps to the cells is B, your grid may drop at most B less the block's share at the block's M9 pins,
under the load of both instances. The current layout drops 2.21% on VDD and 1.97% on VSS (see Measured figures), and that
share must be counted in your budget.

For IR analysis each ``fakeram_256x128`` draws 4 mW and each of the ten 32x46 macros 1.5 mW, 31 mW for the 14
macros. The logic power comes from the activity of the testbench's sustained workload.

The block's power on the sustained workload at TT is given in Measured figures. Of it, about 80 mW are the memories:
the kit's memory Liberty charges 1.345 pJ on every edge of a macro's clock pin whether or not the macro is accessed
(3.03 mW a pin on ``core_clk``), and the specified 31 mW come on top. Use the measured figure for the chip's power
budget, and note that it is an estimate while the memories have only their typical views.

Clock gates
-----------

Since release 2.0, 126 register groups, about 7,650 of the 11,069 registers, are clocked through clock gates
(``ICGx*DC`` cells after sizing, 310 in the layout after cloning and splitting). Their test enable is ``scan_en``, so every gate is open in shift, and in
capture the functional enables act on the two at-speed pulses. Your test program needs no change. Each gate's enable
is timed against the gate's own clock pin, which is one leaf stage earlier than its registers' clock. At placement
every enable was timed with that pin 50 ps early and had to keep 30 ps of slack. Sign-off's clock-gating checks are
part of its slack figures in every mode and corner.

OpenSTA passes no rising edge through an ICG cell whose SE pin is held at 1. If you time the block's netlist in
shift with ``set_case_analysis 1`` on ``scan_en``, as the shift SDC of the views does, move that case analysis from
the port to every pin that ``scan_en`` reaches except the gates' SE pins, or the gated registers go untimed in your
shift analysis. The views' own read-back does this (``scripts/handoff/session.tcl``).

Hold at FF is repaired to at least 6 ps in every mode, so that the flat timing of the NIC, which carries two engines,
keeps a margin over the block's own.

Test
====

The block has 32 scan chains of ``SDFHx`` flops, split between the ``core_clk`` and ``rx_clk`` domains in proportion
to their flop counts, with lengths within 10% of each other. No chain crosses a domain and no chain ends on a
synchronizer's first stage. The chains are stitched after placement, so the RTL ties ``scan_out`` to 0 and leaves
``scan_in`` open. The controllers' 14 registers, the 12 first stages of the FIFO pointer synchronizers and the 8
reset-synchronizer flops are not on a chain, so treat them as unknown in your patterns.

The chain file of the hand-off gives, for each chain, its ``scan_in`` and ``scan_out`` ports, its clock domain, its
length and its inversion parity, then its flops in order from ``scan_in``. Every stage is an ``SDFHx`` flop, whose only
output (QN) inverts, so a chain of odd length inverts its data. The file's opening comment defines each field.

``scan_mode`` is static: 0 in functional use and 1 for the whole test. The test controller must follow these rules:

* Keep ``core_clk`` and ``rx_clk`` running throughout the test, because each controller counts its capture pulses on
  its fast clock.
* Hold ``scan_clk`` low from 20 ns before to 40 ns after every ``scan_en`` and ``scan_mode`` change. The scan leg of
  each controller follows ``scan_en`` and ``scan_mode`` straight from the pins.
* After ``scan_en`` falls, each controller waits for its two-stage synchronizer before the first capture pulse, which
  comes three to four fast periods later. Keep ``scan_en`` low for at least six periods of each fast clock (14.9 ns for
  ``rx_clk``) so that both capture pulses complete.

A capture therefore takes one ``scan_en`` fall, at least 14.9 ns of ``scan_en`` low, and one ``scan_en`` rise, with
``scan_clk`` low from 20 ns before the fall to 40 ns after the rise.

Sign-off holds ``scan_en`` constant in each mode, so its timing is checked apart. The flow constraints leave it
free and bound it to two ``core_clk`` periods (1,777.78 ps) from a launch at the mean register clock arrival to every
SE pin, capture latency included, and ``scripts/scan_enable_timing.tcl`` times that bound on the routed layout at the
slow corner. Two periods are enough because neither controller passes a capture pulse until its synchronizer has seen
``scan_en`` fall. On the shift side, the 40 ns of ``scan_clk`` low after each change is far longer.

Views
=====

``make handoff`` builds the views from the final database into ``build/handoff/``, after ``make final``, and
``make signoff`` ends with it. Each view is read back once in a fresh OpenROAD session (netlist, SPEF and each mode's
SDC, one corner a session), and ``readback.txt`` puts the worst setup and hold slack of each mode and corner beside
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - ``gvrx.gds``
     - The full layout. The 14 memory cells are empty, because the kit gives its memories an abstract and a typical
       timing view but no layout.
   * - ``gvrx.lef``
     - The outline, every signal pin on its side and layer, ``VDD`` and ``VSS`` as pins on M9, obstructions on M1 to
       M7 over the outline and the block's own M8 supply straps as M8 obstructions.
   * - ``gvrx_slow.lib``, ``gvrx_fast.lib``
     - Timing models of the functional mode at SS and FF (below).
   * - ``gvrx.v``, ``gvrx_scan_chains.txt``
     - The scan-inserted netlist and the chain definitions (below).
   * - ``gvrx.spef``
     - Extracted parasitics. The kit's extraction rules hold one process model, so the same file serves both
       corners.
   * - ``gvrx_MODE_CORNER.sdc``
     - Stand-alone constraints for ``func``, ``shift`` and ``capture``, one file per corner (below).
   * - ``manifest.txt``
     - Each view with the run and commit that it came from.
   * - Controller simulation
     - ``tests/occ/run.sh``, with its pulse table and waveform excerpt in the run record (below).

Liberty
-------

``gvrx_slow.lib`` (SS, 0.63 V, 100 C) and ``gvrx_fast.lib`` (FF) model the routed block in functional use, with
``scan_mode`` and ``scan_en`` held low. They are written from the final database and its extracted parasitics, each
corner in a session of its own. Every MAC receive input, ``dma_axis_tready`` and ``resend_ready`` has setup and hold
arcs, and every data output has a clock-to-output arc. All of them are taken against ``core_clk`` or ``rx_clk`` at the
block pin, so the block's clock tree delay is inside the arcs. The models are written without the driving cells
that the sign-off constraints put on the inputs, because the timing model would otherwise add the clock port's
driver delay to every arc and report hold at your level better than flat timing does. Give the ports your own
drivers or input transitions.

The models leave out the scan shift and capture modes. ``scan_in``, ``scan_en``, ``scan_mode`` and ``scan_clk`` have no
arcs, and ``scan_out`` shows only the functional clock-to-output arc of its chain's last flip-flop. Time the test modes
with the netlist, the SPEF and that mode's SDC. The models also leave out the paths inside the block, the crossings
between ``core_clk`` and ``rx_clk``, recovery and removal on the two resets (which carry only their one-period bound as
a setup arc), the 5% OCV derates and the clock uncertainty, which your constraints must add, and the outputs that the
interface holds at zero. The kit gives the memories typical-only Liberty, and both models use that typical timing
without the block's 10% memory derate, so any figure on a path through a memory is an estimate.

Constraints and clock latency
-----------------------------

Each mode has one stand-alone SDC for each corner, generated from the committed constraints on the final database
with no file of the sign-off installation. The specification counts every port budget from the mean clock arrival
at the port registers. The hand-off files put that arrival into the numbers: it is added to each input delay and taken
from each output delay, so that each delay counts from the domain clock's edge at its controller output
(``core_clk_root`` and ``rx_clk_root``, or ``scan_clk_core`` and ``scan_clk_rx`` in shift). The timer adds the
controller's own delay from the pin. The arrival differs by 70 to 90 ps between SS and FF, so use each file only at
its own corner.

In shift, OpenSTA with the kit's Liberty gives both scan clocks no delay from the ``scan_clk`` pin to the controller
output, where sign-off counts 62.6 to 91.5 ps at SS. Shift hold agrees with sign-off, but shift setup from a
``core_clk`` chain to ``scan_out`` reads 5.4 ps (SS) to 6.8 ps (FF) apart from sign-off's figure in the read-back of
release 2.0 (r16's views). That path keeps more than 5 ns of slack at the 10 ns shift period, so the difference
matters only if you shift much faster.

The mean register arrival, measured from the block's clock pin, is given under Measured figures. If your tree
delivers the clock to the block pin that much earlier than to your own registers, the specification's budgets apply
as written between your registers and the block's port registers.

Chain file
----------

``gvrx_scan_chains.txt`` is traced through the nets of the final database and checked against the flow's chain file.
Each chain has a header line ``chain INDEX SCAN_IN SCAN_OUT DOMAIN LENGTH PARITY``, then one line for each flip-flop
from ``SCAN_IN`` to ``SCAN_OUT``, ``POSITION LOAD UNLOAD INSTANCE CELL``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Meaning
   * - ``DOMAIN``
     - ``core_clk`` or ``rx_clk``, the functional clock whose controller clocks the chain. Every chain shifts on the
       rising edge of ``scan_clk`` while ``scan_mode`` and ``scan_en`` are high.
   * - ``PARITY``
     - 1 when a bit leaves ``SCAN_OUT`` complemented. Every stage is an SDFH with only a QN output, so each stage
       inverts and the parity equals the length modulo 2 unless an inverter sits between stages.
   * - ``LOAD``
     - 1 when the flip-flop holds the complement of the bit shifted in at ``SCAN_IN``.
   * - ``UNLOAD``
     - 1 when ``SCAN_OUT`` gives the complement of the flip-flop's state.
   * - ``INSTANCE``
     - The netlist's identifier without the Verilog backslash escape.

The chains are ordered by clock leaf after the clock tree is built, so consecutive flip-flops share a leaf.

Measured figures
================

All figures below are for release 2.1, from run r23 on its final layout. Timing, clock arrival, IR drop and power come
from ``signoff run``, insertion and skew from ``scripts/clock_report.tcl``, the ``scan_en`` bound from
``scripts/scan_enable_timing.tcl``, the chains from ``scripts/check_design.py``, and the capture pulses from
``tests/occ/run.sh`` on both controllers cut from the final netlist with SDF at SS and FF. Release 2.0's figures (run
r17) are in its own commit, e6a320a, and release 1.2's (run r13) in 132cb42.

.. list-table::
   :header-rows: 1
   :widths: 40 16 34 10

   * - Figure
     - Limit
     - Measured
     - Run
   * - Setup slack, SS, ``func`` and ``capture``
     - 0 ps
     - +9.2 ps
     - r23
   * - Setup slack, SS, ``shift``
     - 0 ps
     - +716.8 ps
     - r23
   * - Hold slack, FF, every mode
     - 0 ps
     - +6.2 ps
     - r23
   * - ``core_clk`` insertion, ``func`` and ``capture``
     - 350 ps
     - 323.3 to 393.8 ps at SS (over the limit), 233.1 to 297.9 ps at FF
     - r23
   * - ``rx_clk`` insertion, ``func`` and ``capture``
     - 350 ps
     - 195.4 to 233.7 ps at SS, 128.6 to 164.8 ps at FF
     - r23
   * - Skew, ``core_clk`` and ``rx_clk``
     - 80 ps
     - 70.5 and 38.3 ps at SS, 64.8 and 36.2 ps at FF
     - r23
   * - Clock slew at the register clock pins, TT
     - 60 ps
     - 54.2 ps
     - r23
   * - Mean clock arrival at the registers, ``core_clk`` and ``rx_clk``, ``func``
     - 
     - 324.8 and 192.7 ps at SS, 238.2 and 131.2 ps at FF
     - r23
   * - ``scan_en`` to every SE pin, clock gates included, SS
     - 1,777.78 ps
     - 992.5 ps slack
     - r23
   * - First capture pulse after the ``scan_en`` fall, SS
     - 
     - 3.18 to 4.08 ``core_clk`` and 3.06 to 4.03 ``rx_clk`` periods, two pulses in each of 16 captures per controller
     - r23
   * - Scan chains
     - 32, within 10%
     - 25 on ``core_clk`` (344 to 345 flops), 7 on ``rx_clk`` (349 to 350)
     - r23
   * - Static IR drop
     - 3% per rail
     - 2.20% on the worse rail (15.4 mV) (estimate)
     - r23
   * - Power on the sustained workload, TT
     - 95.2 mW (goal)
     - 103.13 mW, of which 81.9 mW in the memories by their Liberty and specified power (estimate)
     - r23
   * - Utilization (cells, taps and macros over the core)
     - 54%
     - 51.1%
     - r23
