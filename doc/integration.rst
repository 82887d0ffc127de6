========================
GVRX integration notes
========================

GVRX is hardened as one flat block named ``gvrx`` in ASAP7 with a fixed outline, signal routing on M1 to M7 and its
supply pins on M9. The NIC places two instances, one per 100GbE port. These notes give what you need to place it in
the chip: clocks, resets, test, the views you receive and the power budget. The ports themselves are listed in
*GVRX interface*.

Pins and clocks
===============

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Pins
     - Edge
     - Notes
   * - ``core_clk``, ``core_rst_n``
     - southwest corner
     - 1.125 GHz from the chip PLL. The ``core_clk`` controller sits at the pin.
   * - ``rx_clk``, ``rx_rst_n``, ``rx_axis_*``
     - west
     - 402.83 MHz from the MAC, asynchronous to ``core_clk``. The ``rx_clk`` controller sits at the pin.
   * - ``dma_axis_*``
     - east
     - DMA stream and its ``tready``.
   * - ``resend_*``, ``scan_*``
     - south
     - Resend port and test pins, including ``scan_clk``.

Each fast clock reaches its registers through its own clock controller and tree. Insertion delay, from the pin with
the controller included, is at most 350 ps in every mode, and skew is at most 80 ps per domain. Port timing counts
from the mean clock arrival at the port registers, so you do not subtract the insertion delay from the port budgets.

.. list-table:: Port budgets at the block pins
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
   * - every port in shift
     - ``scan_clk``
     - 4 ns in and out

Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF load.

Resets
======

Both resets are active low and asynchronous at the pins, and are synchronized inside. Each must be held low for at
least 16 ``rx_clk`` periods (39.7 ns) with both clocks running. This clears the synchronizers and the FIFO pointers on both sides with about four
times the margin the design needs.

The clock controllers have no reset. Hold ``scan_mode`` low from power-up, which forces each controller to pass its
fast clock. Up to three fast edges are lost while a controller settles, so count the 16 periods of the first reset from the
time both clocks run.

* ``rx_rst_n`` alone clears the receive side, the stream map and the payload FIFO, and the core side ends the packet in
  flight as cut. The core side keeps its stream settings and finishes the beats already offered on the DMA and resend
  ports.
* ``core_rst_n`` alone clears the core side and the FIFO, drops ``dma_axis_tvalid`` and ``resend_valid``, and leaves
  every stream unconfigured until it receives ``OP_STREAM`` again.

After ``rx_rst_n`` rises, the first MAC beat is taken as the start of a frame. Release ``rx_rst_n`` between frames, or
the tail of a frame in progress will be parsed as a frame. Its header checks drop it in practice, but nothing
guarantees that.

Test
====

The block has 32 scan chains of ``SDFHx`` flops, split between the ``core_clk`` and ``rx_clk`` domains in proportion to
their flop counts, with lengths within 10% of each other. No chain crosses a domain and no chain ends on a
synchronizer's first stage. The chains are stitched after placement, so the RTL ties ``scan_out`` to 0 and leaves
``scan_in`` open. The chain definitions come with the netlist.

``scan_mode`` is static: 0 in functional use and 1 for the whole test. In test, each clock controller selects:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``scan_mode``
     - ``scan_en``
     - Clock at the domain's registers
   * - 0
     - any
     - the fast clock
   * - 1
     - 1
     - ``scan_clk`` (shift)
   * - 1
     - 0
     - two full fast-clock periods after ``scan_en`` falls, then none (capture)

Keep ``core_clk`` and ``rx_clk`` running throughout the test, because each controller counts its capture pulses on its
fast clock. The scan leg of each controller follows ``scan_en`` and ``scan_mode`` directly, so the tester must hold
``scan_clk`` low from 20 ns before to 40 ns after every ``scan_en`` and ``scan_mode`` change. ``scan_en`` must stay
low for at least six periods of each fast clock (14.9 ns for ``rx_clk``) so that both capture pulses complete. A
capture therefore takes one ``scan_en`` fall, at least 40 ns of ``scan_clk`` low, and one ``scan_en`` rise before
shifting resumes.

Sign-off holds ``scan_en`` constant in each mode, so its own timing is checked apart. The flow constraints leave it
free and bound it to two ``core_clk`` periods (1,777.78 ps) from a launch at the mean register clock arrival to
every SE pin, capture latency included, and ``scripts/scan_enable_timing.tcl`` times that bound on the routed layout
at the slow corner. Two periods are enough because neither controller passes a capture pulse until its two-stage
synchronizer has seen ``scan_en`` fall. On the shift side, the 40 ns of ``scan_clk`` low after each change is far longer.

Views
=====

You receive the following views of the routed block:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - The full layout.
   * - LEF
     - Abstract with pins, blockages and the M9 supply pins.
   * - Liberty
     - Timing model at SS and FF.
   * - Netlist
     - The scan-inserted netlist with its chain definitions.
   * - SPEF
     - Extracted parasitics.
   * - SDC
     - One file per mode: ``func``, ``shift`` and ``capture``.
   * - Controller simulation
     - The simulation showing two full-period pulses per capture and a clean return to shift.

Timing figures that rest on the SRAM macros are estimates, because their Liberty is typical only and is derated by 10%.

Power
=====

The static IR drop inside the block is held within 3% per rail, measured from its M9 supply pins. Your grid's drop to
those pins adds to it, so your share of the chip's IR budget must leave room for the block's 3%.

For IR analysis, each ``fakeram_256x128`` draws 4 mW and each of the ten 32x46 macros 1.5 mW, 31 mW for the 14 macros.
The logic power comes from the activity of the sustained-workload run and is reported with the routed block.
