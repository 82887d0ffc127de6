#!/usr/bin/env python3
# FIFO read to line-buffer write latency

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT = 12
SLOTS = 16

# F0 to F2 is fixed by the tag pipeline of core_fetch (tag1, tag2, tag3), which follows each issued read
# to the cycle in which its half is planned.
READ_TO_PLAN = 3

parser = argparse.ArgumentParser()
parser.add_argument("cases", nargs="*", help="bench cases, by default every run that design.json lists")
parser.add_argument("--build", default=os.path.join(ROOT, "build", "latency"))
parser.add_argument("--rtl-root", default=ROOT, help="tree holding design.json, its files and the cases, for a patched copy")
parser.add_argument("--limit", type=int, default=LIMIT)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--events", help="judge an event log already written, instead of simulating")
arguments = parser.parse_args()


def finish(ok, text):
    print(("PASS" if ok else "FAIL") + f": latency_check {text}")
    sys.exit(0 if ok else 1)


def judge(path):
    """Match the events of one run; returns (figures, problems)."""
    reads = set()
    planned = collections.deque()
    commands = collections.deque()
    expected = collections.defaultdict(collections.deque)
    last_origin = {}
    words = {}
    figures = {"beats": 0, "words": 0, "flushed": 0, "max": 0, "worst": None, "histogram": collections.Counter()}
    problems = []
    ended = False
    reset_cycle = None

    def problem(text):
        if len(problems) < 10:
            problems.append(text)
        elif len(problems) == 10:
            problems.append("and more")

    def write_word(cycle, bank, address):
        stream = address >> 3
        slot = ((address & 7) << 1) | bank
        queue = expected[(stream, slot)]
        if not queue:
            problem(f"cycle {cycle}: write of stream {stream} slot {slot} that no command closed")
            return
        origin, kind = queue.popleft()
        if kind == "flush":
            figures["flushed"] += 1
            return
        figures["words"] += 1
        if origin is None:
            problem(f"cycle {cycle}: write of stream {stream} slot {slot} from a {kind} beat with no read before it")
            return
        latency = cycle - origin
        figures["histogram"][latency] += 1
        if latency > figures["max"]:
            figures["max"] = latency
            figures["worst"] = (origin, cycle, stream, slot, kind)

    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            values = [int(value) for value in fields[1:]]
            cycle = values[0]

            # Pair the two macro halves of a bank before a new cycle starts
            for (when, bank), halves in list(words.items()):
                if when != cycle:
                    if len(set(halves.values())) != 1 or len(halves) != 2:
                        problem(f"cycle {when}: bank {bank} halves written apart {halves}")
                    write_word(when, bank, next(iter(halves.values())))
                    del words[(when, bank)]

            # Drop what is sampled at an edge that also sees the core reset, which clears it at once
            if tag == "Z":
                reset_cycle = cycle
            elif cycle == reset_cycle:
                continue

            if tag == "Z":
                reads.clear()
                planned.clear()
                commands.clear()
                expected.clear()
                last_origin.clear()
            elif tag == "R":
                reads.add(cycle)
            elif tag in ("L", "H"):
                stream = values[1]
                if tag == "L":
                    origin = cycle - READ_TO_PLAN
                    if origin not in reads:
                        problem(f"cycle {cycle}: half planned with no read issued at cycle {origin}")
                        origin = None
                    last_origin[stream] = origin
                    planned.append((origin, "read", stream))
                    figures["beats"] += 1
                else:
                    planned.append((last_origin.get(stream), "head", stream))
            elif tag == "B":
                beat, stream = values[1], values[2]
                if beat:
                    if not planned:
                        problem(f"cycle {cycle}: beat command with no planned half")
                        commands.append((None, "read", stream))
                        continue
                    origin, kind, planned_stream = planned.popleft()
                    if planned_stream != stream:
                        problem(f"cycle {cycle}: beat command of stream {stream}, planned for {planned_stream}")
                    commands.append((origin, kind, stream))
                else:
                    commands.append((None, "flush", stream))
            elif tag == "C":
                stream, slot, beat, close_first, close_second, flush = values[1:]
                if not commands:
                    problem(f"cycle {cycle}: compact command with none from core_fetch")
                    continue
                origin, kind, command_stream = commands.popleft()
                if command_stream != stream or (kind != "flush") != bool(beat):
                    problem(f"cycle {cycle}: compact command of stream {stream} out of step with unpack's input")
                if close_first or flush:
                    expected[(stream, slot)].append((origin, kind))
                if close_second or (flush and close_first):
                    expected[(stream, (slot + 1) % SLOTS)].append((origin, kind))
            elif tag == "W":
                bank, half, address = values[1:]
                words.setdefault((cycle, bank), {})[half] = address
            elif tag == "E":
                ended = True
    for (when, bank), halves in words.items():
        write_word(when, bank, next(iter(halves.values())))
    left = sum(len(queue) for queue in expected.values())
    if left:
        problem(f"{left} closed words never written")
    if not ended:
        problem("the event log has no end mark")
    if figures["beats"] == 0 or figures["words"] == 0:
        problem("no beat reached the line buffers")
    return figures, problems


def report(name, figures, problems):
    histogram = ", ".join(f"{latency}: {count}" for latency, count in sorted(figures["histogram"].items()))
    print(f"latency_check: {name}: {figures['beats']} beats planned, {figures['words']} words written "
          f"({figures['flushed']} more parked or flushed by control commands)")
    print(f"latency_check: {name}: core_clk cycles from the edge that registers the read to the edge that writes the macro: {histogram or 'none'}")
    if figures["worst"]:
        origin, cycle, stream, slot, kind = figures["worst"]
        print(f"latency_check: {name}: maximum {figures['max']} cycles, read at cycle {origin}, written at cycle "
              f"{cycle}, stream {stream} slot {slot}" + (" (hole head beat)" if kind == "head" else ""))
    for text in problems:
        print(f"latency_check: {name}: {text}")
    return not problems and figures["max"] <= arguments.limit


if arguments.events:
    if not os.path.isfile(arguments.events):
        finish(False, f"missing {arguments.events}")
    figures, problems = judge(arguments.events)
    ok = report(os.path.basename(arguments.events), figures, problems)
    finish(ok, f"maximum {figures['max']} cycles against {arguments.limit}")

# Find the tools and files
for tool in ("verilator",):
    if shutil.which(tool) is None:
        finish(False, f"{tool} is not on PATH")
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    finish(False, "FLOW_HOME is not set")
kit = os.path.join(flow_home, "platforms", "asap7", "verilog")
source = os.path.abspath(arguments.rtl_root)
with open(os.path.join(source, "design.json")) as handle:
    design = json.load(handle)
rtl = [os.path.join(source, name) for name in design["files"]]
bench = [os.path.join(source, name) for name in design["bench"]["files"]]
cells = [
    os.path.join(ROOT, "tests", "occ", "kit_sl_cells.v"),
    os.path.join(kit, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
    os.path.join(kit, "stdcell", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"),
]
kit_memories = [os.path.join(kit, name + ".v") for name in ("fakeram_32x46", "fakeram_256x128")]
harness = os.path.join(ROOT, "tests", "latency", "gvrx_latency_tb.sv")
cases = arguments.cases or [re.sub(r"^\+test=", "", plusarg) for plusarg in design["bench"]["plusargs"]]
case_dirs = [os.path.join(source, "tests", "cases", case) for case in cases]
missing = [path for path in rtl + bench + cells + kit_memories + [harness] + case_dirs if not os.path.exists(path)]
if missing:
    finish(False, f"missing {', '.join(missing)}")
os.makedirs(arguments.build, exist_ok=True)

# Copy the kit memory models with plain writes and no specify block. The kit's models OR each write into the
# old word, which would corrupt every reused line-buffer slot and stop the bench on mismatches.
memories = []
for path in kit_memories:
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
    if count != 1:
        finish(False, f"{path}: the write statement was not found")
    copy = os.path.join(arguments.build, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    memories.append(copy)

# Build the bench with the probe around it
print(f"latency_check: building the bench with the probe in {arguments.build}")
binary = os.path.join(arguments.build, "obj", "latency")
build_log = os.path.join(arguments.build, "build.log")
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir",
           os.path.join(arguments.build, "obj"), "--top-module", "gvrx_latency_tb", "-o", "latency",
           "-j", str(arguments.jobs)] + rtl + memories + cells + bench + [harness]
with open(build_log, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
if result.returncode != 0 or not os.path.isfile(binary):
    with open(build_log) as log:
        print("".join(line for line in log if "%Error" in line)[:3000])
    finish(False, f"build failed, see {build_log}")

# Run each case and match its events
summary = []
all_ok = True
for case in cases:
    events = os.path.join(arguments.build, f"{case}.events")
    run_log = os.path.join(arguments.build, f"{case}.log")
    print(f"latency_check: running {case}")
    if os.path.exists(events):
        os.remove(events)
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([binary, f"+test={case}", f"+latency_log={events}"], stdout=log,
                                    stderr=subprocess.STDOUT, cwd=source, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"latency_check: {case}: ran past {arguments.timeout} s")
        summary.append(f"{case} timed out")
        all_ok = False
        continue
    with open(run_log) as log:
        verdicts = [line.strip() for line in log if line.startswith("BENCH ")]
    if "BENCH PASS" not in verdicts:
        print(f"latency_check: {case}: the bench did not pass ({verdicts[-1] if verdicts else 'no verdict'}), "
              f"see {run_log}")
        all_ok = False
    if not os.path.isfile(events):
        print(f"latency_check: {case}: no event log")
        summary.append(f"{case} no events")
        all_ok = False
        continue
    figures, problems = judge(events)
    ok = report(case, figures, problems)
    all_ok = all_ok and ok and "BENCH PASS" in verdicts
    summary.append(f"{case} {figures['max']}")

finish(all_ok, f"maximum per run (limit {arguments.limit}): {', '.join(summary)}")
