#!/usr/bin/env python3
# Packets dropped behind a configuration frame

import argparse
import os
import random
import shutil
import sys
import time

import bench_runs
from bench_runs import BenchError, ROOT
from case_writer import Case
from gen_cases import port_of, send_step
from gvrx_model import MONO8, READY_HIGH, ModelError, map_frame, stream_frame

OPCODES = {"map": "OP_MAP", "stream": "OP_STREAM"}
PACKETS = ("leader", "payload")
TARGET = 4
OTHER = 9
WIDTH = 256
PAYLOAD = 1024
# The leader of the payload variant goes well ahead of the configuration frame, so that only the payload meets it
LEADER_LEAD = 40

parser = argparse.ArgumentParser()
parser.add_argument("--opcodes", nargs="+", default=list(OPCODES), help="configuration frames: map, stream")
parser.add_argument("--packets", nargs="+", default=list(PACKETS), help="packet after the gap: leader, payload")
parser.add_argument("--max-gap", type=int, default=12, help="largest gap in idle rx_clk cycles")
parser.add_argument("--build", default=os.path.join(ROOT, "build", "config_window"))
parser.add_argument("--bench", help="bench binary built earlier by this script, instead of a new build")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=120)
arguments = parser.parse_args()


def say(text):
    print(f"config_window: {text}", flush=True)


def finish(ok, text):
    say(("PASS " if ok else "FAIL ") + text)
    sys.exit(0 if ok else 1)


# Check the choices
unknown = [name for name in arguments.opcodes if name not in OPCODES] + \
    [name for name in arguments.packets if name not in PACKETS]
if unknown:
    finish(False, f"unknown opcode or packet {', '.join(unknown)}")
if arguments.max_gap < 1:
    finish(False, "the sweep needs a largest gap of at least 1")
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


def write_case(name, opcode, packet, gap):
    """A configured stream, then a configuration frame for another stream and, gap cycles later, its packet."""
    rng = random.Random(arguments.seed)
    case = Case(name, arguments.seed, rng)
    case.configure(TARGET, MONO8, WIDTH, PAYLOAD, port_of(TARGET))
    case.tready(READY_HIGH)
    block = case.block(port_of(TARGET), MONO8, WIDTH, 8, PAYLOAD)
    if packet == "payload":
        send_step(case, block, "L", expect="leader")
        case.idle(LEADER_LEAD)

    # The model takes every packet, so a drop shows as missing pixels. The control frame disables the target's
    # own entry and is kept from the model, so its packet must show as dropped.
    if opcode == "control":
        case.send(map_frame(TARGET, port_of(TARGET), 0), apply=False)
    elif opcode == "map":
        case.send(map_frame(OTHER, port_of(OTHER), 1))
    else:
        case.send(stream_frame(OTHER, MONO8, 64, 256))
    case.idle(gap)
    steps = ["L"] if packet == "leader" else []
    for step in steps + list(range(1, block.count + 1)) + ["T"]:
        send_step(case, block, step)
    case.end()
    return case.write(cases)


def outcome_of(opcode, packet, gap):
    """taken, dropped or other, with the first failure line."""
    name = f"{opcode}_{packet}_g{gap}"
    folder = write_case(name, opcode, packet, gap)
    log_path = os.path.join(logs, name + ".log")
    outcome = bench_runs.read_log(log_path, bench_runs.run(binary, name, log_path, arguments.timeout))
    shutil.rmtree(folder)
    if outcome["pass"]:
        return "taken", "", log_path
    line = outcome["failures"][0]
    if outcome["pending"] or any("unexpected resend request" in text or "missing" in text
                                 for text in outcome["failures"]):
        return "dropped", line, log_path
    return "other", line, log_path


# Check that the bench shows a packet dropped behind the control frame, then sweep the gap
say(f"gaps 0 to {arguments.max_gap} idle rx_clk cycles after the configuration frame's last beat")
rows = []
others = []
try:
    for packet in arguments.packets:
        for gap in (0, arguments.max_gap):
            kind, line, log_path = outcome_of("control", packet, gap)
            say(f"control {packet} gap {gap}: {kind}")
            if kind != "dropped":
                finish(False, f"the packet behind the control frame was {kind}, see {log_path}")

    for opcode in arguments.opcodes:
        for packet in arguments.packets:
            curve = []
            for gap in range(arguments.max_gap + 1):
                kind, line, log_path = outcome_of(opcode, packet, gap)
                curve.append((gap, kind))
                if kind == "other":
                    others.append(f"{OPCODES[opcode]} {packet} gap {gap}: {line} ({log_path})")
                elif kind == "dropped":
                    say(f"{OPCODES[opcode]} {packet} gap {gap}: {line}")
            dropped = [gap for gap, kind in curve if kind == "dropped"]
            taken = [gap for gap, kind in curve if kind == "taken"]
            say(f"{OPCODES[opcode]} {packet}: " + " ".join(f"{gap}:{kind}" for gap, kind in curve))
            rows.append((OPCODES[opcode], packet, max(dropped) if dropped else None, min(taken) if taken else None,
                         not dropped or not taken or max(dropped) < min(taken)))
except (BenchError, ModelError) as error:
    finish(False, str(error))

# Print the table
print()
print(f"{'opcode':10} {'packet':8} {'largest gap dropped':>19} {'first gap taken':>15}")
for opcode, packet, largest, first, _ in rows:
    largest = "none" if largest is None else largest
    first = "none" if first is None else first
    print(f"{opcode:10} {packet:8} {largest:>19} {first:>15}")
print()
for line in others:
    say(line)
if others:
    finish(False, f"{len(others)} runs failed without a drop")
if any(first is None for _, _, _, first, _ in rows):
    finish(False, f"a packet is dropped at every gap up to {arguments.max_gap}")
if not all(ordered for *_, ordered in rows):
    finish(False, "a packet is taken at a gap below one at which it is dropped")
finish(True, f"{len(rows)} sweeps")
