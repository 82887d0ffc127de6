==================================
r03: peak rate and the credit loop
==================================

The peak bench run (``+test=peak``: ``rx_clk`` at 1.6 ns, bursts of six back-to-back 1,464-byte Mono8 packets) cut
packet 3 of every burst on the RTL of commit 17287ce:

.. code-block:: text

   BENCH FAIL peak: unexpected resend request: stream 3 block 613 packets 3..3 (core cycle 458, 407000)

The FIFO overflowed because ``core_fetch`` held its reads about 16% of the time for slot credits. A group's burst went
to ``dma_out`` only once all eight of its words were planned, so a slot stayed in use about 15 cycles from planning to
credit, plus a reserve of five or six slots, against 16 slots a stream. Credits were also returned when a beat left
the port rather than when its word was read from the line buffer.

Fixes (commits 17287ce and 901cfe9): credits return at the line-buffer read; a group's burst is handed to ``dma_out``
as soon as the current packet is sure to fill it, with an amend if a cut ends it early; ``dma_out`` may read a word
in the cycle it is written. Credit holds fell from 37 in 200 cycles to about one a burst, and no packet is cut.

.. code-block:: text

   FIGURE pixels_per_cycle 14.69

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Packets cut in the peak run
     - packet 3 of every burst
     - none
   * - ``pixels_per_cycle``
     - not printed
     - 14.69
   * - Cycles per burst (8,784 pixels)
     - 
     - 598

The goal of 15.2 is still missed as the bench measures it. Reading the burst takes 567 cycles against the bound of
564 (1,464 / 94 = 15.57 pixels a cycle), and the bench's window adds about 34 cycles of receive and drain latency
from the first receive beat to the last pixel. The item stays in ``signoff/pending``.
