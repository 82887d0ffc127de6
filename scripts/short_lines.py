#!/usr/bin/env python3
# Longest packet taken whole on short lines

import argparse
import concurrent.futures
import csv
import inspect
import math
import os
import random
import re
import shutil
import sys
import time

import bench_runs
from bench_runs import BenchError, ROOT
from case_writer import Case
from gen_cases import port_of, send_step
from gvrx_model import (
    Headers, MONO8, MONO10P, MONO12P, MONO10PACKED, MONO12PACKED, PAYLOAD_MAX, PAYLOAD_MIN, READY_HIGH, REC_BEAT,
    WIDTH_MIN, ModelError, pixel_bits,
)

FORMATS = {"mono8": MONO8, "mono10p": MONO10P, "mono12p": MONO12P, "mono10packed": MONO10PACKED,
           "mono12packed": MONO12PACKED}


def widths(last_full, last_sample, extra=()):
    """Every width up to last_full, then the slowest width of each beat count (16k + 1) and a few more."""
    samples = range(16 * math.ceil(last_full / 16) + 1, last_sample + 1, 16)
    return sorted(set(range(WIDTH_MIN, last_full + 1)) | set(samples) | set(extra))


DEFAULT_WIDTHS = {
    "mono8": widths(192, 1025, (1024, 2048, 2049, 4096, 4097, 8193, 65535)),
    "mono10p": widths(128, 1025, (1024, 2049, 4097, 65535)),
    "mono12p": widths(96, 1025, (1024, 2049, 4097, 65535)),
    "mono10packed": widths(96, 1025, (1024, 2049, 4097, 65535)),
    "mono12packed": widths(96, 1025, (1024, 2049, 4097, 65535)),
}
STREAM = 3
DRAIN_LINES = 64

# The leader's phase against core_clk is set by the idle rx_clk cycles ahead of it. At 1 fs the clocks run at 888.89
# and 2,482.44 ps, and lead counts of 0 to 887 put the leader at phases no more than 1.9 ps apart.
PHASES = 888
CORE_PERIOD_NS = 0.88889
IP_OPTION_WORDS = 10
HEADER_MIN = 50
HEADER_MAX = 106
VLAN_TAG = 0x0123

parser = argparse.ArgumentParser()
for format_name, default in DEFAULT_WIDTHS.items():
    parser.add_argument("--" + format_name, type=int, nargs="*", default=default, help=f"{format_name} line widths")
parser.add_argument("--step", type=int, default=8, help="packet length step of the search in bytes")
parser.add_argument("--trials", type=int, default=64, help="random conditions per width, each searched alone")
parser.add_argument("--checks", type=int, default=64, help="random lengths and conditions tried below the edge")
parser.add_argument("--rounds", type=int, default=6, help="check rounds before a width is left unsettled")
parser.add_argument("--group", type=int, default=64, help="trials per group in the spread of the lowest edge")
parser.add_argument("--margin", type=int, default=192, help="bytes taken off the lowest edge for the safe figure")
parser.add_argument("--round-to", type=int, default=64, help="safe figures are rounded down to this many bytes")
parser.add_argument("--every-edge", action="store_true", help="search every trial's own edge, for the spread")
parser.add_argument("--header", type=int, help="one header length in bytes for every trial")
parser.add_argument("--every-phase", action="store_true",
                    help=f"trial n starts after n idle rx_clk cycles, {PHASES} trials cover the phases")
parser.add_argument("--idle-max", type=float, default=0.03, help="largest share of idle beats in a trial")
parser.add_argument("--plain", action="store_true", help="plain headers, no idle beats and a fixed phase")
parser.add_argument("--precision", choices=("1fs", "1ps"), default="1fs",
                    help="bench time precision: 1fs runs the nominal clocks, 1ps rounds them to 888 and 2,482 ps")
parser.add_argument("--offset-ppm", type=float, default=0.0,
                    help="core_clk frequency offset against its nominal 1.125 GHz in ppm, rx_clk staying nominal")
parser.add_argument("--check-doc", metavar="RST",
                    help="instead of measuring, run --trials random conditions for every width given, at the "
                         "length that this interface document states for it and below, and fail on any cut")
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


# Check the widths and the search settings
targets = [(name, width) for name in FORMATS for width in getattr(arguments, name)]
if not targets:
    finish(False, "no widths given")
for name, width in targets:
    if not WIDTH_MIN <= width <= 0xFFFF:
        finish(False, f"{name} width {width} is outside the settings range {WIDTH_MIN} to 65,535")
if arguments.step < 1 or PAYLOAD_MAX % arguments.step:
    finish(False, f"the step {arguments.step} does not divide {PAYLOAD_MAX}")
if arguments.trials < 1 or arguments.checks < 0 or arguments.rounds < 1 or arguments.group < 1:
    finish(False, "at least one trial, one round and a group of one")
if arguments.header is not None and (arguments.header not in range(HEADER_MIN, HEADER_MAX + 1, 4)):
    finish(False, f"header lengths run from {HEADER_MIN} to {HEADER_MAX} bytes in steps of 4")
if not 0 <= arguments.idle_max <= 1:
    finish(False, "the idle share must lie between 0 and 1")
if arguments.margin < 0 or arguments.round_to < 1:
    finish(False, "the margin must not be negative and the rounding must be at least 1 byte")
if not 1 <= arguments.jobs <= 4:
    finish(False, "1 to 4 jobs")
if abs(arguments.offset_ppm) > 1000:
    finish(False, "an offset of at most 1,000 ppm")
if arguments.offset_ppm and arguments.precision != "1fs":
    finish(False, "a clock offset needs the 1fs precision")

# Build the bench, or take the one given
cases = os.path.join(arguments.build, "cases")
logs = os.path.join(arguments.build, "logs")
os.makedirs(cases, exist_ok=True)
os.makedirs(logs, exist_ok=True)
if arguments.bench:
    binary = os.path.abspath(arguments.bench)
    if not os.access(binary, os.X_OK):
        finish(False, f"{binary} is not an executable")
    try:
        with open(binary + ".precision") as handle:
            built = handle.read().strip()
    except OSError:
        finish(False, f"{binary}.precision is missing, so the bench's time precision is not known")
    if built != arguments.precision:
        finish(False, f"{binary} was built at {built}, not at {arguments.precision}")
    say(f"using the bench {binary}")
else:
    say(f"building the bench in {arguments.build}")
    started = time.time()
    try:
        binary = bench_runs.build(arguments.build, cases, arguments.jobs, precision=arguments.precision)
    except BenchError as error:
        finish(False, str(error))
    with open(binary + ".precision", "w") as handle:
        handle.write(arguments.precision + "\n")
    say(f"built in {time.time() - started:.0f} s")


class Condition:
    """Clock phase, header length and idle beats of one trial."""

    def __init__(self, rng=None, lead=None):
        self.lead = 0
        self.vlan = None
        self.ip_options = 0
        self.extended = False
        self.idle = 0.0
        self.idle_seed = 0
        if rng is None:
            return
        # Draw the lead even when it is given, so that the later draws stay those of a random run
        self.lead = rng.randrange(PHASES)
        if lead is not None:
            self.lead = lead

        # Draw the header length evenly over its 15 values in steps of 4 bytes, since the short ones cut first
        words = rng.randrange(15)
        if arguments.header is not None:
            words = (arguments.header - HEADER_MIN) // 4
        self.extended = words > IP_OPTION_WORDS + 1 or (words >= 3 and rng.random() < 0.5)
        words -= 3 if self.extended else 0
        tagged = words > IP_OPTION_WORDS or (words >= 1 and rng.random() < 0.5)
        self.vlan = VLAN_TAG if tagged else None
        self.ip_options = words - (1 if tagged else 0)

        # Half the trials have every beat valid, the others idle beats at random up to the given share
        self.idle = 0.0 if rng.random() < 0.5 else rng.uniform(0.0, arguments.idle_max)
        self.idle_seed = rng.randrange(1 << 30)

    def headers(self):
        return Headers(vlan=self.vlan, ip_options=self.ip_options, extended=self.extended)

    def header_bytes(self):
        return HEADER_MIN + (4 if self.vlan is not None else 0) + 4 * self.ip_options + (12 if self.extended else 0)

    def text(self):
        return f"lead {self.lead}, header {self.header_bytes()} bytes, idle {100 * self.idle:.1f}%"


def write_case(name, fmt, width, length, condition, lines=None):
    """One stream of that width and payload size, then leader, packet 1 and trailer back to back."""
    rng = random.Random(arguments.seed)
    case = Case(name, arguments.seed, rng)
    case.configure(STREAM, fmt, width, length, port_of(STREAM))
    case.tready(READY_HIGH)
    bits = pixel_bits(fmt)
    height = lines or math.ceil(8 * length // bits / width)
    block = case.block(port_of(STREAM), fmt, width, height, length, headers=condition.headers())

    # Cut the block to one packet of exactly that length, which may end inside a line
    block.data = block.data[:length]
    block.count = 1
    first = len(case.records)
    case.idle(condition.lead)
    send_step(case, block, "L", expect="leader")
    if lines:
        case.mark_start(0, STREAM)
    send_step(case, block, 1, expect="in order")
    if lines:
        case.mark_end(0, STREAM, 8 * length // bits)
    send_step(case, block, "T", expect="trailer")

    # Put an idle cycle ahead of a random share of the beats
    if condition.idle:
        idle_rng = random.Random(condition.idle_seed)
        for index in range(first, len(case.records)):
            op, arg, ctl, count, data = case.records[index]
            if op == REC_BEAT and idle_rng.random() < condition.idle:
                case.records[index] = (op, arg + 1, ctl, count, data)
                case.rx_cycles += 1
    case.end()
    return case.write(cases)


# A core_clk offset is passed to the bench as its period; rx_clk keeps the case's period
PLUSARGS = [f"+period_ns={CORE_PERIOD_NS / (1 + arguments.offset_ppm * 1e-6):.9f}"] if arguments.offset_ppm else []


def simulate(name, fmt, width, length, condition, lines=None):
    folder = write_case(name, fmt, width, length, condition, lines)
    log_path = os.path.join(logs, name + ".log")
    outcome = bench_runs.read_log(log_path, bench_runs.run(binary, name, log_path, arguments.timeout,
                                                           plusargs=PLUSARGS))
    outcome["log"] = log_path
    shutil.rmtree(folder)
    return outcome


def classify(outcome):
    """whole, cut, trailer (frame end not reached without a request, so the trailer was dropped) or other."""
    if outcome["pass"]:
        return "whole"
    if any("unexpected resend request" in line or "missing" in line for line in outcome["failures"]):
        return "cut"
    if outcome["pending"] and any("not reached" in line for line in outcome["failures"]):
        return "trailer"
    return "other"


class Width:
    """Runs of one format and width, kept for the logs of the failures that no known kind explains."""

    def __init__(self, format_name, width):
        self.format_name = format_name
        self.width = width
        self.runs = 0
        self.others = []
        self.kinds = {"cut": 0, "trailer": 0, "other": 0}

    def run(self, length, condition, tag):
        name = f"{self.format_name}_w{self.width}_b{length}_{tag}"
        outcome = simulate(name, FORMATS[self.format_name], self.width, length, condition)
        self.runs += 1
        kind = classify(outcome)

        # Keep the log of the first failure of each kind
        if kind != "whole":
            self.kinds[kind] += 1
        if kind != "whole" and self.kinds[kind] == 1:
            os.replace(outcome["log"], os.path.join(logs, "kept", name + ".log"))
        else:
            os.remove(outcome["log"])
        if kind == "other":
            self.others.append((length, (outcome["failures"] + ["no failure line"])[0], name))
        return kind


def edge(runner, condition, tag, ceiling):
    """Longest multiple of the step below the first failure that bisection finds, that failure's kind, and whether
    the edge is exact. A trial that takes the ceiling whole stops there, since only the lowest edge counts."""
    step = arguments.step
    kind = runner.run(PAYLOAD_MAX, condition, tag)
    if kind == "whole":
        return PAYLOAD_MAX, None, True
    failure = kind
    if ceiling < PAYLOAD_MAX:
        if runner.run(ceiling, condition, tag) == "whole":
            return ceiling, failure, False
    low = 0
    high = ceiling // step
    while high - low > 1:
        middle = (low + high) // 2
        kind = runner.run(middle * step, condition, tag)
        if kind == "whole":
            low = middle
        else:
            high = middle
            failure = kind
    return low * step, failure, True


def drain(format_name, width, longest):
    """DMA beats a line and pixels a core cycle on whole lines, at a packet length below the lowest edge."""
    fmt = FORMATS[format_name]
    bits = pixel_bits(fmt)
    unit = 8 // math.gcd(width * bits, 8)
    lines = min(DRAIN_LINES, 8 * longest // (width * bits)) // unit * unit
    if lines < 2:
        return None
    length = lines * width * bits // 8
    outcome = simulate(f"{format_name}_w{width}_drain{length}", fmt, width, length, Condition(), lines=lines)
    if not outcome["pass"] or outcome["pixels_per_cycle"] is None:
        return {"error": f"the drain run did not pass with a rate figure, see {outcome['log']}"}
    if outcome["pixels"] != lines * width or outcome["frame_ends"] != 1:
        return {"error": f"{outcome['pixels']} pixels and {outcome['frame_ends']} frame ends in {outcome['log']}, "
                         f"expected {lines * width} and 1"}
    os.remove(outcome["log"])
    beats = (outcome["beats"] - outcome["frame_ends"]) / lines
    return {"lines": lines, "beats": beats, "rate": outcome["pixels_per_cycle"],
            "beat_rate": outcome["pixels_per_cycle"] * beats / width}


def job(target):
    """Lowest edge of one width over its trials, then checks below it."""
    format_name, width = target
    started = time.time()
    runner = Width(format_name, width)
    rng = random.Random(f"{arguments.seed} {format_name} {width}")
    trials = []

    # Search each trial's edge alone, below the lowest so far unless every edge is wanted
    lowest = PAYLOAD_MAX
    for trial in range(arguments.trials):
        lead = trial % PHASES if arguments.every_phase else None
        condition = Condition() if arguments.plain else Condition(rng, lead)
        ceiling = PAYLOAD_MAX if arguments.every_edge else lowest
        length, failure, exact = edge(runner, condition, f"t{trial}", ceiling)
        trials.append((trial, condition, length, failure, exact))
        lowest = min(lowest, length)

    # Take the edge only where every trial's own conditions take it whole. Each trial began at 9,000 bytes.
    confirmed = lowest >= PAYLOAD_MAX
    while not confirmed and lowest >= arguments.step:
        confirmed = all(runner.run(lowest, condition, f"e{trial}") == "whole" for trial, condition, *_ in trials)
        if not confirmed:
            lowest -= arguments.step

    # Try random lengths of any byte count below the edge, mostly within 1 KB of it, under new conditions
    rounds = 0
    settled = arguments.checks == 0
    failed_checks = []
    while not settled and rounds < arguments.rounds:
        rounds += 1
        settled = True
        for check in range(arguments.checks):
            if lowest < PAYLOAD_MIN:
                break
            floor = PAYLOAD_MIN if check % 4 == 0 else max(PAYLOAD_MIN, lowest - 1024)
            length = rng.randint(floor, lowest)
            condition = Condition() if arguments.plain else Condition(rng)
            kind = runner.run(length, condition, f"c{rounds}_{check}")
            if kind != "whole":
                failed_checks.append((length, kind, condition.text()))
                lowest = (length - 1) // arguments.step * arguments.step
                settled = False
                break

    result = {"format": format_name, "width": width, "trials": trials, "lowest": lowest, "settled": settled,
              "rounds": rounds, "failed_checks": failed_checks, "runs": runner.runs, "kinds": runner.kinds,
              "others": runner.others}
    safe = lowest - arguments.margin if lowest < PAYLOAD_MAX else PAYLOAD_MAX
    result["safe"] = max(0, safe // arguments.round_to * arguments.round_to) if safe < PAYLOAD_MAX else PAYLOAD_MAX
    result["drain"] = drain(format_name, width, max(lowest - arguments.margin, 0))
    result["exact"] = sum(1 for *_, exact in trials if exact)
    result["over"] = sum(1 for *_, failure, _ in trials if failure)
    result["seconds"] = time.time() - started
    return result


def spread(result):
    """How far the lowest edge of each group of trials lies above the lowest of all of them."""
    edges = [length for _, _, length, _, _ in result["trials"]]
    group = arguments.group
    if not arguments.every_edge or len(edges) < 2 * group:
        return None
    low = min(edges)
    return max(min(edges[index:index + group]) - low for index in range(0, len(edges) - group + 1, group))


# Check the figures that an interface document states
DOC_FORMATS = {"Mono8": ["mono8"], "Mono10p": ["mono10p"], "Mono12p": ["mono12p"], "Mono10Packed": ["mono10packed"],
               "Mono12Packed": ["mono12packed"], "12-bit formats": ["mono12p", "mono10packed", "mono12packed"]}
WHOLE_LEAD = "These widths take 9,000 bytes whole:"
TABLE_LEAD = ".. list-table:: Longest packet taken whole at 100 Gb/s (bytes)"


def width_items(text, where):
    """(first, last) pairs of a list such as '16, 27 to 32, and 116 and above'; last is None for 'and above'."""
    items = []
    for item in text.rstrip(".").split(","):
        item = re.sub(r"^\s*and\s+", "", item).strip()
        match = re.fullmatch(r"(\d+)(?: to (\d+)| and above)?", item)
        if not match:
            raise ValueError(f"{where}: cannot read the widths '{item}'")
        first = int(match.group(1))
        last = None if item.endswith("above") else int(match.group(2) or first)
        items.append((first, last))
    return items


def read_doc(path):
    """Figures by format: a list of (first, last, length) entries from the whole-width list and the table."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    entries = {name: [] for name in FORMATS}
    # The list follows the paragraph that ends with the lead, however its lines are wrapped
    starts = []
    paragraph = []
    for index, line in enumerate(lines):
        paragraph = paragraph + [line] if line.strip() else []
        if paragraph and " ".join(" ".join(paragraph).split()).endswith(WHOLE_LEAD):
            starts.append(index)
    if len(starts) != 1:
        raise ValueError(f"{path}: '{WHOLE_LEAD}' found {len(starts)} times")
    index = starts[0] + 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    bullets = 0
    while index < len(lines) and lines[index].startswith("* "):
        names, _, items = lines[index][2:].partition(": ")
        formats = [DOC_FORMATS.get(name.strip()) for name in re.split(r",\s*|\s+and\s+", names)]
        if not items or None in formats:
            raise ValueError(f"{path}:{index + 1}: cannot read the formats '{names}'")
        for first, last in width_items(items, f"{path}:{index + 1}"):
            for group in formats:
                for name in group:
                    entries[name].append((first, last, PAYLOAD_MAX))
        bullets += 1
        index += 1
    starts = [index for index, line in enumerate(lines) if line.strip() == TABLE_LEAD]
    if len(starts) != 1 or not bullets:
        raise ValueError(f"{path}: the table or the list of whole widths was not found once")
    rows = []
    for line in lines[starts[0] + 1:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.strip() and not line.startswith("   :"):
            break
    if len(rows) < 2 or rows[0][0] != "Width" or any(len(row) != len(rows[0]) for row in rows):
        raise ValueError(f"{path}: the table has no header row or rows of unequal length")
    groups = [DOC_FORMATS.get(name) for name in rows[0][1:]]
    if None in groups:
        raise ValueError(f"{path}: cannot read the table's columns {rows[0][1:]}")
    for row in rows[1:]:
        (first, last), = width_items(row[0], f"{path}: table row {row[0]}")
        for group, cell in zip(groups, row[1:]):
            if not re.fullmatch(r"\d{1,3}(,\d{3})?", cell):
                raise ValueError(f"{path}: table row {row[0]}: cannot read the length '{cell}'")
            for name in group:
                entries[name].append((first, last, int(cell.replace(",", ""))))
    return entries


def doc_length(entries, width):
    """The one length that the document gives a width; an error if it gives none or two that differ."""
    lengths = {length for first, last, length in entries if first <= width and (last is None or width <= last)}
    if len(lengths) != 1:
        raise ValueError(f"the document gives {'no length' if not lengths else sorted(lengths)}")
    return lengths.pop()


def check_job(target):
    """Random conditions at the stated length, and a quarter of them at a length up to 1 KB below it."""
    format_name, width, length = target
    started = time.time()
    runner = Width(format_name, width)
    rng = random.Random(f"{arguments.seed} check {format_name} {width}")
    misses = []
    for trial in range(arguments.trials):
        tried = length if trial % 4 else rng.randint(max(PAYLOAD_MIN, length - 1024), length)
        condition = Condition() if arguments.plain else Condition(rng)
        kind = runner.run(tried, condition, f"k{trial}")
        if kind != "whole":
            misses.append((tried, kind, condition.text()))
    return {"format": format_name, "width": width, "length": length, "runs": runner.runs, "misses": misses,
            "others": runner.others, "seconds": time.time() - started}


def check_doc():
    try:
        entries = read_doc(arguments.check_doc)
    except (OSError, ValueError) as error:
        finish(False, str(error))
    checks = []
    for name, width in targets:
        try:
            checks.append((name, width, doc_length(entries[name], width)))
        except ValueError as error:
            finish(False, f"{name} width {width}: {error}")
    say(f"checking {len(checks)} widths against {arguments.check_doc}, {arguments.trials} trials each, "
        f"{clock_text}, {conditions}, {arguments.jobs} jobs")
    os.makedirs(os.path.join(logs, "kept"), exist_ok=True)
    started = time.time()
    results = []
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            for future in concurrent.futures.as_completed([pool.submit(check_job, check) for check in checks]):
                result = future.result()
                results.append(result)
                say(f"{result['format']} width {result['width']} at {result['length']}: {len(result['misses'])} "
                    f"misses in {result['runs']} runs, {result['seconds']:.0f} s ({len(results)} of {len(checks)}, "
                    f"{time.time() - started:.0f} s)")
    except (BenchError, ModelError) as error:
        finish(False, str(error))
    order = {(name, width): index for index, (name, width, _) in enumerate(checks)}
    results.sort(key=lambda result: order[(result["format"], result["width"])])
    check_path = os.path.join(arguments.build, "checks.csv")
    with open(check_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["format", "width", "stated", "runs", "misses", "cut", "trailer", "other"])
        for result in results:
            kinds = [kind for _, kind, _ in result["misses"]]
            writer.writerow([result["format"], result["width"], result["length"], result["runs"], len(kinds),
                             kinds.count("cut"), kinds.count("trailer"), kinds.count("other")])
    say(f"checked in {time.time() - started:.0f} s, {sum(result['runs'] for result in results)} runs, "
        f"figures in {check_path}")
    missed = [result for result in results if result["misses"]]
    for result in missed:
        for tried, kind, text in result["misses"]:
            say(f"{result['format']} width {result['width']} stated {result['length']}: {kind} at {tried} bytes "
                f"({text})")
    if missed:
        finish(False, f"{len(missed)} of {len(results)} widths missed their stated length")
    finish(True, f"{len(results)} widths took their stated lengths whole in every run")


# Measure every width
period = inspect.signature(Case).parameters["rx_period_ps"].default
core_period = 1000 * CORE_PERIOD_NS / (1 + arguments.offset_ppm * 1e-6)
if arguments.precision == "1ps":
    clock_text = f"core_clk {2 * int(core_period / 2)} ps and rx_clk {2 * int(period / 2)} ps (rounded to 1 ps)"
else:
    clock_text = f"core_clk {core_period:.3f} ps ({arguments.offset_ppm:+.0f} ppm) and rx_clk {period} ps"
phases = "phases in order" if arguments.every_phase else f"random phase of {PHASES}"
headers = f"header {arguments.header} bytes" if arguments.header else f"header {HEADER_MIN} to {HEADER_MAX} bytes"
conditions = "plain headers, no idle beats, one phase" if arguments.plain else (
    f"{phases}, {headers}, half the trials up to {100 * arguments.idle_max:.0f}% idle beats")
if arguments.check_doc:
    check_doc()
say(f"{len(targets)} widths, {arguments.trials} trials each, bisection in steps of {arguments.step} bytes up to "
    f"{PAYLOAD_MAX}, {arguments.checks} checks a round, {clock_text}, {conditions}, {arguments.jobs} jobs")
os.makedirs(os.path.join(logs, "kept"), exist_ok=True)
started = time.time()
results = []
try:
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(job, target) for target in targets]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            edge_text = "9000 whole" if result["lowest"] >= PAYLOAD_MAX else f"whole to {result['lowest']}"
            say(f"{result['format']} width {result['width']}: {edge_text}, {result['over']} of {arguments.trials} "
                f"trials cut at 9000, {result['runs']} runs, {len(result['failed_checks'])} failed checks, "
                f"{result['seconds']:.0f} s ({len(results)} of {len(targets)}, {time.time() - started:.0f} s)")
except (BenchError, ModelError) as error:
    finish(False, str(error))
order = {target: index for index, target in enumerate(targets)}
results.sort(key=lambda result: order[(result["format"], result["width"])])
say(f"measured in {time.time() - started:.0f} s, {sum(result['runs'] for result in results)} runs")

# Keep every trial's edge and conditions
trial_path = os.path.join(arguments.build, "trials.csv")
with open(trial_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["format", "width", "trial", "lead", "header_bytes", "idle_percent", "edge", "exact",
                     "failure"])
    for result in results:
        for trial, condition, length, failure, exact in result["trials"]:
            writer.writerow([result["format"], result["width"], trial, condition.lead, condition.header_bytes(),
                             f"{100 * condition.idle:.2f}", length, int(exact), failure or "none"])
say(f"trial edges in {trial_path}")
width_path = os.path.join(arguments.build, "widths.csv")
with open(width_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["format", "width", "lowest", "safe", "trials_over_9000", "runs", "failed_checks", "settled"])
    for result in results:
        writer.writerow([result["format"], result["width"], result["lowest"], result["safe"], result["over"],
                         result["runs"], len(result["failed_checks"]), int(result["settled"])])
say(f"width figures in {width_path}")

# Print the table
print()
print(f"{'format':12} {'width':>5} {'lowest':>6} {'over':>4} {'spread':>6} {'safe':>5} {'cuts':>4} "
      f"{'trailers':>8} {'checks':>6} {'beats/line':>10} {'pixels/cycle':>12} {'beats/cycle':>11}")
for result in results:
    drained = result["drain"]
    good = drained and "error" not in drained
    beats = f"{drained['beats']:.2f}" if good else "-"
    rate = f"{drained['rate']:.2f}" if good else "-"
    beat_rate = f"{drained['beat_rate']:.2f}" if good else "-"
    group_spread = spread(result)
    spread_text = "-" if group_spread is None else str(group_spread)
    print(f"{result['format']:12} {result['width']:>5} {result['lowest']:>6} {result['over']:>4} {spread_text:>6} {result['safe']:>5} {result['kinds']['cut']:>4} "
          f"{result['kinds']['trailer']:>8} {len(result['failed_checks']):>6} {beats:>10} {rate:>12} "
          f"{beat_rate:>11}")
print()

# Summarize by format
for format_name in FORMATS:
    rows = [result for result in results if result["format"] == format_name]
    if not rows:
        continue
    whole = [result["width"] for result in rows if result["lowest"] >= PAYLOAD_MAX]
    cutting = [result["width"] for result in rows if result["lowest"] < PAYLOAD_MAX]
    say(f"{format_name}: {len(rows)} widths, {len(cutting)} cut at 9,000 bytes or less, widest that cuts "
        f"{max(cutting) if cutting else 'none'}, narrowest taken whole {min(whole) if whole else 'none'}")
spreads = [(spread(result), result) for result in results if spread(result) is not None]
if spreads:
    worst, row = max(spreads, key=lambda pair: pair[0])
    say(f"lowest edge of a group of {arguments.group} trials lies up to {worst} bytes above the lowest of all "
        f"({row['format']} width {row['width']}, {len(row['trials'])} trials)")

# Print the failed checks, the unsettled widths and the failures of no known kind
problems = []
for result in results:
    for length, kind, text in result["failed_checks"]:
        say(f"{result['format']} width {result['width']} check at {length} bytes: {kind} ({text})")
    if not result["settled"]:
        problems.append(f"{result['format']} {result['width']} unsettled after {result['rounds']} rounds")
    if result["drain"] and "error" in result["drain"]:
        problems.append(f"{result['format']} {result['width']}: {result['drain']['error']}")
    for length, line, name in result["others"]:
        problems.append(f"{result['format']} {result['width']} length {length}: {line} ({name})")
for problem in problems:
    say(problem)
if problems:
    finish(False, f"{len(problems)} widths or runs without a settled result")
finish(True, f"{len(results)} widths measured, every check settled")
