================
GVRX interface
================

This document gives everything that can be seen at the ports of ``gvrx``: the ports, the frames it accepts, its
registers, the DMA beats and resend requests it produces, and the outcome wherever two requests meet on one address or
resource. A testbench can be written from it alone. How the engine works inside is described in *GVRX specification*.

Ports
=====

Every valid/ready output holds its valid and its data stable until the handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - 1.125 GHz core clock, pin at the southwest corner.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Active-low reset of the core side, at least 16 ``rx_clk`` periods (39.7 ns).
   * - ``rx_clk``
     - in
     - 1
     -
     - 402.83 MHz receive clock from the MAC, west edge.
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - Active-low reset of the receive side, at least 16 ``rx_clk`` periods (39.7 ns).
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock, south edge.
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in functional use, 1 in test.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 0 in functional use, 1 in shift, 0 in capture.
   * - ``scan_in``
     - in
     - 32
     - ``scan_clk``
     - Chain inputs, used after scan insertion.
   * - ``scan_out``
     - out
     - 32
     - ``scan_clk``
     - Chain outputs, 0 in the RTL.
   * - ``rx_axis_tdata``
     - in
     - 256
     - ``rx_clk``
     - Frame bytes, byte 0 of a beat in [7:0].
   * - ``rx_axis_tkeep``
     - in
     - 32
     - ``rx_clk``
     - Valid bytes, contiguous from bit 0, all ones except on the last beat.
   * - ``rx_axis_tvalid``
     - in
     - 1
     - ``rx_clk``
     - A beat is taken in every cycle with ``tvalid`` high. There is no ``tready``.
   * - ``rx_axis_tlast``
     - in
     - 1
     - ``rx_clk``
     - Last beat of a frame.
   * - ``rx_axis_tuser``
     - in
     - 1
     - ``rx_clk``
     - Frame error (bad FCS or similar), valid with ``tlast``.
   * - ``dma_axis_tdata``
     - out
     - 256
     - ``core_clk``
     - 16 pixel slots, slot i in [16i+15:16i], value in the low bits, upper bits zero.
   * - ``dma_axis_tkeep``
     - out
     - 32
     - ``core_clk``
     - Two bits per pixel slot. The valid slots of a beat are contiguous.
   * - ``dma_axis_tuser``
     - out
     - 40
     - ``core_clk``
     - Stream, line, offset and flags, see DMA beats.
   * - ``dma_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - Beat valid.
   * - ``dma_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - Last beat of a burst.
   * - ``dma_axis_tready``
     - in
     - 1
     - ``core_clk``
     - The DMA engine takes the beat.
   * - ``resend_data``
     - out
     - 128
     - ``core_clk``
     - Resend request, see Resend requests.
   * - ``resend_valid``
     - out
     - 1
     - ``core_clk``
     - Request valid.
   * - ``resend_ready``
     - in
     - 1
     - ``core_clk``
     - The request is taken.

Receive frames
==============

Frames arrive as beats of 32 bytes and are never stalled. A frame is accepted only if every check below passes, and is
otherwise dropped whole.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Rule
   * - Ethernet
     - Destination and source MAC ignored. One 802.1Q tag (TPID 0x8100) may follow, and its 4 bytes are skipped.
       EtherType 0x88B5 is a configuration frame. EtherType 0x0800 is IPv4. Anything else is dropped.
   * - IPv4
     - Version 4, IHL of 5 or more (options skipped), correct header checksum, protocol 17, no fragmentation (MF 0 and
       fragment offset 0).
   * - UDP
     - The destination port must hit the stream map. The UDP checksum is ignored. The GVSP length is the UDP length
       less 8.
   * - GVSP
     - Packet format 1 is a leader, 2 a trailer and 3 a payload (generic data). Other formats are dropped. The frame
       must reach the end of the GVSP header. The payload of a payload packet is the GVSP length less the header, and
       a frame whose GVSP length less the header is 16,384 bytes or more is dropped. Leader and trailer payloads are
       not forwarded.

.. list-table:: GVSP headers (big-endian)
   :header-rows: 1
   :widths: 16 42 42

   * - Bytes
     - Standard header (8 bytes, EI = 0)
     - Extended header (20 bytes, EI = 1)
   * - 0-1
     - status
     - status
   * - 2-3
     - block ID (16 bits)
     - flags
   * - 4
     - bit 7 EI, bits 3:0 packet format (bits 6:4 ignored)
     - bit 7 EI, bits 3:0 packet format (bits 6:4 ignored)
   * - 5-7
     - packet ID (24 bits)
     - reserved
   * - 8-15
     -
     - block ID (64 bits, the low 16 are kept)
   * - 16-19
     -
     - packet ID (32 bits, the low 24 are kept)

A frame with ``rx_axis_tuser`` high on its last beat is bad. A bad payload packet counts as missing and is requested
again when the next packet of its stream shows the gap. A payload frame that ends before its UDP length says is
treated as bad in the same way: its last entry is marked bad, its pixels already delivered stay delivered, and it is
requested again. A frame whose UDP length is below 8 plus the GVSP header is dropped. A bad leader, trailer or configuration frame is dropped. A
payload packet without payload is dropped, and a payload packet must carry at least 2 bytes.

After the trailer, the packet ID of the trailer is taken as one past the last payload packet of the block.

Configuration frames
====================

A configuration frame has EtherType 0x88B5. Its payload follows the Ethernet header (and the VLAN tag, if present),
is big-endian and must hold at least the 8 bytes below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Byte
     - ``OP_MAP`` (0x01)
     - ``OP_STREAM`` (0x02)
   * - 0
     - 0x01
     - 0x02
   * - 1
     - stream index (bits 4:0)
     - stream index (bits 4:0)
   * - 2
     - bit 0 enable
     - pixel format code (bits 2:0)
   * - 3
     - 0
     - 0
   * - 4-5
     - UDP destination port
     - line width in pixels (16 to 65,535)
   * - 6-7
     - 0
     - payload bytes per packet (2 to 9,000), the size of every payload packet but the last of a block

Other opcodes are ignored. An ``OP_STREAM`` frame whose settings are out of range is bad and is dropped whole. Its
settings are out of range when the format code is 5 to 7, the line width is below 16, or the payload bytes per packet
(all 16 bits of bytes 6-7) are below 2 or above 9,000. Such a frame changes no setting and does not reset its stream,
so a stream that was valid before it keeps its settings and its packets are unpacked as before, and a stream that
never had valid settings stays not valid and its packets stay dropped.

Bits 7:5 of byte 1, bits 7:3 of ``OP_STREAM``'s byte 2, bits 7:1 of ``OP_MAP``'s byte 2 and the bytes shown as 0 are
ignored.

The line width sets how fast a stream drains. A line leaves in ceil(w / 16) DMA beats, however few of the last
beat's slots are valid, and on short lines the DMA port gives about 0.7 beats a cycle, so Mono8 lines of 17 pixels
leave at about 5.8 pixels a cycle and lines of 33 pixels at about 8.1, while the MAC brings 11.5 bytes a cycle at
100 Gb/s. A packet that arrives faster than its stream drains, for longer than the FIFO covers, is cut, and so is
every resent copy of it, so its frame never completes. Just above the longest length that is taken whole, either the
packet is cut or the trailer right behind it is dropped, so the frame does not end.

The table gives, for a lone packet at 100 Gb/s with ``dma_axis_tready`` high, a payload length up to which every
packet and its trailer are taken whole. It holds at the nominal clocks and any phase between them, for headers of 50
to 106 bytes (VLAN tag, IPv4 options and extended GVSP header) and with or without idle beats. A row's figure holds for
every width in its range, and Bayer formats behave as the Mono format of their depth. These widths take 9,000 bytes
whole:

* Mono8: 16, 27 to 32, 42 to 48, 55, 57 to 64, 68 to 80, 83 to 112, and 116 and above.
* Mono10p: 16, 23 to 32, and 36 and above.
* Mono12p, Mono10Packed and Mono12Packed: 16, and 21 and above.

.. list-table:: Longest packet taken whole at 100 Gb/s (bytes)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Width
     - Mono8
     - Mono10p
     - 12-bit formats
   * - 17
     - 1,536
     - 2,112
     - 3,072
   * - 18
     - 1,728
     - 2,432
     - 4,160
   * - 19
     - 1,856
     - 2,816
     - 5,120
   * - 20
     - 1,920
     - 3,200
     - 8,192
   * - 21 to 22
     - 2,112
     - 4,288
     - 9,000
   * - 23 to 24
     - 2,752
     - 9,000
     - 9,000
   * - 25 to 26
     - 3,968
     - 9,000
     - 9,000
   * - 33 to 34
     - 2,688
     - 4,416
     - 9,000
   * - 35
     - 3,328
     - 5,696
     - 9,000
   * - 36
     - 3,648
     - 9,000
     - 9,000
   * - 37 to 39
     - 3,840
     - 9,000
     - 9,000
   * - 40 to 41
     - 6,336
     - 9,000
     - 9,000
   * - 49 to 52
     - 3,200
     - 9,000
     - 9,000
   * - 53 to 54
     - 5,056
     - 9,000
     - 9,000
   * - 56
     - 7,360
     - 9,000
     - 9,000
   * - 65 to 66
     - 4,672
     - 9,000
     - 9,000
   * - 67
     - 6,848
     - 9,000
     - 9,000
   * - 81 to 82
     - 7,680
     - 9,000
     - 9,000
   * - 113
     - 6,144
     - 9,000
     - 9,000
   * - 114 to 115
     - 8,640
     - 9,000
     - 9,000

Each figure is the longest length that every measured condition took whole, less a margin of 192 bytes for conditions
that the measurement did not meet, rounded down to 64 bytes. Widths above 192 in Mono8, 128 in Mono10p and 96 in the
12-bit formats were measured only at samples. The figures were measured by ``scripts/short_lines.py`` on the RTL of
release 2.1, with ``core_clk`` at 888.89 ps and ``rx_clk`` at 2,482.44 ps, and each width up to those limits then took
its stated length whole in 400 random conditions. Each width that cuts also did in 100 conditions with ``core_clk``
200 ppm slow and in 100 with it 200 ppm fast. The run record *Short lines at 100 Gb/s* gives the measured lengths,
derives the margin and lists the widths that were sampled rather than measured one by one.

When a configuration frame ends without error, its command enters a four-entry queue in frame order. A frame that
finds the queue full is dropped, and you must wait for the queue to drain before sending more than four configuration
frames back to back. At the head of the queue, ``OP_MAP`` writes its map entry in one
cycle. ``OP_STREAM`` waits until the FIFO has two free entries and then enters it as a command. While the queue holds a
command, later packets are dropped, so no packet overtakes a configuration change. With two free FIFO entries the
queue holds a command for one ``rx_clk`` cycle, for ``OP_MAP`` and ``OP_STREAM`` alike, and the next frame is decided
at its second beat at the earliest, so no packet is dropped behind a configuration frame, even one that follows it
with no idle cycle. Packets are dropped only while an ``OP_STREAM`` waits for room.

Registers
=========

The registers are written only by configuration frames and cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 38

   * - Register
     - Fields
     - Reset
     - Effect
   * - Stream map entry 0 to 31
     - enable (1), UDP port (16)
     - disabled (``rx_rst_n``)
     - A frame whose UDP destination port equals the port of an enabled entry goes to that entry's stream. Written by
       ``OP_MAP`` in ``rx_clk``.
   * - Stream settings 0 to 31
     - format (3), width (16), payload bytes (14), valid (1)
     - not valid (``core_rst_n``)
     - Written by ``OP_STREAM`` when its command leaves the FIFO. Also resets the stream's state: no open frame (its
       payload is dropped until a leader arrives), no hole, line 0, offset 0, no residue. Packets of a stream that is
       not valid are dropped.

Pixel format codes are 0 Mono8, 1 Mono10p, 2 Mono12p, 3 Mono10Packed and 4 Mono12Packed. Bayer formats use the code of
the Mono format of the same depth.

DMA beats
=========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``tdata[16i+15:16i]``
     - Pixel slot i (0 to 15), at line offset ``offset`` + i.
   * - ``tkeep[2i+1:2i]``
     - Both bits set for a valid slot. Valid slots form one contiguous range.
   * - ``tuser[4:0]``
     - Stream index.
   * - ``tuser[20:5]``
     - Line.
   * - ``tuser[36:21]``
     - Offset of slot 0 within the line, a multiple of 16.
   * - ``tuser[37]``
     - Frame start: set on every word beat at line 0, offset 0, and never on the frame-end beat. Its valid slots may
       start above slot 0, and a frame has more than one such beat when a placed or resent packet writes into that
       word.
   * - ``tuser[38]``
     - Line end: the beat holds the last pixel of its line.
   * - ``tuser[39]``
     - Frame end.
   * - ``tlast``
     - Last beat of a burst.

A burst is up to 8 beats of one stream in pixel order. A burst ends early at a jump in position (a gap, a resent or
cut packet), at the frame end or at an ``OP_STREAM`` of its stream, so its first and last beats may hold fewer than 16
pixels. A resent packet's last words are drained as a burst of their own when it ends, also while its frame is open,
so a following resent packet that continues the same word delivers the rest of that word in a beat of its own. A
packet that the tracker drops (another block, a duplicate, an out-of-order copy) ends no burst, whether or not it is
cut or bad. The frame-end beat is a burst of one beat with ``tkeep`` 0, ``tlast`` 1, frame end set and offset 0, and its
``tdata`` is not defined. Its line is the line of the stream's position, which is the end of the packet with the
highest ID that ended cleanly (one line back when that position is at offset 0), even when that packet completed no
pixel. It follows every beat of the frame delivered so far.

Within one stream, beats leave in pixel order, except that beats of placed and resent packets leave in arrival order.
Between streams the order is free. Every pixel of an accepted packet (neither dropped nor cut) is delivered exactly
once, with these exceptions:

* the pixels of a cut packet are delivered again, with the same values, when its resent copy arrives,
* the pixels of a second gap, and the pixels that straddle its two ends, are not delivered (see Collisions),
* the pixels of a hole still open when the next leader or an ``OP_STREAM`` of its stream arrives are not delivered,
* the pixels at line 65,536 and beyond are not delivered.

The line field ends at line 65,535. A packet that reaches the end of line 65,535 delivers its pixels up to that line
end, and no later pixel of its frame is delivered, whether its packets arrive in order, placed or resent. The frame-end
beat of such a frame carries line 65,535. A packet that would start at line 65,536 or beyond is dropped without a
request and leaves the position and the open burst as they were.

Resend requests
===============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``resend_data``
     - Field
   * - [23:0]
     - First packet ID.
   * - [47:24]
     - Last packet ID.
   * - [52:48]
     - Stream index.
   * - [63:53]
     - 0
   * - [79:64]
     - Block ID (low 16 bits).
   * - [127:80]
     - 0

Requests are made in the order in which their packets are found, each once:

* A gap that opens the hole (no hole open) requests [expected, ID - 1] when the packet after the gap has ended cleanly.
  A packet that is cut or bad therefore makes no request, and the next packet finds the gap again.
* A trailer whose ID is above the expected ID, with no hole open, requests [expected, ID - 1] at once.
* An out-of-order resent packet (first < ID <= last) requests [first, ID] when it has ended cleanly, also after the
  trailer while the hole is open.
* A gap found while a hole is open, after a payload packet or a trailer, is not requested.

Requests wait in a two-entry queue until taken. A command, or a descriptor that is not the next packet of the active
stream, waits until the queue has a place for a new request and for a request still waiting for its packet's end,
which holds the FIFO.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Accesses to one line-buffer bank in one cycle
     - A word write goes first, then a restore read (partial-word read-back), then a DMA read.
   * - Line-buffer write and DMA read on one bank
     - The write goes first and the read waits. The credits hold the FIFO until the reads have caught up. Every pixel
       is delivered, and only the rate drops.
   * - Restore read and the write of the command before it on one bank
     - The restore goes first. ``compact`` holds the write for one cycle, in which the restore command would have
       written and writes nothing. The stream's first use of the restored word comes at least 3 cycles after the
       restore command.
   * - Restore read and a DMA read on one bank
     - The restore goes first and the DMA read waits. The DMA side never reads a parked word, because it drains a word
       only after its final write.
   * - Parking a word and restoring it in the next command
     - No read is issued. The word stays in the accumulator.
   * - Two words of one line end in one half
     - They take consecutive slots, lie in opposite banks and are written in the same cycle.
   * - Final write of a word and its DMA read
     - The read can be issued in the cycle the write reaches the line buffer and reaches the macro after the write.
   * - Context write-back and lookup
     - The write-back wins the port and the lookup waits. A lookup and a write-back of one entry in one cycle return
       the written entry. A descriptor of the active stream ignores the lookup and uses ``core_fetch``'s registers.
   * - Slot credit and its stream becoming active or idle in one cycle
     - The credit is counted in the stream's record.
   * - Burst record with ``dma_out``'s 16-entry queue short of places
     - ``core_fetch`` issues a FIFO read only with four free places, and a close or frame-end record waits for one
       place, so no record is lost and the FIFO holds.
   * - Opened burst and its amend
     - The amend follows its opened record directly. The word that the amend makes last is not drained before the
       amend arrives, so ``tlast`` marks the true last beat.
   * - Configuration command and payload
     - The command enters the FIFO ahead of every later packet, and packets that arrive while it waits are dropped.
       The stream map and the stream settings change in packet order. A packet already in the FIFO is unpacked with
       the old settings.
   * - ``OP_STREAM`` for a stream with a partial word or burst
     - The partial word is written as final and the partial burst is drained, without a frame-end beat. The stream
       then starts from its reset state.
   * - Configuration frames with the queue full
     - The frame is dropped.
   * - Resent packet for a stream with an open hole
     - With the hole's first ID, it is placed and the hole advances or closes. With a later ID inside the hole, it is
       dropped and [first, ID] is requested. With any other ID below the expected one, it is a duplicate and dropped.
       These rules hold after the trailer while the hole is open.
   * - Second gap while a hole is open
     - Not requested, and the record keeps the first hole. The packets of the second gap and the pixels that straddle
       its two ends are lost. The packet that shows the gap is placed by its ID.
   * - Trailer gap while a hole is open
     - Not requested. The missing packets at the block end are lost.
   * - Leader with a hole open
     - The hole is abandoned and no further resend is requested for it.
   * - Two map entries with one port
     - The enabled entry with the lowest index wins. The other entry receives nothing while both are enabled.
   * - Payload packet while the FIFO is full
     - The packet is cut. Its last written entry is marked bad, its delivered pixels stay delivered, and it is
       requested again when the next packet of its stream arrives.
   * - Descriptor with fewer than two free FIFO entries
     - The whole packet is dropped.
   * - Resend request with the queue full
     - The descriptor or command waits, and the FIFO holds.

Resets at the ports
===================

While ``rx_rst_n`` is low, and until its synchronizer releases two or three ``rx_clk`` edges after it rises, every MAC
beat is dropped. The first beat after the release is taken as the first beat of a frame. The FIFO is empty and the stream map
and the configuration queue are cleared. The core side sees the reset from two or three ``core_clk`` edges after
``rx_rst_n`` falls to two or three after it rises. There the packet in flight ends as cut, a packet whose descriptor
is still being handled is dropped, and a command that ``core_fetch`` has already taken from its read pipeline is
completed, while one whose halves are still in flight is dropped with them. The DMA and resend ports carry on, and a beat already offered stays
valid until it is taken.

While ``core_rst_n`` is low, and until two or three ``core_clk`` edges after it rises, ``dma_axis_tvalid`` and
``resend_valid`` are low and ``dma_axis_tready`` and ``resend_ready`` are ignored. Every stream must be configured again with
``OP_STREAM``. The receive side sees the reset from two or three ``rx_clk`` edges after ``core_rst_n`` falls to two or
three after it rises. In that time the FIFO is empty, so the receive side drops the packet in flight, to its last
beat even when that comes after the release. The stream map is kept, and
the commands in the configuration queue when the receive side sees the reset enter the FIFO after it. A command that
leaves the queue in the two to three ``rx_clk`` cycles before that is lost with the FIFO's contents.

Each reset must be held low for at least 16 ``rx_clk`` periods (39.7 ns) with both clocks running.

``dma_axis_tvalid`` and ``resend_valid`` are low from the moment ``core_rst_n`` falls until the core side leaves
reset, with or without a clock, so no power-up value reaches the DMA engine or the resend port. Because they fall
at any phase of ``core_clk``, the DMA engine and the resend logic must be in reset whenever ``core_rst_n`` is low.
