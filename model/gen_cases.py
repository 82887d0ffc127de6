#!/usr/bin/env python3
# GVRX test case generator

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True

from gvrx_model import (
    Headers, ModelError, map_frame, stream_frame, config_frame, pixel_bits, ENTRY_BYTES,
    MONO8, MONO10P, MONO12P, MONO10PACKED, MONO12PACKED, READY_HIGH, READY_LOW, READY_RANDOM,
)
from case_writer import Case, ResetTiming, RESET_RX, RESET_CORE, RESET_CYCLES

SEED = 20240611


def port_of(stream):
    return 0xC000 + 16 * stream + 3


def full_steps(block):
    return ["L"] + list(range(1, block.count + 1)) + ["T"]


def send_step(case, block, step, idle=0, expect=None):
    """Send one step of a block: L leader, T trailer, k payload, ('bad', L, T or k) marked bad by the MAC."""
    case.idle(idle)
    bad = isinstance(step, tuple) and step[0] == "bad"
    number = step[1] if isinstance(step, tuple) else step
    if isinstance(number, int) and not 1 <= number <= block.count:
        raise ModelError("%s: block %d has no packet %d" % (case.name, block.block, number))
    if number == "L":
        result = case.send(block.leader(), bad=bad, block=block)
    elif number == "T":
        result = case.send(block.trailer(), bad=bad, block=block)
    else:
        result = case.send(block.payload(number), bad=bad, block=block)
    if expect is not None and result != expect:
        raise ModelError("%s: step %s of block %d gave %s, not %s" % (case.name, step, block.block, result, expect))
    return result


def send_block(case, block, steps=None, idle=0):
    results = []
    for step in steps or full_steps(block):
        results.append(send_step(case, block, step, idle))
    return results


def interleave(case, plans, idle=None):
    """Send several blocks packet by packet in turn; plans are (block, steps)."""
    queues = [(block, list(steps or full_steps(block))) for block, steps in plans]
    while any(steps for _, steps in queues):
        for block, steps in queues:
            if steps:
                send_step(case, block, steps.pop(0), idle() if idle else 0)


def height_for(width, pixels):
    return max(1, pixels // width)


# Sustained traffic of eight streams in every format

def case_workload(seed):
    rng = random.Random(seed)
    case = Case("workload", seed, rng)
    setups = [
        (0, MONO8, 1024, 1464, Headers()),
        (5, MONO10P, 1000, 1466, Headers(vlan=0x0123)),
        (9, MONO12P, 640, 4001, Headers(extended=True, block_high=0x0A0B0C0D0E0F)),
        (13, MONO10PACKED, 800, 1501, Headers(ip_options=2)),
        (18, MONO12PACKED, 512, 8999, Headers(vlan=0x0FFE, extended=True, id_high=0x5A)),
        (22, MONO8, 333, 997, Headers(trailing=4)),
        (27, MONO8, 2048, 8964, Headers()),
        (31, MONO8, 100, 555, Headers(ip_options=1, trailing=7)),
    ]
    for stream, fmt, width, payload, headers in setups:
        case.configure(stream, fmt, width, payload, port_of(stream), vlan=headers.vlan)
    case.tready(READY_RANDOM, 96, 3)
    for frame in range(2):
        plans = []
        for stream, fmt, width, payload, headers in setups:
            height = height_for(width, rng.randrange(5000, 9000))
            block = case.block(port_of(stream), fmt, width, height, payload, headers)
            plans.append((block, None))
        interleave(case, plans, idle=lambda: rng.choice((0, 1, 1, 2)))
    case.end()
    return case


# Peak rate: bursts of six back-to-back 1,464-byte Mono8 packets at 1.6 ns

def case_peak(seed):
    rng = random.Random(seed)
    case = Case("peak", seed, rng, rx_period_ps=1600.0)
    stream = 3
    case.configure(stream, MONO8, 976, 1464, port_of(stream))
    case.tready(READY_HIGH)
    for burst in range(3):
        block = case.block(port_of(stream), MONO8, 976, 9, 1464)
        send_step(case, block, "L")
        case.idle(24)
        case.mark_start(burst, stream)
        for packet_id in range(1, 7):
            send_step(case, block, packet_id, expect="in order")
        case.mark_end(burst, stream, 6 * 1464)
        send_step(case, block, "T")
        case.wait()
    case.end()
    return case


# Every format, back-to-back packets of one stream, payloads not a multiple of the pixel, trailing bytes

def case_formats(seed):
    rng = random.Random(seed)
    case = Case("formats", seed, rng)
    setups = [
        (2, MONO8, 200, 1001, 2400, 0),
        (6, MONO10P, 320, 1466, 3200, 0),
        (11, MONO12P, 256, 37, 1024, 0),
        (14, MONO10PACKED, 160, 8999, 6400, 0),
        (17, MONO12PACKED, 96, 301, 1920, 0),
        (21, MONO8, 48, 5, 192, 0),
        (26, MONO8, 1000, 8964, 12000, 0),
        (30, MONO8, 17, 2, 34, 0),
        (8, MONO10P, 40, 3, 240, 0),
        (19, MONO12P, 16, 2, 32, 0),
        (24, MONO12PACKED, 64, 7, 320, 0),
        (1, MONO10PACKED, 33, 11, 330, 0),
        (13, MONO12P, 208, 1006, 2600, 0),
        (27, MONO10PACKED, 100, 1022, 1500, 0),
        (22, MONO10P, 128, 701, 1280, 40),
        (9, MONO8, 64, 300, 960, 33),
    ]
    for stream, fmt, width, payload, pixels, trailing in setups:
        bits = pixel_bits(fmt)
        if bits != 8 and (8 * payload) % bits == 0:
            raise ModelError("payload is a multiple of the pixel")
        case.configure(stream, fmt, width, payload, port_of(stream))
        for frame in range(2):
            block = case.block(port_of(stream), fmt, width, height_for(width, pixels), payload,
                               Headers(trailing=trailing))
            send_block(case, block)
        case.idle(4)

    # Packets of one half entry or less, each ending inside a pixel, with a few idle cycles between them, so that
    # the FIFO runs empty while a residue waits for the next packet. The 13- and 14-byte payloads in 12 bits give
    # halves of 9 whole pixels.
    stream = 25
    for fmt, payload in ((MONO10P, 7), (MONO12P, 13), (MONO12PACKED, 14), (MONO10PACKED, 9), (MONO8, 3)):
        case.configure(stream, fmt, 16, payload, port_of(stream))
        block = case.block(port_of(stream), fmt, 16, 8, payload)
        for step in full_steps(block):
            send_step(case, block, step, idle=rng.choice((1, 2, 3, 5, 8)))
        case.idle(4)
    case.end()
    return case


# Gaps, resends, bad frames and second holes in 10p, 12p and the legacy formats

def case_gaps(seed):
    rng = random.Random(seed)
    case = Case("gaps", seed, rng)
    streams = {
        4: (MONO10P, 500, 1466),
        12: (MONO12P, 400, 1465),
        20: (MONO12PACKED, 150, 301),
        28: (MONO10PACKED, 90, 1001),
        16: (MONO12P, 480, 1460),
    }
    for stream, (fmt, width, payload) in streams.items():
        case.configure(stream, fmt, width, payload, port_of(stream))
    case.rready(READY_RANDOM, 70, 12)

    # frames two cycles apart, at about the 100GbE line rate, so that the divider holds fit in the FIFO
    def send(b, steps=None):
        send_block(case, b, steps, idle=2)

    def block(stream, packets, exact=False):
        fmt, width, payload = streams[stream]
        pixels = packets * 8 * payload // pixel_bits(fmt)
        height = height_for(width, pixels)
        if exact:
            while (height * width * pixel_bits(fmt) + 8 * payload - 1) // (8 * payload) < packets:
                height += 1
        return case.block(port_of(stream), fmt, width, height, payload)

    def expect(b, steps):
        """Send (step, result) pairs, each result checked against the model."""
        for step, result in steps:
            send_step(case, b, step, idle=2, expect=result)

    # single loss, resend before the trailer
    b = block(4, 8)
    send(b, ["L", 1, 2, 4, 5, 3, 6] + list(range(7, b.count + 1)) + ["T"])

    # late resend after the trailer, then the next frame
    b = block(12, 7)
    n = b.count
    send(b, ["L"] + [k for k in range(1, n + 1) if k != 4] + ["T", 4])
    b = block(12, 4)
    send(b)

    # two packets lost in a row, resent in order
    b = block(4, 8)
    send(b, ["L", 1, 2, 5, 6, 3, 4] + list(range(7, b.count + 1)) + ["T"])

    # out-of-order resend, then the right order
    b = block(12, 8)
    send(b, ["L", 1, 2, 5, 6, 4, 3, 4] + list(range(7, b.count + 1)) + ["T"])

    # second hole while the first is open: not requested, its pixels lost; a later first hole is requested again
    b = block(4, 12)
    expect(b, [("L", "leader"), (1, "in order"), (3, "placed"), (4, "in order"), (6, "second gap"),
               (7, "in order"), (2, "resent"), (5, "duplicate"), (8, "in order"), (10, "placed"), (9, "resent")])
    send(b, list(range(11, b.count + 1)) + ["T"])

    # bad frames in order, resent later
    b = block(12, 8)
    send(b, ["L", 1, 2, ("bad", 3), 4, 5, 3, ("bad", 6), 7, 6] + list(range(8, b.count + 1)) + ["T"])

    # late resend in 10p, then the next frame
    b = block(4, 6)
    send(b, ["L"] + [k for k in range(1, b.count + 1) if k != 3] + ["T", 3])

    # first packet lost, and last packet lost
    b = block(4, 6)
    send(b, ["L", 2, 3, 1] + list(range(4, b.count)) + ["T"])

    # open hole abandoned by the next leader, its resend then stale
    a = block(12, 5)
    send(a, ["L", 1, 3] + list(range(4, a.count + 1)) + ["T"])
    b = block(12, 5)
    send(b, ["L", 1])
    send_step(case, a, 2, idle=2, expect="stale")
    send(b, list(range(2, b.count + 1)) + [2, "T"])

    # legacy formats with odd payloads, gaps and resends, requests taken at once
    case.rready(READY_HIGH)
    b = block(20, 13)
    send(b, ["L", 1, 3, 4, 2, 5, 7, 8, 9, 6, ("bad", 10), 11, 10] + list(range(12, b.count + 1)) + ["T"])
    b = block(28, 8)
    send(b, ["L", 1, 2, 4, 3, 6] + list(range(7, b.count + 1)) + ["T", 5])
    b = block(28, 4)
    send(b)

    # two streams with holes interleaved (requests taken at once)
    c = block(20, 6)
    d = block(4, 6)
    interleave(case, idle=lambda: 2, plans=[(c, ["L", 1, 2, 4, 5, 3, 6] + list(range(7, c.count + 1)) + ["T"]),
                      (d, ["L", 2, 1, 3, 5, 6, 4] + list(range(7, d.count + 1)) + ["T"])])
    case.rready(READY_RANDOM, 70, 12)

    # two streams alternating packet by packet one cycle apart, so that each descriptor loads its stream just
    # before its check, and a second pair of frames whose leaders follow a stream switch
    case.rready(READY_HIGH)
    for _ in range(2):
        c = block(20, 6)
        d = block(12, 4)
        interleave(case, idle=lambda: 1, plans=[(c, ["L", 1, 3, 2] + list(range(4, c.count + 1)) + ["T"]),
                                                 (d, ["L", 2, 1] + list(range(3, d.count + 1)) + ["T"])])
    case.rready(READY_RANDOM, 70, 12)

    # resent packet cut, then a later one out of order: [first, ID] is requested again
    b = block(4, 5, exact=True)
    if b.count != 5:
        raise ModelError("out-of-order block has %d packets" % b.count)
    expect(b, [("L", "leader"), (1, "in order"), (4, "placed"), (5, "in order"), (("bad", 2), "bad"),
               (3, "out of order"), (2, "resent"), (3, "resent"), ("T", "trailer")])

    # last packet cut: the trailer requests it, and its resend follows the frame-end beat
    b = block(12, 6)
    n = b.count
    expect(b, [("L", "leader")] + [(k, "in order") for k in range(1, n)] +
           [(("bad", n), "bad"), ("T", "trailer"), (n, "resent")])

    # resent packet directly followed by the next new packet, 12p with 1,460-byte payloads
    b = block(16, 8)
    expect(b, [("L", "leader"), (1, "in order"), (3, "placed"), (2, "resent"), (4, "in order")])
    send(b, list(range(5, b.count + 1)) + ["T"])

    # placed and resent packets marked bad commit nothing and request nothing
    b = block(20, 10)
    expect(b, [("L", "leader"), (1, "in order"), (("bad", 3), "bad"), (4, "placed"), (5, "in order"),
               (("bad", 2), "bad"), (2, "resent"), (3, "resent")])
    send(b, list(range(6, b.count + 1)) + ["T"])

    # trailers without their open frame are dropped, and the next leader closes the open frame
    a = block(28, 3)
    b = block(28, 3)
    c = block(28, 3)
    expect(a, [("L", "leader")] + [(k, "in order") for k in range(1, a.count + 1)] + [(("bad", "T"), "dropped")])
    expect(b, [(("bad", "L"), "dropped"), (1, "stale"), (2, "stale"), ("T", "dropped")])
    expect(c, [("L", "leader")] + [(k, "in order") for k in range(1, c.count + 1)] +
           [("T", "trailer"), ("T", "dropped")])

    # resend_ready low across the gaps of two streams: both requests wait in the queue, a third stream's
    # leader waits for a place with the FIFO holding, and the requests leave in order once ready rises
    case.rready(READY_LOW)
    e = block(20, 5)
    f = block(28, 4)
    g = block(4, 3)
    expect(e, [("L", "leader"), (1, "in order"), (3, "placed")])
    expect(f, [("L", "leader"), (1, "in order"), (3, "placed")])
    expect(g, [("L", "leader")])
    case.rready(READY_HIGH, after=30)
    send(e, [4, 2] + list(range(5, e.count + 1)) + ["T"])
    send(f, [2] + list(range(4, f.count + 1)) + ["T"])
    send(g, list(range(1, g.count + 1)) + ["T"])
    case.wait(quiet=200)
    placed_cut_at_marker(case)
    case.end()
    return case


def fifo_entries(block, packet_id):
    """FIFO entries that a payload packet takes when it is written whole: its descriptor and its payload."""
    return 1 + -(-len(block.chunk(packet_id)) // ENTRY_BYTES)


def placed_cut_at_marker(case):
    """A placed 12p packet whose descriptor takes the last entry before the reserve, so that its first payload
    entry is the marker. Two requests on a stalled resend port fill the request queue, and the next stream's
    leader then waits for a place with the FIFO read stopped after it. Its packets fill the FIFO to two free
    entries before the placed packet arrives."""
    placed, first, second, holder = 0, 1, 2, 3
    case.configure(placed, MONO12P, 200, 200, port_of(placed))
    for stream in (first, second):
        case.configure(stream, MONO8, 64, 32, port_of(stream))
    case.configure(holder, MONO8, 4096, 800, port_of(holder))
    a = case.block(port_of(placed), MONO12P, 200, 10, 200)
    b = case.block(port_of(first), MONO8, 64, 4, 32)
    c = case.block(port_of(second), MONO8, 64, 4, 32)
    d = case.block(port_of(holder), MONO8, 4096, 1, 800, size=896)

    def expect(block, steps):
        for step, result in steps:
            send_step(case, block, step, idle=2, expect=result)

    expect(a, [("L", "leader"), (1, "in order")])
    case.idle(100)

    # fill the request queue, then stop the FIFO read at the holder's leader
    case.rready(READY_LOW)
    expect(b, [("L", "leader"), (1, "in order"), (3, "placed")])
    expect(c, [("L", "leader"), (1, "in order"), (3, "placed")])
    expect(d, [("L", "leader"), (1, "in order"), (2, "in order")])
    if fifo_entries(d, 1) + fifo_entries(d, 2) != 30:
        raise ModelError("gaps: the holder's packets do not leave exactly two free FIFO entries")

    # the placed packet's descriptor takes the last entry but the reserve, and its first payload entry the marker
    case.idle(2)
    if case.send(a.payload(3), block=a, cut=0) != "bad":
        raise ModelError("gaps: the placed packet at the marker is not cut")
    case.rready(READY_HIGH, after=30)
    case.idle(200)

    # the next packet finds the gap [2, 3] again
    expect(d, [("T", "trailer")])
    expect(a, [(4, "placed"), (2, "resent"), (3, "resent")])
    send_block(case, a, list(range(5, a.count + 1)) + ["T"], idle=2)
    send_block(case, b, [2] + list(range(4, b.count + 1)) + ["T"], idle=2)
    send_block(case, c, [2] + list(range(4, c.count + 1)) + ["T"], idle=2)


# Long and random DMA stalls with short lines

def case_stalls(seed):
    rng = random.Random(seed)
    case = Case("stalls", seed, rng)
    setups = [
        (7, MONO8, 40, 1000),
        (15, MONO10P, 17, 733),
        (23, MONO8, 16, 256),
        (29, MONO12P, 24, 499),
    ]
    for stream, fmt, width, payload in setups:
        case.configure(stream, fmt, width, payload, port_of(stream))

    # random stalls on sparse traffic
    case.tready(READY_RANDOM, 70, 10)
    plans = []
    for stream, fmt, width, payload in setups:
        block = case.block(port_of(stream), fmt, width, height_for(width, 3000), payload)
        plans.append((block, None))
    interleave(case, plans, idle=lambda: rng.randrange(100, 160))
    case.wait()

    # long stalls while a backlog that fits in the FIFO builds up, then drained at full rate
    for stream, fmt, width, payload in setups[:3]:
        block = case.block(port_of(stream), fmt, width, height_for(width, 8 * 512 // pixel_bits(fmt)), 256)
        case.send(stream_frame(stream, fmt, width, 256))
        case.idle(16)
        case.tready(READY_LOW)
        send_block(case, block)
        case.idle(300)
        case.tready(READY_HIGH)
        case.wait()

    # DMA ready about half the time under back-to-back packets, so that the FIFO runs full and each write takes an
    # entry that the reader has just freed. Packets cut at full are requested again. A trailer dropped at full
    # leaves the last words open, and the stream-settings command drains them inside the window.
    case.begin_loose(check_resends=True)
    case.tready(READY_RANDOM, 55, 4)
    stream, fmt, width, _ = setups[0]
    send_block(case, case.block(port_of(stream), fmt, width, height_for(width, 12000), 256))
    case.tready(READY_HIGH)
    case.idle(100)
    case.send(stream_frame(stream, fmt, width, 256))
    case.idle(16)
    case.wait(quiet=600)

    # random stalls at full rate on one stream of short lines
    case.tready(READY_RANDOM, 80, 6)
    stream, fmt, width, payload = setups[0]
    case.send(stream_frame(stream, fmt, width, payload))
    case.idle(16)
    block = case.block(port_of(stream), fmt, width, height_for(width, 4000), payload)
    send_block(case, block, idle=rng.randrange(20, 30))
    case.tready(READY_HIGH)
    case.wait(quiet=200)
    placed_cut_by_stall(case)
    case.end()
    return case


def placed_cut_by_stall(case, packets=20):
    """Placed 12p packets, each starting inside a pixel, that meet a FIFO filled by DMA back-pressure alone. A Mono8
    stream runs out of slot credits with tready low and stops the FIFO read at an entry boundary. Where it stops
    is not specified, so the free entries left are not known, and every packet after it takes two entries. The
    first placed packet to find exactly two free entries is cut before its first payload entry. A run with one
    more single-entry frame ahead of the placed packets covers the other parity, and loose windows check what
    is delivered."""
    placed, back, spare = 12, 4, 30
    case.configure(placed, MONO12P, 200, 32, port_of(placed))
    case.configure(back, MONO8, 1024, 32, port_of(back))
    case.send(map_frame(spare, port_of(spare), 1))
    case.idle(16)
    spare_block = case.block(port_of(spare), MONO8, 64, 1, 32)
    for extra in (0, 1):
        case.begin_loose(check_resends=True)
        a = case.block(port_of(placed), MONO12P, 200, 6, 32)
        b = case.block(port_of(back), MONO8, 1024, 1, 32, size=32 * packets)
        send_block(case, a, ["L", 1], idle=2)
        case.idle(40)
        case.tready(READY_LOW)
        send_block(case, b, ["L"] + list(range(1, packets + 1)), idle=2)
        case.idle(40)
        for _ in range(extra):
            send_step(case, spare_block, "L", idle=2)

        # IDs three apart, so that no packet starts on a pixel boundary
        send_block(case, a, list(range(3, 3 * 16 + 1, 3)), idle=2)
        case.idle(40)
        case.tready(READY_HIGH)

        # The trailers come once the FIFO has drained, and the quiet time outlasts that idle time, so that their
        # frame ends fall inside the window.
        case.idle(300)
        send_block(case, a, ["T"], idle=2)
        send_block(case, b, ["T"], idle=2)
        case.wait(quiet=1500)


# Two streams interleaved, packets ending inside a word

def case_interleave(seed):
    rng = random.Random(seed)
    case = Case("interleave", seed, rng)
    pairs = [
        ((3, MONO8, 1000, 8964, 27000), (7, MONO8, 1000, 8964, 27000)),
        ((3, MONO10P, 1000, 1464, 12000), (7, MONO10P, 1000, 1464, 12000)),
        ((3, MONO8, 1000, 8964, 18000), (7, MONO10P, 1000, 1464, 9000)),
    ]
    for first, second in pairs:
        plans = []
        for stream, fmt, width, payload, pixels in (first, second):
            case.configure(stream, fmt, width, payload, port_of(stream))
            block = case.block(port_of(stream), fmt, width, height_for(width, pixels), payload)
            plans.append((block, None))
        interleave(case, plans)
        case.wait()
    case.wait(quiet=200)
    short_line_turns(case)
    case.end()
    return case


def short_line_turns(case, setups=None, idle=20):
    """Two streams taking turns packet by packet, well below the MAC rate, one of them with lines under 20 pixels,
    each pair followed by a frame of a third stream."""
    first, second, third = 1, 2, 3
    partner = (MONO8, 64, 64, 640)
    setups = setups or [(MONO8, 16, 90, 900), (MONO8, 19, 90, 900), (MONO10P, 16, 90, 720), (MONO12P, 19, 45, 300)]
    case.configure(third, MONO8, 100, 1000, port_of(third))
    for fmt, width, payload, pixels in setups:
        plans = []
        for stream, (fmt_of, width_of, payload_of, pixels_of) in ((first, (fmt, width, payload, pixels)),
                                                                   (second, partner)):
            case.configure(stream, fmt_of, width_of, payload_of, port_of(stream))
            size = pixels_of * pixel_bits(fmt_of) // 8
            block = case.block(port_of(stream), fmt_of, width_of, -(-pixels_of // width_of), payload_of, size=size)
            plans.append((block, None))
        interleave(case, plans, idle=lambda: idle)
        case.wait()
        send_block(case, case.block(port_of(third), MONO8, 100, 20, 1000))
        case.wait()


# Configuration frames during FIFO overflow, map changes and dropped frames

def case_config(seed):
    rng = random.Random(seed)
    case = Case("config", seed, rng)
    a, b, c, d, e = 1, 2, 4, 5, 6
    port_b_new = 0xD001
    port_c = 0xD002
    port_x = 0xD003
    case.configure(a, MONO8, 512, 1464, port_of(a))
    case.configure(b, MONO10P, 100, 500, port_of(b))
    case.configure(d, MONO8, 64, 256, port_of(d))
    case.send(stream_frame(e, MONO12P, 128, 1000))
    case.idle(16)

    # frames that must be dropped or ignored, between good packets
    block = case.block(port_of(a), MONO8, 512, 8, 1464)
    send_step(case, block, "L")
    send_step(case, block, 1)
    junk = bytes(rng.randrange(256) for _ in range(1464))
    faults = [
        dict(ethertype=0x86DD), dict(corrupt_checksum=True), dict(flags=0x1),
        dict(fragment=5), dict(protocol=6), dict(version=6),
    ]
    for fault in faults:
        case.idle(2)
        result = case.send(block.payload(2, data=junk, **fault), block=block)
        if result != "drop":
            raise ModelError("fault %s not dropped" % fault)
    case.idle(2)
    if case.send(block.payload(2, data=junk, kind=4), block=block) != "drop":
        raise ModelError("format 4 not dropped")
    send_step(case, block, 2, idle=2, expect="in order")
    send_step(case, block, 3, expect="in order")
    junk_block = case.block(0xBEEF, MONO8, 512, 8, 1464)
    case.send(junk_block.payload(1))
    case.idle(4)

    # configuration frames that must be ignored
    case.send(stream_frame(a, MONO12P, 64, 100), bad=True)
    case.idle(16)
    case.send(map_frame(a, port_of(a), 0), bad=True)
    case.idle(16)
    case.send(config_frame(0x03, a, MONO10P, 64, 100))
    case.idle(16)
    case.send(config_frame(0x82, a, MONO10P, 64, 100))
    case.idle(16)
    send_block(case, block, list(range(4, block.count + 1)) + ["T"])

    # a second entry on one port: the lower index wins, then the higher when it is disabled
    case.send(map_frame(e, port_of(a), 1))
    case.idle(16)
    block = case.block(port_of(a), MONO8, 512, 4, 1464)
    send_block(case, block)
    case.send(map_frame(a | 0xE0, port_of(a), 0x02, vlan=0x0042))
    case.idle(16)
    block = case.block(port_of(a), MONO12P, 128, 20, 1000)
    send_block(case, block)
    case.send(map_frame(a, port_of(a), 0x03))
    case.idle(16)

    # a mapped stream without settings drops its packets
    case.send(map_frame(9, 0xD009, 1))
    case.idle(16)
    block = case.block(0xD009, MONO8, 64, 4, 256)
    send_block(case, block)
    case.send(stream_frame(b | 0x40, 0xF9, 100, 500))
    case.idle(16)
    block = case.block(port_of(b), MONO10P, 100, 10, 500)
    send_block(case, block)
    case.wait()

    # overflow with the DMA stalled, with four queued commands and a fifth that is dropped
    case.begin_loose(check_resends=True)
    case.tready(READY_LOW)
    block = case.block(port_of(a), MONO8, 512, 34, 1464)
    send_block(case, block, ["L", 1, 2, 3, 4])
    case.send(stream_frame(b, MONO12P, 200, 700))
    case.send(map_frame(b, port_b_new, 1))
    case.send(stream_frame(c, MONO10PACKED, 90, 1001))
    case.send(map_frame(c, port_c, 1))
    case.send(map_frame(d, port_x, 1), apply=False)
    send_block(case, block, [5, 6])
    case.idle(4)
    case.tready(READY_HIGH)
    case.idle(150)
    send_block(case, block, list(range(7, block.count + 1)) + ["T"])
    case.idle(100)
    case.send(stream_frame(a, MONO8, 512, 1464))
    case.idle(16)
    case.wait(quiet=600)

    # the queued commands took effect, the dropped one did not
    send_block(case, case.block(port_b_new, MONO12P, 200, 12, 700))
    send_block(case, case.block(port_of(b), MONO12P, 200, 4, 700))
    send_block(case, case.block(port_c, MONO10PACKED, 90, 20, 1001))
    send_block(case, case.block(port_x, MONO8, 64, 8, 256))
    send_block(case, case.block(port_of(d), MONO8, 64, 8, 256))
    send_block(case, case.block(port_of(a), MONO8, 512, 6, 1464))

    # Stream settings on both sides of each range edge. Every dropped frame is followed by traffic that its
    # values would change, and every taken one by traffic in its new settings.
    def settings(stream, field2, width, payload, expect, vlan=None, idle=16):
        result = case.send(stream_frame(stream, field2, width, payload, vlan))
        if result != expect:
            raise ModelError("config: settings %02x %d %d of stream %d gave %s, not %s" %
                             (field2, width, payload, stream, result, expect))
        case.idle(idle)

    def frame_of(stream, fmt, width, payload, pixels, order=None):
        block = case.block(port_of(stream), fmt, width, height_for(width, pixels), payload)
        steps = None if order is None else order + list(range(len(order), block.count + 1)) + ["T"]
        if send_block(case, block, steps)[-1] != "trailer":
            raise ModelError("config: frame of stream %d not taken" % stream)

    # format codes 5 to 7 dropped, one with bits 7:3 set behind a VLAN tag, and 4 taken
    f = 10
    case.configure(f, MONO10P, 40, 101, port_of(f))
    for field2, vlan in ((5, None), (0xFE, 0x0042), (7, None)):
        settings(f, field2, 40, 101, "out of range", vlan)
        frame_of(f, MONO10P, 40, 101, 400)
    settings(f, MONO12PACKED, 40, 101, "stream")
    frame_of(f, MONO12PACKED, 40, 101, 400)

    # width 15 dropped, 16 taken
    settings(f, MONO12PACKED, 15, 101, "out of range")
    frame_of(f, MONO12PACKED, 40, 101, 400)
    settings(f, MONO12PACKED, 16, 101, "stream")
    frame_of(f, MONO12PACKED, 16, 101, 400)

    # The payload size only shows where a packet after a gap is placed, so every frame here has one. Payload 1 is
    # dropped inside an open frame, whose next packet follows at once and must be placed.
    g = 11
    case.configure(g, MONO10P, 64, 333, port_of(g))
    block = case.block(port_of(g), MONO10P, 64, 30, 333)
    send_block(case, block, ["L", 1])
    settings(g, MONO10P, 64, 1, "out of range", idle=0)
    send_step(case, block, 3, expect="placed")
    send_block(case, block, [2] + list(range(4, block.count + 1)) + ["T"])

    # Payload 2 taken, 9,001 dropped, 9,000 taken, 16,386 dropped (2 when cut to 14 bits). The gaps in 2-byte
    # packets are placed past the first word of the line.
    late_gap = ["L"] + list(range(1, 19)) + [20, 19]
    settings(g, MONO10P, 64, 2, "stream")
    frame_of(g, MONO10P, 64, 2, 64, late_gap)
    settings(g, MONO10P, 64, 9001, "out of range")
    frame_of(g, MONO10P, 64, 2, 64, late_gap)
    settings(g, MONO10P, 64, 9000, "stream")
    frame_of(g, MONO10P, 64, 9000, 9000, ["L", 2, 1])
    settings(g, MONO10P, 64, 16386, "out of range")
    frame_of(g, MONO10P, 64, 9000, 9000, ["L", 2, 1])

    # a mapped stream that was never configured stays not valid
    for field2, width, payload in ((5, 64, 256), (7, 64, 256), (MONO8, 15, 256), (MONO8, 64, 1), (MONO8, 64, 9001),
                                   (MONO8, 64, 16386)):
        settings(9, field2, width, payload, "out of range")
        results = send_block(case, case.block(0xD009, MONO8, 64, 4, 256))
        if set(results) != {"invalid"}:
            raise ModelError("config: stream 9 took a frame after settings %02x %d %d" % (field2, width, payload))

    # End on a delivered frame, because the bench ends its run once the outputs have been quiet, and a frame of
    # stream 9 still in flight would not be seen.
    frame_of(f, MONO12PACKED, 16, 101, 64)
    case.end()
    return case


# Resets in mid-traffic: rx alone, core alone, both

def reset_case(name, seed, which):
    rng = random.Random(seed)
    case = Case(name, seed, rng)
    setups = [
        (0, MONO8, 256, 1000, 3000),
        (9, MONO10P, 100, 733, 1500),
        (20, MONO12PACKED, 64, 301, 1000),
    ]

    ports = {stream: port_of(stream) for stream, _, _, _, _ in setups}
    moved = setups[0][0]

    def configure_all(mapped=()):
        for stream, fmt, width, payload, _ in setups:
            if stream in mapped:
                case.send(stream_frame(stream, fmt, width, payload))
                case.idle(16)
            else:
                case.configure(stream, fmt, width, payload, ports[stream])

    def blocks(sizes=None):
        sizes = sizes or [n for _, _, _, _, n in setups]
        return [case.block(ports[s], f, w, height_for(w, n), p) for (s, f, w, p, _), n in zip(setups, sizes)]

    def first_access():
        """Move the first stream to a new port with a frame whose first beat comes in the first rx_clk cycle
        after the synchronizers release; only that frame maps the port, so the stream's next block shows it."""
        ports[moved] += 1
        case.send(map_frame(moved, ports[moved], 1))
        case.idle(40)
        configure_all(mapped=(moved,))

    configure_all()
    interleave(case, [(block, None) for block in blocks()])
    case.wait()

    # reset inside a long payload frame, at the last beat of a frame, and inside a leader, each with a resend
    # request held on its port
    for round_number in range(3):
        case.begin_loose()
        case.rready(READY_LOW)
        first, second, third = blocks()
        if round_number < 2:
            interleave(case, [(first, ["L", 1]), (second, ["L", 1]), (third, ["L", 2, 3])])
        else:
            interleave(case, [(first, ["L", 2, 3]), (second, ["L", 1])])
        case.tready(READY_LOW)
        if round_number == 0:
            frame = first.payload(2)
            beats = (len(frame) + 31) // 32
            case.send(frame, block=first, reset_at=beats - 10, reset_which=which)
        elif round_number == 1:
            send_step(case, second, 2)
            frame = second.payload(3)
            case.send(frame, block=second, reset_at=(len(frame) + 31) // 32 - 1, reset_which=which)
        else:
            send_step(case, second, 2)
            case.send(third.leader(), block=third, reset_at=1, reset_which=which)
        # the synchronizers drop both beats of this frame, which come on the two release edges
        case.send(map_frame(setups[0][0], port_of(setups[0][0]), 1), apply=False)
        first_access()
        case.wait(quiet=600)

        # traffic after the reset, with a gap so that a request follows it too
        first, second, third = blocks()
        interleave(case, [(first, ["L", 1, 3, 2, "T"]), (second, None), (third, None)],
                   idle=lambda: rng.randrange(0, 3))
        case.wait()

    # reset with the DMA port running, while a frame of a fourth stream has paused inside an opened burst whose
    # words have all drained; a receive reset then cuts the packet and amends that burst
    flow_stream = 3
    case.begin_loose()
    case.tready(READY_HIGH)
    case.configure(flow_stream, MONO8, 256, 1024, port_of(flow_stream))
    block = case.block(port_of(flow_stream), MONO8, 256, 16, 1024)
    send_block(case, block, ["L", 1])
    case.send(block.payload(2), block=block, reset_at=21, reset_which=which, reset_pause=40, reset_ready=True)
    case.idle(2)
    first_access()
    case.configure(flow_stream, MONO8, 256, 1024, port_of(flow_stream))
    case.wait(quiet=600)
    send_block(case, case.block(port_of(flow_stream), MONO8, 256, 8, 1024))
    case.wait()

    # a stream-settings command as the last FIFO entry before the reset: after a core reset its stream is not
    # configured, and its next frame is dropped
    spare_stream = 5
    case.begin_loose()
    case.send(map_frame(spare_stream, port_of(spare_stream), 1))
    case.idle(16)
    case.send(stream_frame(spare_stream, MONO8, 64, 256))
    case.reset(which, pause=12)
    case.idle(2)
    first_access()
    case.wait(quiet=600)
    send_block(case, case.block(port_of(spare_stream), MONO8, 64, 8, 256))
    first, second, third = blocks()
    interleave(case, [(first, None), (second, None), (third, None)])
    case.wait()

    # Sweep the reset pins across an rx_clk cycle, an eighth of a core_clk period apart for the release and in
    # another order for the assertion. Two requests wait on a stalled resend port, so that the third stream's
    # placed packet waits for room with the FIFO holding. A core reset toggles both ready inputs, and every third
    # one falls as a stream-settings command arrives, which a core reset alone leaves queued.
    steps = 21
    sizes = (2304, 800, 448)
    for step in range(steps):
        timing = ResetTiming(assert_ps=50 + (8 * step % steps) * 111, release_ps=50 + step * 111,
                             ready_random=True)
        case.begin_loose()
        case.rready(READY_LOW)
        first, second, third = blocks(sizes)
        interleave(case, [(first, ["L", 1, 3]), (second, ["L", 2]), (third, ["L"])])
        if step % 3 == 0:
            case.send(stream_frame(spare_stream, MONO8, 64, 256), reset_at=0, reset_which=which,
                      reset_timing=timing)
        else:
            frame = third.payload(2)
            beats = (len(frame) + 31) // 32
            case.send(frame, block=third, reset_at=1 + step % (beats - 1), reset_which=which,
                      reset_ready=step % 2 == 1, reset_timing=timing)
        case.send(map_frame(setups[0][0], port_of(setups[0][0]), 1), apply=False)
        first_access()
        case.wait(quiet=300)

        # every stream whole again, and the spare one as its settings left it
        first, second, third = blocks(sizes)
        interleave(case, [(first, ["L", 1, 3, 2, "T"]), (second, None), (third, None)])
        send_block(case, case.block(port_of(spare_stream), MONO8, 64, 4, 256))
        case.wait()
    if which == RESET_CORE:
        core_reset_inside_packet(case)
    elif which == RESET_RX:
        rx_reset_behind_command(case)
        rx_reset_around_commands(case)
    case.end()
    return case


def core_reset_inside_packet(case, reset_beat=125):
    """A core reset inside a 9,000-byte packet of 283 beats, released at about beat 143 while the rest of the
    packet still arrives. A request waits on the stalled resend port and is lost with the queue. Only the
    pixels of the entries written before the reset may be delivered, and nothing is offered until the streams
    are configured again. The packet is followed at once by the next packet of its block, new stream settings
    and one more packet of the block. Both packets must be dropped without a request."""
    stream, partner, gapped = 7, 13, 17
    case.tready(READY_HIGH)
    case.rready(READY_HIGH)
    case.configure(stream, MONO8, 1024, 9000, port_of(stream))
    case.configure(partner, MONO10P, 200, 1466, port_of(partner))
    case.configure(gapped, MONO8, 64, 256, port_of(gapped))

    # request a trailer gap on the stalled resend port, and let its frame drain
    case.rready(READY_LOW)
    block = case.block(port_of(gapped), MONO8, 64, 8, 256)
    send_block(case, block, ["L", 1, "T"])
    case.idle(200)

    # reset inside packet 1 and send its last beats after the release
    held = case.block(port_of(stream), MONO8, 1024, 26, 9000)
    send_step(case, held, "L")
    frame = held.payload(1)
    if (len(frame) + 31) // 32 - reset_beat < 2 * RESET_CYCLES:
        raise ModelError("reset_core: the packet ends too soon after the release")
    case.send(frame, block=held, reset_at=reset_beat, reset_which=RESET_CORE, reset_ready=True,
              reset_strict=True)

    # send a packet, new settings and a packet of the same block right behind it
    for frame, expect in ((held.payload(2), "invalid"), (stream_frame(stream, MONO12P, 400, 1500), "stream"),
                          (held.payload(3), "stale"), (stream_frame(partner, MONO10P, 200, 1466), "stream")):
        if case.send(frame, block=held) != expect:
            raise ModelError("reset_core: a frame behind the reset packet is not %s" % expect)

    # hold the stimulus while the dropped packets leave the FIFO, so that the quiet check still watches them
    case.rready(READY_HIGH, after=100)
    case.wait()

    # send the next frame in the new settings, with a gap, and a frame of the other stream
    block = case.block(port_of(stream), MONO12P, 400, 20, 1500)
    send_block(case, block, ["L", 1, 3, 2] + list(range(4, block.count + 1)) + ["T"])
    send_block(case, case.block(port_of(partner), MONO10P, 200, 12, 1466))
    case.wait()


def rx_reset_behind_command(case, pause=60):
    """A receive reset while a stream-settings command waits in core_fetch for a place in the request queue,
    which two requests on the stalled resend port fill. The command's stream has an open frame whose last
    words wait for the command's close. The command completes once the requests are taken after the release:
    the open frame's last pixels are delivered, and its next frame comes in the new settings."""
    stream, first, second = 6, 14, 22
    case.tready(READY_HIGH)
    case.rready(READY_HIGH)
    case.configure(stream, MONO8, 256, 1000, port_of(stream))
    case.configure(first, MONO8, 128, 256, port_of(first))
    case.configure(second, MONO10P, 100, 500, port_of(second))

    # open a frame that ends inside a word, then fill the request queue with two placed packets
    open_block = case.block(port_of(stream), MONO8, 256, 8, 1000)
    send_block(case, open_block, ["L", 1])
    case.rready(READY_LOW)
    a = case.block(port_of(first), MONO8, 128, 8, 256)
    b = case.block(port_of(second), MONO10P, 100, 10, 500)
    for block in (a, b):
        for step, result in (("L", "leader"), (1, "in order"), (3, "placed")):
            send_step(case, block, step, idle=2, expect=result)

    # let core_fetch take the settings command, then reset
    case.idle(2)
    if case.send(stream_frame(stream, MONO12P, 320, 1200), open_frame=True) != "stream":
        raise ModelError("reset_rx: the settings command is not taken")
    case.reset(RESET_RX, pause=pause, strict=True)

    # map again, close both holes and send the stream's next frames
    case.idle(8)
    for mapped in (stream, first, second):
        case.send(map_frame(mapped, port_of(mapped), 1))
        case.idle(16)
    send_block(case, a, [2, 4, "T"], idle=2)
    send_block(case, b, [2, "T"], idle=2)
    if send_step(case, open_block, 2) != "stale":
        raise ModelError("reset_rx: the open frame's next packet is not dropped")
    send_block(case, case.block(port_of(stream), MONO12P, 320, 10, 1200))
    case.wait()


def rx_reset_around_commands(case, fillers=22, pause=8):
    """Two receive resets around a stream-settings command for a stream with an open frame.

    In the first, the DMA port is stalled and each leader of an empty frame ends the one before it, so that the
    frame-end records fill dma_out's queue. core_fetch then holds its next read with fewer than four free
    places, and the command waits in the FIFO when rx_rst_n falls. It is dropped with the FIFO, and the open
    frame goes on in its old settings. The first 22 leaders are read and the 23rd would be held, so exactly the
    command is left in the FIFO.

    In the second, rx_rst_n falls 8 rx_clk cycles after the command's last beat. core_fetch has then taken the
    command, which completes while fifo_clear is asserted: the open frame's last pixels are delivered, and the
    stream's next frame comes in the new settings. One cycle less or more still lands in that window, and 6 or
    fewer drop the command in flight."""
    held, filler, taken, other = 11, 27, 10, 26
    case.tready(READY_HIGH)
    case.rready(READY_HIGH)
    case.configure(held, MONO8, 256, 1000, port_of(held))
    case.configure(filler, MONO8, 64, 256, port_of(filler))
    case.configure(taken, MONO8, 256, 1000, port_of(taken))
    case.configure(other, MONO10P, 100, 500, port_of(other))

    # open a frame and fill the record queue behind a stalled DMA port
    # The idle time lets the frame's words drain first, because a stall inside its packet would hold the read.
    open_block = case.block(port_of(held), MONO8, 256, 8, 1000)
    send_block(case, open_block, ["L", 1])
    case.rready(READY_HIGH, after=300)
    case.tready(READY_LOW)
    for _ in range(fillers):
        filler_block = case.block(port_of(filler), MONO8, 64, 1, 256, size=0)
        send_step(case, filler_block, "L", idle=2)
    case.idle(100)

    # queue the command behind the held read and reset
    if case.send(stream_frame(held, MONO12P, 320, 1200), apply=False) != "ignored":
        raise ModelError("reset_rx: the held settings command is applied")
    case.idle(100)
    case.reset(RESET_RX, pause=20, strict=True)

    # map again and finish both frames in the old settings
    case.idle(8)
    for mapped in (held, filler):
        case.send(map_frame(mapped, port_of(mapped), 1))
        case.idle(16)
    send_block(case, open_block, list(range(2, open_block.count + 1)) + ["T"], idle=2)
    send_step(case, filler_block, "T", idle=2)
    case.wait()

    # open a frame that ends inside a word, and leave its stream for another
    open_block = case.block(port_of(taken), MONO8, 256, 8, 1000)
    send_block(case, open_block, ["L", 1])
    other_block = case.block(port_of(other), MONO10P, 100, 10, 500)
    send_block(case, other_block, ["L", 1], idle=2)
    case.idle(100)

    # reset just after core_fetch has taken the command
    if case.send(stream_frame(taken, MONO12P, 320, 1200), open_frame=True) != "stream":
        raise ModelError("reset_rx: the settings command is not taken")
    case.reset(RESET_RX, pause=pause, strict=True)

    # map again, finish the other frame and send the stream's next frames
    case.idle(8)
    for mapped in (taken, other):
        case.send(map_frame(mapped, port_of(mapped), 1))
        case.idle(16)
    send_block(case, other_block, list(range(2, other_block.count + 1)) + ["T"], idle=2)
    if send_step(case, open_block, 2) != "stale":
        raise ModelError("reset_rx: the open frame's next packet is not dropped")
    send_block(case, case.block(port_of(taken), MONO12P, 320, 10, 1200))
    case.wait()


def case_reset_rx(seed):
    return reset_case("reset_rx", seed, RESET_RX)


def case_reset_core(seed):
    return reset_case("reset_core", seed, RESET_CORE)


def case_reset_both(seed):
    return reset_case("reset_both", seed, RESET_RX | RESET_CORE)


# Line widths that are not a multiple of 16, in every format

def case_widths(seed):
    rng = random.Random(seed)
    case = Case("widths", seed, rng)
    widths = [17, 31, 33, 100, 1000, 1001, 4099]
    stream = 10
    for number, fmt in enumerate((MONO8, MONO10P, MONO12P, MONO10PACKED, MONO12PACKED, MONO8)):
        for width in widths:
            if width * 4 > 12000 and number > 1:
                continue
            payload = rng.choice((1464, 1465, 997, 4001))
            case.send(stream_frame(stream, fmt, width, payload))
            case.idle(16)
            if number == 0 and width == widths[0]:
                case.send(map_frame(stream, port_of(stream), 1))
                case.idle(16)
            height = max(2, min(6, 2400 // width))
            block = case.block(port_of(stream), fmt, width, height, payload)
            send_block(case, block)
    case.wait(quiet=200)
    tall_frames(case, rng)
    case.end()
    return case


def tall_frames(case, rng, parts="ACB", idle=100):
    """Frames that run past line 65,535, the last line that the 16-bit line field carries. Pixels beyond it are
    not delivered, and a packet that would be placed beyond it is dropped and changes nothing of its stream.
    Lines of 16 pixels lower the unpack rate, so the 9,000-byte packets come at about three quarters of the MAC
    rate to keep the FIFO from filling."""
    stream = 10
    port = port_of(stream)

    def frame(fmt, width, payload, size):
        case.configure(stream, fmt, width, payload, port)
        height = -(-(8 * size // pixel_bits(fmt)) // width)
        return case.block(port, fmt, width, height, payload, size=size)

    def expect(block, steps):
        for step, result in steps:
            send_step(case, block, step, idle=idle, expect=result)

    # A packet far past the block's data, with bytes of its own, between packets 1 and 2
    if "A" in parts:
        for fmt, width, payload, far in ((MONO8, 16, 9000, 118), (MONO10PACKED, 57, 5634, 998)):
            block = frame(fmt, width, payload, 2 * payload)
            expect(block, [("L", "leader"), (1, "in order")])
            case.idle(idle)
            if case.send(block.payload(far, data=rng.randbytes(payload)), block=block) != "beyond":
                raise ModelError("widths: packet %d is not dropped past the last line" % far)
            expect(block, [(2, "in order"), ("T", "trailer")])
            case.wait()

    # packet 117 placed after a gap from line 65,250 to line 65,812
    if "C" in parts:
        block = frame(MONO8, 16, 9000, 117 * 9000)
        expect(block, [("L", "leader"), (117, "placed"), ("T", "trailer")])
        case.wait()

    # 118 packets in order, the last one wholly past line 65,535
    if "B" in parts:
        block = frame(MONO8, 16, 9000, 118 * 9000)
        send_block(case, block, idle=idle)
        case.wait()


# Shift edges in reset, then a capture in mid-traffic with scan_clk parked low

def case_scan(seed):
    rng = random.Random(seed)
    case = Case("scan", seed, rng)
    case.scan_shifts = 4
    stream, fmt, width, payload = 12, MONO8, 256, 256
    case.configure(stream, fmt, width, payload, port_of(stream))

    # traffic through both controllers after the shift edges
    case.tready(READY_HIGH)
    send_block(case, case.block(port_of(stream), fmt, width, 16, payload))
    case.wait()

    # a backlog of DMA beats, then the capture with the last beat of a payload frame on the MAC port
    case.tready(READY_LOW)
    block = case.block(port_of(stream), fmt, width, 16, payload)
    send_block(case, block, ["L", 1])
    case.idle(20)
    if case.send(block.payload(2), block=block, capture=True) != "in order":
        raise ModelError("scan: the captured frame is not taken in order")
    case.tready(READY_HIGH)
    send_block(case, block, list(range(3, block.count + 1)) + ["T"])

    # the next frame follows at once
    send_block(case, case.block(port_of(stream), fmt, width, 16, payload))
    case.end()
    return case


CASES = {
    "workload": case_workload,
    "peak": case_peak,
    "formats": case_formats,
    "gaps": case_gaps,
    "stalls": case_stalls,
    "interleave": case_interleave,
    "config": case_config,
    "reset_rx": case_reset_rx,
    "reset_core": case_reset_core,
    "reset_both": case_reset_both,
    "widths": case_widths,
    "scan": case_scan,
}


def main():
    parser = argparse.ArgumentParser(description="Regenerate the GVRX test cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for index, name in enumerate(CASES):
        if name not in args.cases:
            continue
        case = CASES[name](args.seed + index)
        folder = case.write(args.out)
        print("%-11s %6d records %7d pixels %4d slots %3d resends -> %s" % (
            name, len(case.records), len(case.pixels), len(case.slots),
            sum(1 for entry in case.engine.resends if entry[0] == 1), os.path.relpath(folder)))


if __name__ == "__main__":
    sys.exit(main())
