#!/usr/bin/env python3
# Longest packet taken whole on short lines

import argparse
import concurrent.futures
import csv
import inspect
import math
import os
import random
import shutil
import sys
import time

import bench_runs
from bench_runs import BenchError, ROOT
from case_writer import Case
from gen_cases import port_of, send_step
from gvrx_model import MONO8, MONO12P, PAYLOAD_MAX, READY_HIGH, WIDTH_MIN, ModelError, pixel_bits

FORMATS = {"mono8": MONO8, "mono12p": MONO12P}
MONO8_WIDTHS = list(range(16, 41)) + [48, 64]
MONO12P_WIDTHS = [16, 20, 24, 32]
STREAM = 3
DRAIN_LINES = 64
# A second trailer this many idle cycles after the first shows whether the first was dropped with the packet whole
RETRY_GAP = 400

parser = argparse.ArgumentParser()
parser.add_argument("--mono8", type=int, nargs="*", default=MONO8_WIDTHS, help="Mono8 line widths")
parser.add_argument("--mono12p", type=int, nargs="*", default=MONO12P_WIDTHS, help="Mono12p line widths")
parser.add_argument("--step", type=int, default=8, help="packet length step in bytes")
parser.add_argument("--build", default=os.path.join(ROOT, "build", "short_lines"))
parser.add_argument("--bench", help="bench binary built earlier by this script, instead of a new build")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=120)
arguments = parser.parse_args()


def say(text):
    print(f"short_lines: {text}", flush=True)


def finish(ok, text):
    say(("PASS " if ok else "FAIL ") + text)
    sys.exit(0 if ok else 1)


# Check the widths and the step
targets = [("mono8", width) for width in arguments.mono8] + [("mono12p", width) for width in arguments.mono12p]
if not targets:
    finish(False, "no widths given")
for name, width in targets:
    if not WIDTH_MIN <= width <= 0xFFFF:
        finish(False, f"{name} width {width} is outside the settings range {WIDTH_MIN} to 65,535")
    if (width * pixel_bits(FORMATS[name])) % 8:
        finish(False, f"{name} width {width} does not end a line on a byte")
if arguments.step < 1 or PAYLOAD_MAX % arguments.step:
    finish(False, f"the step {arguments.step} does not divide {PAYLOAD_MAX}")
if not 1 <= arguments.jobs <= 4:
    finish(False, "1 to 4 jobs")

# Build the bench, or take the one given
cases = os.path.join(arguments.build, "cases")
logs = os.path.join(arguments.build, "logs")
os.makedirs(cases, exist_ok=True)
os.makedirs(logs, exist_ok=True)
if arguments.bench:
    binary = os.path.abspath(arguments.bench)
    if not os.access(binary, os.X_OK):
        finish(False, f"{binary} is not an executable")
    say(f"using the bench {binary}")
else:
    say(f"building the bench in {arguments.build}")
    started = time.time()
    try:
        binary = bench_runs.build(arguments.build, cases, arguments.jobs)
    except BenchError as error:
        finish(False, str(error))
    say(f"built in {time.time() - started:.0f} s")


def write_case(name, fmt, width, length, lines=None, retry=False):
    """One stream of that width and payload size, then leader, packet 1 and trailer back to back."""
    rng = random.Random(arguments.seed)
    case = Case(name, arguments.seed, rng)

    # Turn the latency check off for a retry, whose frame end follows the second trailer
    if retry:
        case.latency_limit = 0
    case.configure(STREAM, fmt, width, length, port_of(STREAM))
    case.tready(READY_HIGH)
    bits = pixel_bits(fmt)
    height = lines or math.ceil(8 * length // bits / width)
    block = case.block(port_of(STREAM), fmt, width, height, length)

    # Cut the block to one packet of exactly that length, which may end inside a line
    block.data = block.data[:length]
    block.count = 1
    send_step(case, block, "L", expect="leader")
    if lines:
        case.mark_start(0, STREAM)
    send_step(case, block, 1, expect="in order")
    if lines:
        case.mark_end(0, STREAM, 8 * length // bits)
    send_step(case, block, "T", expect="trailer")
    if retry:
        send_step(case, block, "T", idle=RETRY_GAP, expect="dropped")
    case.end()
    return case.write(cases)


def simulate(name, fmt, width, length, **options):
    folder = write_case(name, fmt, width, length, **options)
    log_path = os.path.join(logs, name + ".log")
    outcome = bench_runs.read_log(log_path, bench_runs.run(binary, name, log_path, arguments.timeout))
    outcome["log"] = log_path
    shutil.rmtree(folder)
    return outcome


def classify(format_name, width, length):
    """whole, cut, trailer (packet whole and its trailer dropped) or other."""
    name = f"{format_name}_w{width}_b{length}"
    outcome = simulate(name, FORMATS[format_name], width, length)
    if outcome["pass"]:
        return "whole", outcome
    if any("unexpected resend request" in line or "missing" in line for line in outcome["failures"]):
        return "cut", outcome

    # Send the trailer again once the FIFO has drained. The packet was whole if the bench then passes, and cut if
    # the second trailer requests it.
    held = outcome["pending"] and any("not reached" in line for line in outcome["failures"])
    if held:
        retry = simulate(name + "_retry", FORMATS[format_name], width, length, retry=True)
        if retry["pass"]:
            return "trailer", outcome
        if any("unexpected resend request" in line for line in retry["failures"]):
            return "cut", retry
        outcome = retry
    return "other", outcome


def runs_of(curve):
    """Runs of one kind along the curve, as (kind, first length, last length)."""
    runs = []
    for length, kind in curve:
        if runs and runs[-1][0] == kind:
            runs[-1][2] = length
        else:
            runs.append([kind, length, length])
    return runs


def drain(format_name, width, longest):
    """DMA beats a line and pixels a core cycle on whole lines, at a packet length below the first failure."""
    fmt = FORMATS[format_name]
    line_bytes = width * pixel_bits(fmt) // 8
    lines = min(DRAIN_LINES, longest // line_bytes)
    if lines < 2:
        return None
    length = lines * line_bytes
    outcome = simulate(f"{format_name}_w{width}_drain{length}", fmt, width, length, lines=lines)
    if not outcome["pass"] or outcome["pixels_per_cycle"] is None:
        raise BenchError(f"the drain run did not pass with a rate figure, see {outcome['log']}")
    if outcome["pixels"] != lines * width or outcome["frame_ends"] != 1:
        raise BenchError(f"{outcome['pixels']} pixels and {outcome['frame_ends']} frame ends in {outcome['log']}, "
                         f"expected {lines * width} and 1")
    beats = (outcome["beats"] - outcome["frame_ends"]) / lines
    return {"lines": lines, "beats": beats, "rate": outcome["pixels_per_cycle"],
            "beat_rate": outcome["pixels_per_cycle"] * beats / width}


def job(target):
    """Full curve of one width, with its edges."""
    format_name, width = target
    curve = []
    others = []
    for length in range(arguments.step, PAYLOAD_MAX + 1, arguments.step):
        kind, outcome = classify(format_name, width, length)
        curve.append((length, kind))
        if kind == "other":
            others.append((length, (outcome["failures"] + ["no failure line"])[0], outcome["log"]))
    runs = runs_of(curve)
    result = {"format": format_name, "width": width, "curve": curve, "others": others, "runs": runs}

    # Whole up to the first run's end, cut from the last run's start
    whole = [length for length, kind in curve if kind == "whole"]
    whole_runs = [run for run in runs if run[0] == "whole"]
    result["whole_to"] = runs[0][2] if runs[0][0] == "whole" else None
    result["longest"] = max(whole) if whole else None
    result["first_fail"] = next((run for run in runs if run[0] != "whole"), None)
    result["cut_from"] = runs[-1][1] if runs[-1][0] == "cut" else None
    result["monotonic"] = not whole_runs or (len(whole_runs) == 1 and runs[0][0] == "whole")
    result["drain"] = drain(format_name, width, result["whole_to"]) if result["whole_to"] else None
    say(f"{format_name} width {width}: " + ", ".join(f"{kind} {first}-{last}" for kind, first, last in runs))
    return result


# Measure every width
period = inspect.signature(Case).parameters["rx_period_ps"].default
say(f"{len(targets)} widths, lengths {arguments.step} to {PAYLOAD_MAX} bytes in steps of {arguments.step}, "
    f"rx_clk {period} ps, {arguments.jobs} jobs")
started = time.time()
results = []
try:
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for result in pool.map(job, targets):
            results.append(result)
except (BenchError, ModelError) as error:
    finish(False, str(error))
say(f"measured in {time.time() - started:.0f} s")

# Keep the curves
curve_path = os.path.join(arguments.build, "curves.csv")
with open(curve_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["format", "width", "length", "kind"])
    for result in results:
        for length, kind in result["curve"]:
            writer.writerow([result["format"], result["width"], length, kind])
say(f"curves in {curve_path}")

# Print the table
print()
print(f"{'format':8} {'width':>5} {'whole up to':>11} {'longest whole':>13} {'first failure':>15} {'cut from':>8} "
      f"{'beats/line':>10} {'ceil(w/16)':>10} {'pixels/cycle':>12} {'beats/cycle':>11}")
for result in results:
    whole_to = "none" if result["whole_to"] is None else str(result["whole_to"])
    longest = "none" if result["longest"] is None else str(result["longest"])
    first_fail = "none" if result["first_fail"] is None else f"{result['first_fail'][1]} {result['first_fail'][0]}"
    cut_from = "none" if result["cut_from"] is None else str(result["cut_from"])
    drained = result["drain"]
    beats = f"{drained['beats']:.2f}" if drained else "-"
    rate = f"{drained['rate']:.2f}" if drained else "-"
    beat_rate = f"{drained['beat_rate']:.2f}" if drained else "-"
    print(f"{result['format']:8} {result['width']:>5} {whole_to:>11} {longest:>13} {first_fail:>15} {cut_from:>8} "
          f"{beats:>10} {math.ceil(result['width'] / 16):>10} {rate:>12} {beat_rate:>11}")
print()

# Print the lengths between the first failure and the steady cut, and the failures of no known kind
for result in results:
    middle = [run for run in result["runs"][1:] if result["cut_from"] is None or run[1] < result["cut_from"]]
    if middle:
        say(f"{result['format']} width {result['width']} below the steady cut: " +
            ", ".join(f"{kind} {first}-{last}" for kind, first, last in middle))
others = [(result, other) for result in results for other in result["others"]]
for result, (length, line, log_path) in others:
    say(f"{result['format']} width {result['width']} length {length}: {line} ({log_path})")
if others:
    finish(False, f"{len(others)} lengths failed with neither a cut nor a dropped trailer")
bent = [f"{result['format']} {result['width']}" for result in results if not result["monotonic"]]
finish(True, f"{len(results)} widths measured, not monotonic: {', '.join(bent) or 'none'}")
