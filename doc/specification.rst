=====================
GVRX specification
=====================

GVRX is the GigE Vision receive and pixel-unpack engine of a frame-grabber NIC. The NIC carries two of them, one per
100GbE port. Each engine takes the MAC's 256-bit receive beats, strips the Ethernet, IPv4, UDP and GVSP headers,
expands packed pixels to 16 bits and hands them, line by line, to the DMA engine. Lost packets are requested again on a
resend port and placed by their packet ID when they arrive. The block is built in ASAP7 at 1.125 GHz as one flat level
named ``gvrx`` with 14 SRAM macros. Its planned size is 66,000 cells at synthesis, corrected from the first estimate
of 48,000 to the measured count (see Sizes and margins).

The ports, wire formats and registers are given in *GVRX interface*. This document describes how the engine works and
derives its main sizes.

Data path
=========

A frame enters on ``rx_clk`` and is parsed, mapped to a stream and written into the payload FIFO. Everything after the
FIFO runs on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Clock
     - Function
   * - ``rx_parse``
     - rx
     - Parses Ethernet (one optional VLAN tag), IPv4 (options skipped by IHL, header checksum checked), UDP and GVSP
       (standard and extended-ID headers). Classifies each frame as leader, payload, trailer, configuration or other,
       and drops the other kind and stream settings out of range.
   * - ``rx_stream_map``
     - rx
     - Maps the UDP destination port to one of 32 stream indexes.
   * - ``rx_config``
     - rx
     - Queues configuration commands, writes the stream map and passes stream settings into the FIFO.
   * - ``rx_align``
     - rx
     - Shifts the payload so that its first byte starts a FIFO entry.
   * - ``payload_fifo``
     - both
     - Six ``fakeregfile_32x46`` as one 32 x 276 FIFO with Gray pointers and two-flop synchronizers. Registers each
       read request before the macros.
   * - ``core_fetch``
     - core
     - Reads one half entry a cycle, plans every beat (residue, pixel count, line position, line-buffer slot) and
       holds the read while a beat cannot yet be planned. Contains ``stream_context``, ``packet_tracker`` with its
       placement divider, and the slot table of idle streams.
   * - ``stream_context``
     - core
     - Four ``fakeram_32x46`` as one 32 x 184 table of per-stream state.
   * - ``packet_tracker``
     - core
     - Checks packet IDs, keeps one open hole per stream, places packets by ID and queues resend requests.
   * - ``unpack``
     - core
     - 139-bit align shifter (128 new bits and up to 11 residue bits), 16 pixel lanes, expansion to 16 bits.
   * - ``compact``
     - core
     - Rotates the pixels into 256-bit line-buffer words and accumulates partial words.
   * - ``line_buffer``
     - core
     - Four ``fakeram_256x128`` as two banks of 256 bits, 16 word slots per stream.
   * - ``dma_out``
     - core
     - Queues up to 16 burst records, drains their words as 256-bit AXI4-Stream beats with line ends and frame ends,
       and returns slot credits.

Every wait in the core domain happens before the FIFO read, and nothing after the read stalls. ``core_fetch`` reads a
payload half only while the stream has line-buffer slots for every word that the read and the reads still in flight
can produce, and while ``dma_out``'s burst-record queue has at least four free places. DMA back-pressure, short lines
and bank conflicts therefore hold the FIFO, which fills and then truncates packets. A packet placed by its ID holds
the read after its descriptor until the tracker's divider has placed it, about 23 cycles (18 in the 8-bit formats),
and its payload waits in the FIFO.

The FIFO
========

The FIFO holds 32 entries of 276 bits. An entry is two half entries of 138 bits, each with 128 data bits and a 10-bit
sideband. The write side writes one entry per ``rx_clk`` cycle (256 bits at 402.83 MHz, 103.1 Gb/s). The read side
reads one half per ``core_clk`` cycle, low half first, and pops the entry after its high half (128 bits at 1.125 GHz,
144 Gb/s). ``payload_fifo`` registers each read request, so the macros' read enable and address come from registers.
The macros read in the next cycle, both halves are registered at their outputs, and the selected half reaches
``core_fetch``'s planning three cycles after the read was issued.

.. list-table:: Half-entry sideband (``side_t``)
   :header-rows: 1
   :widths: 15 10 75

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - 0 payload, 1 descriptor, 2 command.
   * - ``sop``
     - 1
     - Set on a descriptor and on the low half of a packet's first payload entry.
   * - ``eop``
     - 1
     - Set on a leader or trailer descriptor, on a command, on the last half that holds payload, and on the high half
       of the last entry.
   * - ``bad``
     - 1
     - Set with ``eop`` when the packet was cut by a full FIFO or marked bad by the MAC.
   * - ``count``
     - 5
     - Valid payload bytes in this half (0 to 16).

A packet enters as one descriptor entry (stream, block ID, packet ID, packet type, payload bytes) and, for payload
packets, its payload entries. Every payload entry but the last carries 32 bytes. A stream-settings command is one
command entry.

The FIFO never pushes back on the MAC. One entry is always kept in reserve, so every entry but a marker is written
only when two entries are free, counting a write still in flight. When a payload entry cannot be written without the
reserve, a marker entry (payload kind, count 0 in both halves, ``eop`` and ``bad`` set) is written into the reserve and
the rest of the packet is dropped. A descriptor that finds fewer than two free entries drops its whole packet. A
command waits in ``rx_config`` and enters as soon as two entries are free. While a command waits, descriptors of later
packets are not written, so no packet overtakes a configuration change.

A frame that the MAC marks bad (``rx_axis_tuser`` with ``tlast``) gets ``bad`` on its last entry, exactly like a cut
packet. The tracker treats it as missing and requests it again when the next packet of the stream shows the gap.

Pixel formats
=============

The payload of a block is one bit stream, least significant bit first within each byte and byte 0 first. Pixels are
consecutive fields of p bits. Bayer and Mono formats of one depth unpack alike. Every output pixel is 16 bits with its
value in the low bits and the upper bits zero.

.. list-table::
   :header-rows: 1
   :widths: 8 24 6 42 20

   * - Code
     - Format
     - p
     - Pixel from its field f
     - Pixels per half
   * - 0
     - Mono8, Bayer 8-bit
     - 8
     - f[7:0]
     - 16
   * - 1
     - Mono10p, Bayer 10p
     - 10
     - f[9:0]
     - 12.8
   * - 2
     - Mono12p, Bayer 12p
     - 12
     - f[11:0]
     - 10.67
   * - 3
     - Mono10Packed (legacy)
     - 12
     - even pixel {f[7:0], f[9:8]}, odd pixel {f[11:4], f[1:0]}
     - 10.67
   * - 4
     - Mono12Packed (legacy)
     - 12
     - even pixel {f[7:0], f[11:8]}, odd pixel f[11:0]
     - 10.67
   * - 5 to 7
     - not accepted: the ``OP_STREAM`` frame that sets them is dropped
     -
     -
     -

Even and odd count from the first pixel of the block, so a legacy packet placed by its ID takes its parity from its
start position. The unpacker has 16 lanes, so the pixel rate is capped by the 128-bit half: 18 Gpixel/s in the 8-bit
formats, 14.4 in 10p and 12.0 in the 12-bit formats.

A frame is height x width pixels in raster order. The line of pixel i is i / width and its offset is i mod width. The
engine does not know the height, and the trailer ends the frame.

The residue loop
================

The residue is the tail of the current window that does not yet make a whole pixel, at most 11 bits. It is carried
from cycle to cycle and from packet to packet of one stream. Packet k of a block starts at bit
(k - 1) x 8 x payload_bytes of the block's bit stream, so a pixel can be split between two packets (a straddling
pixel).

For a half of n valid bits, the next residue length is (r + n) mod p, where r is the current length. The loop is
split in two, and each part closes in one cycle. In ``core_fetch`` the length loop takes n mod p from a table on the
half's byte count and p - r from registers, so it is a 4-bit compare and an add or subtract. In ``unpack`` the bits
loop selects the next 11-bit residue from the window of residue and new half at the planned pixel count. Back-to-back
packets of one stream must not stall, so neither loop is pipelined.

At a packet start, r and the residue bits come from one of three places:

* the unpacker's own register (the bypass), when the previous packet in FIFO order belongs to the same stream, was an
  in-order or placed packet, ended cleanly, and this packet has the expected ID,
* the stream context (``load``), on a stream change, after a resent, cut or dropped packet,
* the tracker, for a resent packet (the hole's tail bits) or a packet placed after a gap (no residue, the packet
  starts at its first whole pixel).

A pixel must not span three packets, so a payload packet carries at least 2 bytes.

Gaps, holes and resends
=======================

Each stream keeps its block ID, the next expected packet ID, its position (line, offset, residue) and one hole record:
the first and last missing packet IDs, the tail bits (the residue at the end of packet first - 1) and the head bits
(the first (p - r) mod p bits of packet last + 1, where r is the residue length at its start).

The tracker classifies every descriptor by the stream's state. All updates of the stream state are committed when the
packet ends cleanly, together with the context write-back. A cut or bad packet commits nothing: the expected ID, the
position and the hole record stay as they were, and the pixels it delivered before the cut stay delivered.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Descriptor
     - Action
   * - Leader (ID 0)
     - The packet ID is not checked. Closes an open frame first (flush and frame-end beat). Sets the block ID, expected ID 1, position 0 and an empty
       residue. An open hole is abandoned.
   * - Payload of another block
     - Dropped.
   * - Payload, ID = expected
     - Unpacked from the stream's position and residue. The expected ID advances.
   * - Payload, ID > expected (gap)
     - With no hole open, opens the hole [expected, ID - 1] with the stream's residue as tail bits and this packet's
       leading bits as head bits, and requests it once the packet has ended cleanly. With a hole open, nothing is
       requested and the record is kept. Either way the packet is placed by its ID and starts at its next whole
       pixel, and the expected ID becomes ID + 1. Its first half skips the head bits only when it holds all of them, so
       a cut packet's marker half (count 0) delivers nothing.
   * - Payload, ID = hole first
     - Resent packet. Placed by its ID, starting from the tail bits. When it ends cleanly and it is the last missing
       packet, its last pixel is completed with the head bits and the hole closes. Otherwise the hole's first ID
       advances by one and its tail bits become this packet's end residue.
   * - Payload, first < ID <= last
     - Out of order. Dropped, and [first, ID] is requested once it has ended cleanly.
   * - Payload, any other ID below expected
     - Duplicate, dropped.
   * - Trailer
     - With its frame open, flushes the stream's partial word and partial burst and sends the frame-end beat. A
       trailer ID above the expected ID is a gap at the block end. With no hole open, the hole [expected, ID - 1]
       opens with no head bits and is requested at once. With a hole open, nothing is requested. A trailer without an
       open frame of its block is dropped.

After the trailer the frame is closed, but the stream keeps its block while a hole is open. Resent packets of that
block are still placed, and their beats follow the frame-end beat. An out-of-order resent packet is dropped and
[first, ID] is requested, as before the trailer. Any other payload of the closed frame is dropped.

A second gap while a hole is open is not requested, because the record could not take its resent packets. The packets
of the second gap are lost, together with the pixels that straddle its two ends, and the packet that shows the gap is
placed by its ID. A trailer gap while a hole is open is likewise not requested.

The divider places a packet at bit (ID - 1) x 8 x payload_bytes. It multiplies two bits a cycle, divides by the pixel
size eight quotient bits a cycle and by the line width two bits a cycle, which takes 23 cycles in the 10-bit and
12-bit formats and 18 in the 8-bit formats. A packet that would be placed at line 65,536 or beyond is dropped. It
changes nothing of its stream: it requests nothing, leaves the position as it was and ends no burst. The close of the
open burst ahead of a placement therefore waits for the divider, but only where such a line is possible, that is
where the bit lengths of the ID and of the payload bytes add up to more than 15 plus the bit length of the width.

The line field ends at line 65,535. A packet, in order or placed, that reaches the end of line 65,535 delivers its
pixels up to that line end and closes its burst when it ends. The stream's position then stands at the end of line
65,535, and every later pixel of the frame is dropped, while its packets are still tracked and requested as usual.

The tracker has no timer. When the last resent copy of a hole's packet is lost, nothing requests it again, and the hole
stays open until the next leader abandons it. An out-of-order arrival re-requests from the hole's first ID, so only the
loss of the final resent packet strands a hole.

Line buffers and credits
========================

Each stream owns 16 word slots in a ring, in two groups of 8. A slot holds one 256-bit word of 16 pixels of one line.
The bank is ``slot[0]``, so consecutive words alternate banks, and the address within a bank is ``{stream, slot[3:1]}``.
A bank is two ``fakeram_256x128`` side by side. A burst is the words of one group.

``core_fetch`` keeps, per stream, the count of free slots and the next slot. Planning a word takes a slot, and the
slot's credit returns when ``dma_out`` reads the word from the line buffer. The credits of idle streams are kept in a
slot table, and a credit that arrives in the cycle its stream becomes active or idle is counted there.

A group's burst is handed to ``dma_out`` as a record in one of three ways:

* opened, as soon as the current packet is sure to fill the group (at least 128 of its pixels are still to be
  planned), so that its words drain as they are written,
* full, when all 8 words are planned and the group was not opened,
* closed early, when the position jumps (a gap, a resent or cut packet), the frame ends or a stream-settings command
  arrives. The record carries its own line, offset, first fill, word count (under 8) and last pixel count, and gives up
  the unused slots of its group. If the group was opened, the close goes out as an amend of that record.

``dma_out`` keeps up to 16 records. ``core_fetch`` counts the free places as it counts slot credits. It issues a FIFO
read only with four free places, which covers the records that the halves in flight can make, and a close or
frame-end record waits for a place, which can hold ``core_fetch`` before its next read.

``dma_out`` drains a word only after its final write, and can issue the read in the cycle that write reaches the line
buffer. A word of an opened burst is drained only once it is known not to be the burst's last (the next word is
planned, a later record has come, or it is the eighth), because an amend could still end the burst there and set
``tlast`` on it.

A half can complete two words at a line end. They take consecutive slots, so they lie in opposite banks and are
written in the same cycle.

The macros have no write mask, so a packet that ends inside a word leaves a partial word. Back to back, the word stays
in the accumulator. At a stream change it is written to its slot without its final flag (parked). When the stream's
next descriptor arrives, the word is read back into the accumulator (restored) before new pixels are merged. A parked
word keeps its slot, and the slot counts as taken, so no later burst can overwrite it. A trailer, a jump or a
stream-settings command of a stream with a parked word restores the word and then writes it as final. When a restore
follows the flush of the same word directly, no read is issued and the word stays in the accumulator.

Each bank serves one access a cycle. A write wins over a restore read, which wins over a DMA read. A restore is issued
one stage ahead of the write of the command before it, and when both need one bank, ``compact`` holds that write for a
cycle, so the restore is never delayed. The outcomes are listed in *GVRX interface*, Collisions.

Stream context
==============

The context table holds one 184-bit entry per stream: width, payload bytes, block ID, expected ID, line, offset,
residue (length and bits), the hole record, and where the stream's open word and group stand. A residue at a packet
boundary is a whole number of bytes modulo the pixel size, so 8 bits are kept. A 32-bit valid vector and the formats
are held in registers, so a stream's first descriptor after a reset starts from defaults whatever the macro holds.

Every descriptor and command starts a lookup of its stream's entry. The write-back wins the macro port. A write-back is
taken into a one-entry buffer and written in the next cycle, and a lookup waits while a write-back is offered or
buffered. A lookup therefore returns every write-back accepted up to its own cycle, and a lookup and a write-back of one
entry in one cycle return the written entry. Before a looked-up entry is used, ``core_fetch`` waits until the active
stream's own write-back has been accepted. A descriptor of the active stream ignores the lookup and takes the whole
state from ``core_fetch``'s registers.

A packet's write-back waits for the unpacker's end residue, about three cycles after its last half.

Pipeline and latency
====================

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``core_fetch``
     - FIFO read issued.
   * - 1
     - ``payload_fifo``
     - Read request registered, the macros read.
   * - 2
     - ``payload_fifo``
     - Both halves registered at the macro outputs.
   * - 3
     - ``core_fetch``
     - Half selected, decoded and planned.
   * - 4
     - ``unpack``
     - Align shift with the residue (the residue loop).
   * - 5
     - ``unpack``
     - Lane extract.
   * - 6
     - ``unpack``
     - Legacy bit order, expansion to 16 bits.
   * - 7
     - ``compact``
     - Rotate and split into words.
   * - 8
     - ``compact``
     - Accumulate, word write registered per bank.
   * - 9
     - ``line_buffer``
     - Macro inputs registered.
   * - 10
     - ``line_buffer``
     - Macro written.

That is 11 ``core_clk`` cycles from the FIFO read issue to the line-buffer write, against the limit of 12. A write that
``compact`` holds for a restore on its bank is written one cycle later, at 12. Every macro output is registered before
any logic, and every macro input comes straight from a register, because the SRAM views give 218 ps clock-to-output
and 50 ps setup before the 10% derate.

Resets
======

``rx_rst_n`` and ``core_rst_n`` are active low and asynchronous at the pins. Each is synchronized in its own domain by
a two-stage ``gvrx_reset_sync``, which asserts at once and releases two edges after the pin rises, so the asynchronous
assertion reaches only the domain that the reset clears whole. Each is also echoed into the other domain through a
plain two-flop ``gvrx_sync``, which follows the pin two edges late both ways, so the other domain's logic, which that
reset keeps, sees it change only at its own clock edge. The FIFO is emptied on both sides whichever reset is asserted.
Every other register is reset synchronously and active high, because no ASAP7 scan flop has an asynchronous reset.

An ``rx_clk`` reset alone drops the MAC beats, empties the FIFO and clears the stream map and the configuration queue.
Its echo in ``core_clk`` clears the FIFO's read side and is passed to ``core_fetch`` (``fifo_clear``) two to three
``core_clk`` edges after ``rx_rst_n`` falls. ``core_fetch`` then drops every half in flight,
closes the packet in flight as cut and drops a packet whose descriptor it is still handling, while a command that
it has already taken from the read pipeline is completed. The stream settings,
contexts, line buffers, tracker and both output ports are kept. A beat already offered on the DMA or resend port stays
valid until it is taken.

A ``core_clk`` reset alone clears the stream valid vector (every stream must be configured again), the tracker and its
request queue, the credits and the DMA side, and lowers ``dma_axis_tvalid`` and ``resend_valid``. Its echo in
``rx_clk`` clears the FIFO's write side and holds ``rx_align`` two to three ``rx_clk`` edges after ``core_rst_n``
falls, so the receive side drops the packet in flight. The stream map is kept. A command that leaves the
configuration queue before the echo asserts enters the FIFO and is lost with it, and the commands still queued then
enter the FIFO after the reset.

The minimum length of each reset follows from the FIFO. The reset's own side clears its pointers at its first edge in
reset, and the other side at the edge after its echo asserts (up to four edges of that side). The cleared pointer must
then cross the other side's two-flop synchronizer (up to three edges of that side) and reach its registered free or
available count (one more edge) before that side leaves reset. The slow case is a pointer cleared by an echo, in
either direction: 4 x 0.89 ns + 4 x 2.48 ns = 13.5 ns. The release adds two or three more edges in each domain, and
every pipeline stage clears at the first edge. Each reset must therefore be held low for at least 16 ``rx_clk``
periods (39.7 ns) with both clocks running, which covers that path about three times (2.9). At power-up the clock
controllers lose up to three fast edges (see Clocking), so the 16 periods count from the time both clocks run with
``scan_mode`` low.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - Clock
     - Source and pin
     - Period
     - Use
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

``core_clk`` and ``rx_clk`` are asynchronous. Each passes through its own clock controller (``gvrx_occ``), placed at
its clock pin, before its tree. The controller synchronizes ``scan_mode`` and ``scan_en`` into the fast clock, counts
capture pulses and gates two legs: the fast leg with a clock gate on the fast clock, and the scan leg with a clock gate
on ``scan_clk`` enabled by ``scan_mode`` and ``scan_en`` straight from the pins. One OR cell merges the legs, and at
most one leg is open at a time.

* With ``scan_mode`` low, the fast leg is always open.
* With ``scan_mode`` and ``scan_en`` high, the scan leg is open and the fast leg is closed.
* When ``scan_en`` falls, the fast leg opens after the synchronizer has seen it, passes exactly two full fast-clock
  periods and closes.
* When ``scan_en`` rises again, the scan leg opens.

The controller has no reset. Its registers run on the free-running fast clock, are not on a chain and start unknown
at power-up. Holding ``scan_mode`` low forces pass-through, because the synchronizer and the enable register then
settle within three fast edges, and up to three fast edges are lost at power-up.

The scan leg follows the pins, so it relies on the tester holding ``scan_clk`` low from 20 ns before to 40 ns after
every ``scan_en`` and ``scan_mode`` change. The two capture pulses end within six fast periods of the ``scan_en``
fall, so ``scan_en`` must stay low for at least six fast periods (14.9 ns on ``rx_clk``) for both pulses.

Clock gating
============

Since release 2.0, a register group that holds its value on most edges is clocked through a clock gate instead of
keeping its value through an enable multiplexer, because no ASAP7 flip-flop has an enable. Every gate is an instance
of ``gvrx_clock_gate`` (an ``ICGx1_ASAP7_75t_SL`` cell in the RTL, sized to its load in the flow). The function at
every port is exactly that of release 1.2, so the interface (*GVRX interface*) does not change.

A group is gated when it has at least 8 registers of one clock domain that load under one enable, and when its idle
fraction in the workload times its width exceeds the clock load of its gates. A gate loads the clock about as much as
three registers, and a gate drives at most one leaf of the clock tree (about 40 registers), so a group of W registers
with load rate R is gated only where

    (1 - R) x W > 3 x ceil(W / 40)

Smaller or busier groups keep their multiplexers. The load rates are measured on the sustained workload run by
``scripts/load_rates.py``, which counts the edges on which each group's enable is high, and the group tables that it
reads (``scripts/load_groups/``) list every candidate with its decision.

Each gate is built the same way:

* The gate's enable is the group's load enable or the unit's synchronous reset. Every register except the reset
  synchronizers resets synchronously, so a gate that ignored reset would leave its registers at their power-up value.
* The gate's test enable is ``scan_en``, so every gate is open in ``shift``. In ``capture`` the functional enables act,
  and the two at-speed pulses test the enable logic.
* The enable must settle at the gate's latch before the clock edge reaches the gate, which is one leaf stage (about
  50 ps at SS) earlier than at its registers. An enable that is a deep logic cone is therefore left ungated (the five
  ``dma_out`` groups behind ``issue`` and ``read_grant``), and the flow times every gate's clock pin one leaf stage
  early at placement (see Clock insertion).

The following registers are never gated:

* the reset synchronizers and the clock-domain synchronizers, whose every edge is their function,
* the payload FIFO's Gray pointers, which are also the macros' addresses,
* the controllers' own registers, which run on the free-running fast clocks,
* the macros' clock pins, and the registers that drive macro inputs (``rx_align``'s FIFO write entry, the context
  write buffer and every wrapper's address, data and enable registers). These share a leaf with their macro's clock
  pin, and a macro must see the edge after its inputs load even when no new word follows.

The gates by unit, with each group's enable (without the reset term) and its load rate in the workload of the
release 1.2 RTL, are listed below. A group marked (xN) is N groups of that width, one per entry or place.

.. list-table::
   :header-rows: 1
   :widths: 16 18 7 9 38 12

   * - Unit
     - Group
     - Bits
     - Clock
     - Enable
     - Load rate
   * - ``rx_parse``
     - ``frame_header``
     - 115
     - ``rx_clk``
     - ``in_valid && first``
     - 0.028
   * - ``rx_parse``
     - ``frame_word`` (x5)
     - 32
     - ``rx_clk``
     - ``in_valid && !first`` and the word's beat index
     - 0.025 to 0.028
   * - ``rx_stream_map``
     - ``port`` (x32)
     - 16
     - ``rx_clk``
     - ``write && write_stream == index``
     - 0.000
   * - ``rx_config``
     - ``entry`` (x4)
     - 39
     - ``rx_clk``
     - ``push && tail == index``
     - 0.001
   * - ``unpack``
     - ``residue``
     - 11
     - ``core_clk``
     - ``command.valid && command.beat``
     - 0.599
   * - ``compact``
     - ``port_address_0``
     - 9
     - ``core_clk``
     - ``bank_write[0]``
     - 0.250
   * - ``compact``
     - ``port_data_0``
     - 257
     - ``core_clk``
     - ``bank_write[0] || (port_merge[0] && restore_valid)``
     - 0.250
   * - ``compact``
     - ``port_address_1``
     - 9
     - ``core_clk``
     - ``bank_write[1]``
     - 0.251
   * - ``compact``
     - ``port_data_1``
     - 257
     - ``core_clk``
     - ``bank_write[1] || (port_merge[1] && restore_valid)``
     - 0.251
   * - ``gvrx_line_ram``
     - ``read_data`` (x4)
     - 128
     - ``core_clk``
     - ``reading``
     - 0.251
   * - ``dma_out``
     - ``record`` (x16)
     - 66
     - ``core_clk``
     - ``record_push && record_write == index``
     - 0.000
   * - ``dma_out``
     - ``queue`` (x5)
     - 250
     - ``core_clk``
     - ``stage_valid[2] && queue_tail == index``
     - 0.068 to 0.138
   * - ``core_fetch``
     - ``capture``
     - 67
     - ``core_clk``
     - ``hold``
     - 0.009
   * - ``core_fetch``
     - ``placed``
     - 37
     - ``core_clk``
     - ``place_done``
     - 0.000
   * - ``core_fetch``
     - ``captured_head``
     - 8
     - ``core_clk``
     - ``plan_run & pkt_first``
     - 0.006
   * - ``core_fetch``
     - ``first_beat``
     - 10
     - ``core_clk``
     - ``fast | do_setup``
     - 0.006
   * - ``core_fetch``
     - ``position``
     - 37
     - ``core_clk``
     - ``plan_fire | do_setup | do_apply & cap_class == ENTRY_LEADER``
     - 0.606
   * - ``core_fetch``
     - ``remaining``
     - 16
     - ``core_clk``
     - ``plan_fire | do_setup | do_apply & cap_class == ENTRY_LEADER``
     - 0.606
   * - ``core_fetch``
     - ``packet_left``
     - 14
     - ``core_clk``
     - ``entry_start | plan_run``
     - 0.609
   * - ``core_fetch``
     - ``rebuild_source``
     - 31
     - ``core_clk``
     - ``loading``
     - 0.009
   * - ``core_fetch``
     - ``rebuild_product``
     - 12
     - ``core_clk``
     - ``rebuild == 2'd1``
     - 0.009
   * - ``core_fetch``
     - ``group_start``
     - 32
     - ``core_clk``
     - ``f3_valid & f3_w0_start & f3_slot[2:0] == 3'd0 | f3_valid & f3_w1_start & f3_slot1[2:0] == 3'd0 | f3_valid & f3_w2_start & f3_slot2 == 3'd0 | rebuild == 2'd2``
     - 0.071
   * - ``core_fetch``
     - ``image_settings``
     - 41
     - ``core_clk``
     - ``loading | do_apply & cap_class != ENTRY_LEADER & cap_class != ENTRY_TRAILER``
     - 0.010
   * - ``core_fetch``
     - ``image_block``
     - 16
     - ``core_clk``
     - ``loading | do_apply & cap_class != ENTRY_TRAILER``
     - 0.011
   * - ``core_fetch``
     - ``image_expected``
     - 24
     - ``core_clk``
     - ``loading | do_apply | good_end``
     - 0.018
   * - ``core_fetch``
     - ``image_position``
     - 32
     - ``core_clk``
     - ``loading | do_apply & cap_class != ENTRY_TRAILER | !do_apply & end_apply``
     - 0.017
   * - ``core_fetch``
     - ``image_residue``
     - 9
     - ``core_clk``
     - ``loading | do_apply & cap_class != ENTRY_TRAILER | !do_apply & tail_merge & tail_dest == TAIL_RESIDUE``
     - 0.017
   * - ``core_fetch``
     - ``image_hole_first``
     - 24
     - ``core_clk``
     - ``loading | do_apply & (cap_class != ENTRY_TRAILER | verdict_open) | !do_apply & good_end & !pkt_fast``
     - 0.017
   * - ``core_fetch``
     - ``image_hole_last``
     - 24
     - ``core_clk``
     - ``loading | do_apply & cap_class != ENTRY_LEADER & (cap_class != ENTRY_TRAILER | verdict_open) | !do_apply & good_end & !pkt_fast``
     - 0.016
   * - ``core_fetch``
     - ``image_hole_tail``
     - 8
     - ``core_clk``
     - ``loading | do_apply & cap_class != ENTRY_LEADER & (cap_class != ENTRY_TRAILER | verdict_open) | !do_apply & (good_end & !pkt_fast & verdict_open | tail_merge & tail_dest == TAIL_HOLE)``
     - 0.010
   * - ``core_fetch``
     - ``image_hole_head``
     - 8
     - ``core_clk``
     - ``loading | do_apply & cap_class != ENTRY_LEADER & cap_class != ENTRY_TRAILER | !do_apply & good_end & !pkt_fast & verdict_open``
     - 0.010
   * - ``packet_tracker``
     - ``verdict``
     - 81
     - ``core_clk``
     - ``check``
     - 0.009
   * - ``packet_tracker``
     - ``held_request``
     - 69
     - ``core_clk``
     - ``hold_request``
     - 0.000
   * - ``packet_tracker``
     - ``queue_head``
     - 69
     - ``core_clk``
     - ``push & count_after_pop == 2'd0 | pop``
     - 0.000
   * - ``packet_tracker``
     - ``queue_second``
     - 69
     - ``core_clk``
     - ``push & count_after_pop == 2'd1``
     - 0.000
   * - ``place_divider``
     - ``triple``
     - 26
     - ``core_clk``
     - ``phase == TRIPLE``
     - 0.000
   * - ``place_divider``
     - ``pixel_quotient``
     - 43
     - ``core_clk``
     - ``phase == SCALE | phase == DIVIDE_PIXEL``
     - 0.000
   * - ``place_divider``
     - ``line_quotient``
     - 33
     - ``core_clk``
     - ``phase == SCALE & pixel_size == 2'd0 | phase == DIVIDE_PIXEL & count == 5'd0 | phase == DIVIDE_LINE``
     - 0.000

Together these are 98 gates over about 5,150 registers: 943 on ``rx_clk`` and about 4,200 on ``core_clk``, of the
11,020 in the design.

Data-path stages
----------------

The stages of the core data path had no load enable at all, because they loaded on every edge and their value was
read only with their valid bit. Since they hold on four edges in ten of the workload, each stage now loads only on
the edge that its valid bit marks, through a gate of its own. The enable is always a register, so that the gate's
clock pin can come one leaf stage early. Where the valid bit itself was a deep cone, the enable is the register that
carries the same decision one cycle later into the stage (``stage_moved`` in ``dma_out``, ``read_landed`` in the
payload FIFO, ``accumulator_live`` in ``compact``). These stages hold a stale value while their valid bit is low,
which no port sees, because every reader qualifies them with that bit.

.. list-table::
   :header-rows: 1
   :widths: 16 24 7 9 32 12

   * - Unit
     - Group
     - Bits
     - Clock
     - Enable
     - Load rate
   * - ``unpack``
     - ``aligned``, ``align_place``, ``align_layout``
     - 166
     - ``core_clk``
     - ``command.valid``
     - 0.608
   * - ``unpack``
     - ``field``, ``field_place`` and the layout bits
     - 207
     - ``core_clk``
     - ``align_valid``
     - 0.608
   * - ``unpack``
     - ``value``, ``expand_place``
     - 220
     - ``core_clk``
     - ``field_valid``
     - 0.608
   * - ``compact``
     - ``split_second``, ``split_rest``
     - 384
     - ``core_clk``
     - ``pixel_valid && pixel_beat``
     - 0.599
   * - ``compact``
     - ``accumulator``
     - 192
     - ``core_clk``
     - ``accumulator_live``, the registered ``pixel_valid || split_restore || restore_wait``, set in reset
     - 0.622
   * - ``core_fetch``
     - ``beat_cmd`` (all but five fields)
     - 155
     - ``core_clk``
     - ``tag3_valid | !running``
     - 0.668
   * - ``dma_out``
     - ``stage_beat[0]``, ``credit_stream``, ``credit_count``
     - 62
     - ``core_clk``
     - ``stage_moved[0]``, ``issue`` one cycle later
     - 0.497
   * - ``dma_out``
     - ``stage_beat[1]``, ``stage_beat[2]``
     - 53 each
     - ``core_clk``
     - ``stage_moved[1]``, ``stage_moved[2]``
     - 0.497
   * - ``dma_out``
     - ``written`` (x16, one per stream pair)
     - 32
     - ``core_clk``
     - ``mark_pair[i]``, a set or clear in the pair one cycle earlier
     - 0.000 to 0.110
   * - ``payload_fifo``
     - ``low_half``, ``high_half``
     - 276
     - ``core_clk``
     - ``read_landed``, ``read_issue`` one cycle later
     - 0.628
   * - ``gvrx_context_ram``
     - ``rdata``
     - 184
     - ``core_clk``
     - ``capture_q``
     - 0.009
   * - ``place_divider``
     - ``product``
     - 38
     - ``core_clk``
     - ``phase == TRIPLE | phase == MULTIPLY``
     - 0.000

These 28 gates add about 2,500 registers, so that 126 gates clock about 7,650 of the 11,069 registers. Three changes of behaviour inside the units come with them, none of which
reaches a port:

* ``dma_out`` applies each cycle's final-write marks and read clears to ``written`` one cycle late, so that each
  pair's enable is a register. The one reader, ``cur_flags``, reads the group with the marks still on their way
  applied.
* ``unpack`` takes the tail's stream from ``align_place``, which loads on every edge that sets the tail valid, in
  place of a register of its own that synthesis had merged with it.
* The divider clears its product when it enters ``TRIPLE`` instead of in every idle cycle, since nothing reads the
  product between ``SCALE`` and the next ``MULTIPLY``.

The groups left free by the rule are listed in the group tables with their rates. The rx data path (``rx_align``'s
previous beat, the frame checksum) loads on 0.90 of ``rx_clk`` edges in the workload and stays free. So do
``compact``'s ``split_first``, which is ORed into the current word on every edge and must load zeros between beats,
the ``dma_out`` output register (0.951) and request (0.929 under its widest shallow enable), and the divider's
operands, whose only useful enable carries the tracker's 24-bit ID compares.

Constraints
===========

Every mode has its own SDC in ``constraints/`` (``gvrx_func.sdc``, ``gvrx_shift.sdc``, ``gvrx_capture.sdc``), and the
implementation flow has a fourth (``gvrx_flow.sdc``). Each sets its mode and reads ``gvrx_common.sdc``, which holds the
constraints by clock and interface. Every mode is timed for setup and hold at SS (0.63 V, 100 C) and for hold at FF,
with 5% OCV on cells and nets and 10% on the SRAM macros, whose Liberty is typical only.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Case analysis
     - Clocks at the registers
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` and ``rx_clk``, defined again at each controller output.
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` at both controller outputs. The fast clocks still clock the controllers.
   * - ``capture``
     - ``scan_mode`` = 1, ``scan_en`` = 0
     - ``core_clk`` and ``rx_clk`` through the controllers' gates.
   * - ``flow``
     - ``scan_mode`` = 0, ``scan_en`` free
     - As in ``func``. The chains are timed and get hold repair, and the MAC inputs and ``scan_in`` take the shift
       mode's 0 ps minimum, so that hold repair covers every mode.

Setup uncertainty is 25 ps on ``core_clk``, 60 ps on ``rx_clk`` and 200 ps on ``scan_clk``, and hold uncertainty is
10 ps on all three. Port budgets count from the mean clock arrival at the registers of the port's clock, so the
insertion delay does not enter them, but each port register must sit within the port-skew window of that mean. In
``shift`` every input and output is held to 4 ns against ``scan_clk``. The budgets of each port are listed in
*GVRX integration notes*, Constraints and port budgets.

Timing exceptions
-----------------

The table lists every exception in the SDCs, with the reason written beside it there and what shows that it is safe.
The SDCs set no multicycle path, no clock group, no ``set_min_delay`` and no ``set_disable_timing``. Crossings between
the two fast clocks and the asynchronous resets keep a bound (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``). Sign-off checks that each exception has its reason and matches paths in some mode, but not
that a false path is really false, which the last column covers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Exception
     - Modes
     - Written reason
     - Shown by
   * - ``set_case_analysis`` on ``scan_mode`` and ``scan_en``, by mode as above
     - all
     - Selects what the controllers pass (fast clock, ``scan_clk`` or two fast pulses) and whether the flip-flops take
       D or SI.
     - Each setting is signed off as its own mode, and sign-off confirms that ``scan_en`` takes both values across the
       modes. ``tests/occ/run.sh`` shows each controller's output in every setting and across the changes. A change
       of ``scan_en`` is timed by ``scripts/scan_enable_timing.tcl`` (below). ``scan_mode`` is static in use.
   * - ``create_generated_clock`` at ``u_core_occ.u_merge/Y`` and ``u_rx_occ.u_merge/Y`` (``core_clk_root`` and
       ``rx_clk_root``, or ``scan_clk_core`` and ``scan_clk_rx`` in ``shift``)
     - all
     - OpenSTA passes no edge through the open scan-leg gate, and a clock defined at the controller output tells the
       domain apart from the controller's own registers.
     - Sign-off finds every generated clock reaching its master and every register clock pin clocked, in each mode.
       ``tests/occ/run.sh`` shows the controller output carrying its master's edges.
   * - ``set_case_analysis 0`` on ``scan_in``
     - ``func``, ``capture``
     - The chains take ``scan_in`` only while ``scan_en`` is high.
     - Sign-off's equivalence check proves the final netlist equal to the synthesized one, in which ``scan_in`` is
       unread, with ``scan_en`` and ``scan_mode`` at 0. ``scan_mode`` reaches only the two controllers.
   * - ``set_false_path -to scan_out``
     - ``func``, ``capture``
     - ``scan_out`` carries chain data only while ``scan_en`` is high.
     - Nothing in the block. It is a rule of use: the tester samples ``scan_out`` only in shift, where the 4 ns
       budget is signed off.
   * - ``set_false_path -setup -to scan_out``
     - ``flow``
     - Its 4 ns budget belongs to ``scan_clk``, and sign-off times it in ``shift``.
     - Sign-off timing in ``shift``.
   * - ``set_max_delay 1777.78 -from scan_en``
     - ``flow``
     - The ``scan_en`` tree must settle within two ``core_clk`` periods, capture latency included, though sign-off
       holds ``scan_en`` constant. Two periods suffice because neither controller passes a capture pulse until its
       two-stage synchronizer has seen ``scan_en`` fall.
     - ``scripts/scan_enable_timing.tcl`` times the bound from ``scan_en`` to every SE pin on the routed layout with
       its parasitics at SS, and fails on a pin that has no path or misses. ``tests/occ/run.sh`` shows the first
       capture pulse three to four fast periods after ``scan_en`` falls.
   * - ``set_false_path -hold -from scan_en``
     - ``flow``
     - Sign-off holds ``scan_en`` constant in every mode.
     - The test protocol (see Clocking). ``scan_clk`` is low from 20 ns before each change, and after a capture
       ``scan_en`` rises only once both pulses have ended, so no edge captures near a change. ``tests/occ/run.sh``
       applies the protocol at many phases of both fast clocks. No check times this hold on the layout.
   * - ``set_max_delay -ignore_clock_latency 888.89 -from`` ``core_rst_n`` and ``rx_rst_n``
     - all
     - The resets are asynchronous and enter through reset synchronizers.
     - Sign-off's crossing check finds every path from the two reset pins ending at a ``gvrx_reset_sync`` or at the
       first stage of an echo's ``gvrx_sync`` in ``func`` and ``capture``. Each ``gvrx_reset_sync`` asserts at once
       into its own domain, whose registers its reset clears whole; the echoes assert and release through their
       two flops. The one path to the ports, ``core_rst_n``'s clear of ``dma_axis_tvalid`` and ``resend_valid``,
       reaches receivers that must be in reset with it (*GVRX integration notes*, Resets). It does not search ``shift``. The testbench's reset runs and
       ``scripts/reset_xsim.py`` cover the release.
   * - ``set_false_path -hold -from`` ``core_rst_n`` and ``rx_rst_n``
     - all
     - The resets are asynchronous to every clock.
     - As above. The release reaches the logic only through the two-stage synchronizers, and the assertion reaches
       logic that the reset keeps only through an echo's two flops.
   * - ``set_max_delay -ignore_clock_latency 888.89`` between ``core_clk*`` and ``rx_clk*``, each way
     - all
     - Each crossing passes a synchronizer or a Gray pointer.
     - Sign-off's crossing check finds only the 12 Gray pointer bits (``wr_gray``, ``rd_gray``), each into a two-flop
       synchronizer, and no crossing without an entry, in ``func`` and ``capture``. It leaves Gray coding to the
       testbench (``stalls``, ``config`` and the reset runs) and does not see the payload words, which cross inside
       the ``fakeregfile_32x46`` macros. The bound keeps the skew between the bits of a pointer under one period of
       either clock.
   * - ``set_false_path -hold`` between ``core_clk*`` and ``rx_clk*``, each way
     - all
     - The two clocks are asynchronous.
     - As above.
   * - ``set_false_path -hold`` between ``scan_clk_core`` and ``scan_clk_rx``, each way
     - ``shift``
     - No chain crosses a domain, and each tree is balanced on its own.
     - The chain check of ``scripts/check_design.py`` on the final database. It traces both controller outputs to
       their clock pins and shows that every chain lies in one domain, that every clocked cell but the controllers'
       own registers hangs on one of the two trees, and that each cell off the chains that takes the other domain's
       data (the first stages of the Gray pointer synchronizers) reaches only D pins of chain flip-flops, which take
       SI while ``scan_en`` is high. No path between the two scan clocks therefore ends at a pin that captures in
       shift. Sign-off's crossing check does not search ``shift``.

Floorplan
=========

The core is a 1.6:1 rectangle, wider than tall, at 54% utilization counting cells, taps and macros. The first cut is
sized from the expected routed area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Synthesized cells (estimate)
     - 5,800
   * - Scan flops
     - 500
   * - Growth through tree, hold and timing repair, 8 to 24% (16% taken)
     - 1,008
   * - Macros: 6 x 102.1 + 4 x 68.1 + 4 x 1,404.5
     - 6,503
   * - Total at 54%: 13,811 / 0.54
     - 25,576

At 1.6:1 that gives 202 x 126 um, or 199 x 124 um at 8% growth and 206 x 129 um at 24%. The first cut took
203 x 127 um, which placed at 61.6% (run r02). The outline was then resized from the first synthesis to
228.10 x 142.56 um (r04), and routed once at that size (r06).

RTL freeze
----------

The RTL is frozen, and the outline is fixed from the routed area of run r06:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Routed cells, taps and macros (r06, before fill)
     - 16,400 um2
   * - Core at 54%, 1.6:1
     - 220.44 x 137.77 um, rounded to 220.32 x 137.70 um (4,080 sites, 510 rows)
   * - Core margin
     - 2.16 um on every side
   * - Die
     - 224.64 x 142.02 um
   * - ``die_area_um2``
     - 31,903

A later RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

The macros are placed by data flow:

* The west fifth holds the ``rx_clk`` domain, fed from the MAC pins on the west edge, with the ``rx_clk`` controller at
  its pin.
* The six FIFO macros stand at about a fifth of the width in two columns of three, mirrored so that their pins face
  east toward the read side. The write data crosses them on M5 to M7.
* The middle holds ``core_fetch``, the four context macros next to the residue loop, and ``packet_tracker`` near the
  resend pins on the south edge.
* The east half holds the four line buffers as two mirrored pairs flush against the north edge (84 of the 138 um), each
  pair with its pin edges facing a shared channel for its write and read registers. Each macro is turned upside down
  (R180 and MX), so that its clock pin, which the kit puts at the top of the pin edge, lies at the south end. ``unpack`` and ``compact`` fill the
  band south of them, centred under the channels, and ``dma_out`` runs along the east edge.
* The ``core_clk`` controller sits on the south edge east of the ``core_clk`` pin at the southwest corner, where
  placement puts it (about 20 um east in runs r10 and r11). A strong buffer at the controller drives the trunk to the root of
  the tree in the middle of the core-domain sinks, and a trunk longer than 160 um gets evenly spaced repeaters.

Every macro has its pins on its left edge on M4 and blocks M1 to M4. Signals route on M1 to M7. The power grid uses M1
and M2 rails, M5 and M6 straps every 5.4 um, M7 every 10.8 um, M8 every 10.8 um and M9 every 21.6 um, with the supply
pins on the M9 straps. The FIFO and context macros, 6.08 um wide, get M5 straps of their own every 1.08 um, so that
each M4 supply pin is crossed five times on each net, and M8 runs at half the M9 pitch so that no M8 strap carries a
21.6 um square to its M9 strap. Static drop was 5.15% with one strap over each small macro and M8 at 21.6 um (r08),
and is 2.21% on VDD and 1.97% on VSS now (r10 and r11).

Sizes and margins
=================

Cell count
----------

``LANES`` in ``gvrx_pkg`` sets the unpacker width. It is 16, the number of 8-bit pixels in a 128-bit half, so the
unpacker keeps up with the read side in every format. Lanes above 16 would never receive a pixel. Fewer than 16 would
cap the 8-bit rate below the peak goal of 15.2 pixels a cycle, and would need a gearbox in front of the align shifter
that widens the residue loop, which must close in one cycle.

The size was estimated at about 48,000 cells before the RTL was written. At 16 lanes, synthesis (ORFS at the slow
corner) gives 66,036 cells in run r08, 59,623 of them without buffers and ties. That is 37% over the estimate, so the
planned size is corrected to about 66,000 cells at synthesis. The clock trees, hold buffers and repair bring the routed
block to 72,064 cells in r08 and 67,276 in r11, where the chains are reordered by clock leaf and take far fewer
hold buffers.

The count by unit comes from a hierarchical synthesis in run r01, without buffers and ties. Each unit is optimized on
its own there, so the sum is larger than the flat count, in which logic is shared across units. The RTL changed after
r01 only in the reset gating of the two output valids.

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - Unit
     - Estimate (cells)
     - Cells (r01)
     - Area, um2 (r01)
   * - ``dma_out``
     - 6,000 with ``line_buffer``
     - 17,247
     - 2,232
   * - ``line_buffer``
     - with ``dma_out``
     - 4,286
     - 562
   * - ``core_fetch`` with ``stream_context``, ``packet_tracker`` and the slot table
     - 8,500 with ``payload_fifo``
     - 15,186
     - 1,890
   * - ``rx_parse``, ``rx_align``, ``rx_stream_map``, ``rx_config``
     - 11,000
     - 14,161
     - 1,861
   * - ``compact``
     - 8,000
     - 11,397
     - 1,389
   * - ``unpack`` (16 lanes)
     - 13,000
     - 4,176
     - 533
   * - ``payload_fifo``, controllers, synchronizers
     - 500, ``payload_fifo`` counted above
     - 1,099
     - 170
   * - Sum of the units
     - 47,000
     - 67,550
     - 8,637

The lanes are not where the cells go. ``unpack`` is the one unit well under its estimate, and 12 lanes would save
about 1,000 cells. The excess lies in ``dma_out``'s per-slot written flags and burst-record queue, in ``compact``'s
accumulator and rotator, and in the per-stream tables of ``core_fetch``. ``LANES`` therefore stays 16.

Hold repair at the 1,112 SRAM inputs could add up to 5,500 buffers if the macros were clocked apart from their
registers. The macros' clock pins are therefore hung on the register tree, each on a buffer of its own placed at
the nearest register leaf and driven from that leaf's branch, each macro's input registers are placed at its pins,
and the HB delay cells are allowed. In r11 no hold buffer stands at a macro input.

The scan chains are stitched by location after global placement and stitched again by clock leaf once the tree is
built, with the same 32 ports and lengths, so that consecutive flip-flops share a leaf (10,659 of 10,966 links in
r11). A link between leaves needs a hold buffer far more often than one within a leaf.

Clock insertion
---------------

Insertion delay, from the clock pin through the controller to the registers, must stay within 350 ps in each domain and
mode, with skew within 80 ps. In RVT the ``core_clk`` path sums to about 400 ps (glitch-free mux 77, controller gate
37, trunk 78, unit gate 45, tree 150 to 175), so the controller, trunk, clock gates and tree buffers are SLVT and the
budget is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget (ps)
   * - Controller
     - 60
   * - Trunk from the southwest corner
     - 60
   * - Tree and leaves, clock gates at leaf level
     - 200
   * - Margin
     - 30

In r11 the latest core clock pin, a context macro's, is reached at 327.2 ps at SS, and the latest register at
325.8 ps. Of the 327.2 ps, 80.0 ps come before the controller output with the port buffer, 50.3 ps through the trunk
buffer and its 153 um wire, and 196.9 ps from the root through three tree levels, a leaf-level branch and the
memory's own buffer. The tree builder forms leaf clusters of up to 40 sinks. After the tree is built, a branch net
that spans more than 60 um or drives more than 12 buffers, and a leaf net that spans more than 35 um, is split in
two, with a buffer of the same kind on the same input net for the far half. Sign-off reads at most 56.7 ps of clock
slew at TT at the register and macro clock pins against its 60 ps limit. r10's leaves of 60 sinks had reached 81.5 ps.

Since release 2.0 the tree is built over every register, gated or not, so that the builder sizes and balances it
for all of them. Each gate then takes the place of the leaf buffer that holds most of its registers, on that
buffer's input net, and takes its registers back. A leaf buffer left without a load is removed. Gates count as leaf
buffers when long or crowded branches are split, because a branch net can carry more than 30 loads once gates join
it. Before the tree, each gate is cloned once for every location cluster of up to 32 of its registers and placed at
the cluster's middle, and sized to ``ICGx5p33DC``, ``ICGx6p67DC`` or ``ICGx8DC`` by load. The ECO gives the far half
of a gated net longer than 50 um a copy of its gate. Insertion and skew are measured through the gates.

After the last ECO round, each leaf buffer is sized to its load, from ``BUFx4f`` up to its size from the tree stage,
so that its clock pins see at most 45 ps of slew at SS. A leaf buffer keeps its size when a path from or to one of
its registers would otherwise end with less than 5 ps of setup slack at SS or 9 ps of hold slack at FF. A register
that launches a path with less than 5 ps of setup slack, and has at least 100 ps at its own inputs, is clocked from
its leaf buffer's input net instead.

FIFO depth
----------

At 100GbE a 1,464-byte payload packet arrives as 1,538 bytes on the wire (headers, FCS, preamble and gap) and fills 47
entries (one descriptor and 46 payload entries), so entries arrive at 382 M/s, 0.34 per ``core_clk`` cycle. Of the 32
entries, one is the reserve and about three are hidden by the pointer synchronizer and the registered free count. The
remaining 28 entries cover about 80 ``core_clk`` cycles of ``dma_axis_tready`` low before a packet is cut.

Latency
-------

The pipeline above takes 11 cycles, or 12 for a write held for a restore, against the limit of 12. A placed or resent
packet waits for its divider before its first read, so the divider does not add to the latency.

Peak pixel rate
---------------

A packet costs its descriptor (two half reads) and two half reads per 32-byte entry. A Mono8 packet of P payload bytes
therefore needs at least 2 + 2 ceil(P/32) cycles for its P pixels and gives at most P / (2 + 2 ceil(P/32)) pixels a
cycle. At 1,464 bytes that is 1,464 / (2 + 2 x 46) = 1,464 / 94 = 15.57.

The peak rate is measured at the DMA port over a sustained burst, in which back-to-back payload packets of one stream
arrive faster than the unpacker reads them, so that the FIFO holds data from the burst's first descriptor to its last
entry and no packet is cut. The rate is the number of pixels in the beats taken after the last beat of the burst's
first output burst, up to and including the beat that holds its last pixel, divided by the ``core_clk`` cycles between
those two beats. Starting at the end of the first output burst leaves out the latency from the first receive beat to
the first DMA beat. Nothing inside the design is counted, so the same figure is measured on the netlists. The bound is
15.57 pixels a cycle at 1,464 bytes, and the goal is 15.2. The peak run sends three bursts of six 1,464-byte Mono8
packets on 976-pixel lines with ``rx_clk`` at 1.6 ns. Each leader is followed by 24 idle ``rx_clk`` cycles, and the
payload frames of a burst then come back to back with no idle cycle between them. The run measures 15.37 (25,968 pixels in 1,689 cycles). ``scripts/peak_rate.py`` also
binds a probe into the design and checks that the port figure is within 1% of the rate over the cycles in which the
FIFO holds data (15.36).

In steady state the write of word w and the DMA read of word w - 1 fall in opposite banks. A collision costs the read
one cycle and puts them back in opposite banks. A half that ends a line can complete two words, and the read check
reserves a slot for each line end that the halves in its window can hold: ceil(16 h / width) for the h halves in the
window, which are the two of the next entry, one read in the cycle before, and those in tag1 to tag3 and F3 (three to
six). With nothing in flight a read thus needs at most six slots, within the eight of the group that its stream gets
back without that read, so no stream waits for good. Short lines lower the rate (see *GVRX interface*, Configuration
frames). The ``widths`` run covers them.

Verification
============

The specification and a Python reference model come first. The model generates the test cases and their expected DMA
beats and resend requests, and a self-checking SystemVerilog testbench, written from this specification by another
author than the RTL, checks the RTL and netlists under ``signoff``. The runs are selected with ``+test=``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``workload``
     - Sustained traffic at both nominal clocks, all formats and several streams. Gives the activity for power.
   * - ``peak``
     - Three bursts of six back-to-back 1,464-byte Mono8 frames (no idle cycle between them) on 976-pixel lines with
       ``rx_clk`` at 1.6 ns, each after its leader and 24 idle ``rx_clk`` cycles, staying below FIFO full, then a gap. Prints ``FIGURE pixels_per_cycle``, the peak rate as defined above.
   * - ``formats``
     - Back-to-back packets of one stream in every format, with payloads that are not a multiple of the pixel size.
   * - ``gaps``
     - Lost, late, out-of-order, cut and MAC-bad packets, resends after the trailer, second gaps and end-of-block
       losses, in 10p and 12p. A placed 12p packet whose first payload entry is the marker, while a full request
       queue holds the FIFO read.
   * - ``stalls``
     - Long and random ``dma_axis_tready`` stalls, a backlog drained at the peak rate, FIFO overflow. Placed 12p
       packets, each starting inside a pixel, cut by a FIFO that DMA back-pressure alone has filled.
   * - ``interleave``
     - Streams interleaved with payloads that end inside a word, in 8-bit and 10p. Two streams taking turns packet
       by packet below the MAC rate, one with lines of 16 or 19 pixels in Mono8, 10p or 12p.
   * - ``config``
     - Configuration frames mixed with payload and sent during FIFO overflow. Stream settings on both sides of each
       range edge (format 4, 5 and 7, width 15 and 16, payload 1, 2, 9,000, 9,001 and 16,386), each followed by
       traffic that shows whether it was taken, for a stream that was valid and for one that never was.
   * - ``reset_rx``, ``reset_core``, ``reset_both``
     - Each reset alone and both together, at the minimum length, in mid-traffic with ``tready`` low, from a random
       state, with an access in the first cycle after each reset ends. A sweep moves the fall and the release of the
       reset pins over 21 points of an ``rx_clk`` cycle, and core resets toggle both ready inputs. In ``reset_core``
       a core reset also falls inside a 9,000-byte packet and is released while the packet still arrives, so that
       only the pixels written before the reset may leave and the frames right behind the packet are checked. In
       ``reset_rx`` a receive reset falls while a stream-settings command waits in ``core_fetch`` for a place in
       a full request queue, and the command's close and new settings are checked after the release. A second
       command is taken just before the fall and completes while ``fifo_clear`` is asserted. A third waits in the
       FIFO behind a full burst-record queue and is dropped, so its frame goes on in the old settings.
   * - ``widths``
     - Line widths that are not a multiple of 16, in every format, and short lines. Frames that run past line
       65,535, in order and placed, and packets beyond that line between in-order packets.
   * - ``scan``
     - Shift edges while both resets are held, then traffic with ``scan_clk`` parked low, and one capture in
       mid-traffic in which exactly two DMA beats are taken and the MAC beat on offer is taken twice.

The testbench has three known limits, found while the ``config`` cases of release 1.2 were written. It expects the
frame start flag on a word beat at line 0, offset 0 only when the beat's valid slots start at slot 0, while the
interface sets it on every such beat, so a case whose packet after a gap lands in the first word of line 0 fails
against a correct design, and no case does that now. It ends a checkpoint once every expected entry has been seen and
the outputs have been quiet, counted from the last output beat, so traffic that must be dropped at the very end of a
run is not watched, and the ``config`` run ends on a delivered frame for that reason. In-order packets are appended,
so a payload size shows only where a packet after a gap is placed, and every payload setting in ``config`` is
followed by a gap.

Two Murphi models (``make model``, run with rumur outside CI) check the tracker's rules and the context pipeline. The
runner ``model/murphi/run.sh`` fails on any error or on a run longer than five minutes, and with ``--literal`` it also
runs each of the rules below at its first, literal reading and requires the model to fail.

The tracker model exchanges packets between a camera, a link that loses, cuts and overflows them, the tracker, and a
host that answers resend requests. A message that the tracker's state does not expect is an error. The model checks that
no pixel is built from the wrong bits, that no pixel of an accepted packet is delivered twice, that the hole record
stays behind the expected ID, that every pixel arrives when no resent copy is lost (apart from the outcomes stated
above), and that the link and the resend path always drain. It covers one stream, five packets, up to three losses or
cuts, a second block and a request queue of two. It still requests a second gap while a hole is open, which the RTL
does not. The resent copies of such a gap are dropped as duplicates, so the pixels delivered are the same. It leaves
out the divider and the real bit positions, which it replaces by "the tail of packet k" at every packet boundary (the
worst case), and it loses leaders and trailers only through FIFO overflow.

The pipeline model runs cycle by cycle from the FIFO read through the context port, the residue source, the
accumulator and the two line-buffer banks, with two streams, in-order, placed and trailer packets and FIFO bubbles. It
checks that no context read returns an entry with a write-back still to come, that a restored word is the parked one
and arrives before its first use, that the accumulator never holds two streams' words, and that the FIFO read never
stops for good. It assumes the context read on the port one cycle after the descriptor's low half, the write-back three
cycles after a packet's last half, the restore read five cycles after its command and the line-buffer write seven
cycles after planning. Like the RTL, it gives the context port to the write-back. On a bank it lets a write delay a
restore by one cycle, where ``compact`` holds the write instead, which the model's 3-cycle rule also covers. It leaves
out the credits and the DMA reads (the lowest priority on a bank, they cannot delay a write or a restore), the second
word of a line end, and packets longer than two halves.

Each rule that the models decided, with its failing case and its test:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Rule
     - Failing case at the first reading
     - Test
   * - Out-of-order resend requests [first, ID]
     - Packets 1 and 2 lost, packet 3 opens [1, 2]. Resent 1 is cut, resent 2 is dropped and only [2, 2] is
       requested, again and again. Packet 1 is never requested.
     - ``gaps``: 10p, drop 2 and 3, mark the resent 2 bad, expect [2, 3] after the resent 3.
   * - A trailer ID above the expected ID is a gap
     - The last packet is cut and the trailer follows. Nothing requests the last packet.
     - ``gaps``: drop the last packet, expect [N, N] after the trailer.
   * - Bypass only after an in-order or placed packet that ended cleanly
     - Packet 1 lost, packet 2 opens [1, 1], resent 1 closes it, packet 3 follows back to back and takes resent 1's
       end residue. The pixel between packets 2 and 3 is wrong.
     - ``gaps``: 12p, 1,460-byte payload, a resent packet directly followed by the next new packet.
   * - Resends are placed after the trailer
     - Packet 1 lost, packets 2 to 4 and the trailer arrive, resent 1 finds no open frame and is dropped.
     - ``gaps``: resend after the trailer, beats after the frame-end beat.
   * - A descriptor of the active stream never uses a context read
     - A payload packet ends and a trailer or placed packet of the same stream follows. Its read reaches the port a
       cycle before the write-back.
     - Every frame end, and ``gaps`` with a placed packet right after a packet of its stream.
   * - Restore with the descriptor's low half
     - The payload read released in the low-half cycle reaches planning before the restored word can be back.
     - ``interleave``
   * - First use at least 3 cycles after the restore
     - A word parked in bank 0. A short packet of another stream writes bank 0 in the cycle of the restore read, which
       waits, and a use 2 cycles after the restore finds the word not back.
     - ``interleave`` and ``widths``: Mono8, stream A ending mid-word, a 1 to 3 entry packet of stream B, then A's
       trailer and A's next packet.
   * - A cut packet commits nothing
     - The tracker model requires it for every rule above.
     - ``gaps`` and ``stalls``
