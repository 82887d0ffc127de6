==========================================
r01: first synthesis and the lane decision
==========================================

The whole RTL was synthesized flat by ORFS at the slow corner (``make -f flow/Makefile synth``, commit 901cfe9) and
once more hierarchically for the count by unit (``make -f flow/Makefile synth_units``). The first attempt, on the
RTL before commit 901cfe9, gave 77,763 cells and 10,140 um2, most of it in a 64-entry burst-record queue in
``dma_out``. That queue was cut to 16 entries with places counted by ``core_fetch`` before this count.

.. code-block:: text

   stage floorplan
   cell_area_um2 7826.4
   cells 59937

.. list-table:: Cells by unit, hierarchical synthesis, without buffers and ties
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan estimate (cells)
   * - ``dma_out``
     - 17,247
     - 2,232
     - 6,000 with the line buffers
   * - ``compact``
     - 11,397
     - 1,389
     - 8,000
   * - ``core_fetch`` with tracker, context and slot table
     - 15,186
     - 1,890
     - 8,500 with the FIFO read side
   * - ``rx_parse``, ``rx_align``, ``rx_stream_map``, ``rx_config``
     - 14,161
     - 1,861
     - 11,000
   * - ``unpack`` (16 lanes)
     - 4,176
     - 533
     - 13,000
   * - ``line_buffer``
     - 4,286
     - 562
     - see ``dma_out``
   * - ``payload_fifo``, controllers, synchronizers
     - 1,099
     - 170
     - 500
   * - total
     - 67,550
     - 8,637
     - 47,000

The flat netlist has 59,937 cells because flat synthesis shares logic across the units. That is 25% above the
planned 48,000 and under the specification's ceiling of 96,000.

Decision: ``LANES`` stays 16. The sizing rule lowers the lane count when the design is more than 10% over, on the
assumption that the lanes set the size. They don't: ``unpack`` is 4,176 cells, so 12 lanes would save about 1,000
cells and would need the gearbox that widens the residue loop. The excess lies in ``dma_out``'s per-slot written
flags and record queue, ``compact``'s accumulator and rotator, and the per-stream tables of ``core_fetch``. The
planned size is corrected to the measured one, and the outline is sized from it (r02).
