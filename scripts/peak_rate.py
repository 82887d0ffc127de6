#!/usr/bin/env python3
# Peak pixel rate at the DMA port

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GOAL = 15.2
# The port figure counts no fill or drain latency, so it must agree with the rate over the cycles in which the FIFO
# holds data, which only a probe inside the design can count.
AGREEMENT = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--goal", type=float, default=GOAL, help="pixels a cycle that the run must reach")
parser.add_argument("--agreement", type=float, default=AGREEMENT,
                    help="largest relative difference between the port figure and the FIFO-occupied figure")
parser.add_argument("--build", default=os.path.join(ROOT, "build", "peak_rate"))
parser.add_argument("--rtl-root", default=ROOT, help="tree holding design.json, its files and the cases, for a patched copy")
parser.add_argument("--probe", default=os.path.join(ROOT, "tests", "peak", "gvrx_peak_probe.sv"))
parser.add_argument("--seed", type=int, default=1, help="Verilator seed for the random start state")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


def say(text):
    print(f"peak_rate: {text}", flush=True)


def finish(ok, text):
    say(("PASS " if ok else "FAIL ") + text)
    sys.exit(0 if ok else 1)


# Find the tools and files
if shutil.which("verilator") is None:
    finish(False, "verilator is not on PATH")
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
probe = os.path.abspath(arguments.probe)
case_dir = os.path.join(source, "tests", "cases", "peak")
missing = [path for path in rtl + bench + cells + kit_memories + [probe, case_dir] if not os.path.exists(path)]
if missing:
    finish(False, f"missing {', '.join(missing)}")
os.makedirs(arguments.build, exist_ok=True)

# Copy the kit memory models with plain writes and no specify block
# The kit's models OR each write into the old word, which would corrupt every reused line-buffer slot.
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

# Build the unchanged bench with the probe bound into the design
shown = os.path.relpath(probe, ROOT) if probe.startswith(ROOT + os.sep) else probe
say(f"building the bench with {shown} in {arguments.build}")
started = time.time()
object_dir = os.path.join(arguments.build, "obj")
binary = os.path.join(object_dir, "bench")
if os.path.exists(binary):
    os.remove(binary)
build_log = os.path.join(arguments.build, "build.log")
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
           "--x-initial", "unique", "--x-assign", "unique", "--Mdir", object_dir, "--top-module",
           design["bench"]["top"], "-o", "bench", "-j", str(arguments.jobs),
           "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
           "-I" + os.path.join(source, "tb", "macros"), "-I" + os.path.join(source, "tb"), "-I" + os.path.join(source, "rtl"),
           "-I" + source] + memories + cells + rtl + bench + [probe]
with open(build_log, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
if result.returncode != 0 or not os.path.isfile(binary):
    with open(build_log) as log:
        print("".join(line for line in log if "%Error" in line)[:3000], end="")
    finish(False, f"build failed, see {build_log}")
say(f"built in {time.time() - started:.0f} s")

# Run the peak case with the bench's own defaults
say(f"running +test=peak, seed {arguments.seed}")
started = time.time()
run_log = os.path.join(arguments.build, "peak.log")
try:
    with open(run_log, "w") as log:
        result = subprocess.run([binary, "+test=peak", f"+verilator+seed+{arguments.seed}"], stdout=log,
                                stderr=subprocess.STDOUT, cwd=source, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    finish(False, f"the run went past {arguments.timeout} s, see {run_log}")
say(f"ran in {time.time() - started:.0f} s, exit code {result.returncode}")

# Read the bench's verdict, its figure and both pixel counts
verdict = None
bench_pixels = None
bench_figure = None
occupied = None
probe_pixels = None
with open(run_log) as log:
    for line in log:
        line = line.strip()
        if line.startswith("BENCH "):
            verdict = line
        match = re.match(r"^\d+ beats, (\d+) pixels,", line)
        if match:
            bench_pixels = int(match.group(1))
        match = re.match(r"^FIGURE pixels_per_cycle ([0-9.]+)$", line)
        if match:
            bench_figure = match.group(1)
        match = re.match(r"^PEAK occupied (\d+) pixels (\d+)$", line)
        if match:
            occupied = int(match.group(1))
            probe_pixels = int(match.group(2))
if result.returncode != 0 or verdict != "BENCH PASS":
    finish(False, f"the bench did not pass ({verdict or 'no verdict'}), see {run_log}")
if bench_pixels is None or bench_figure is None or occupied is None:
    finish(False, f"no pixel summary, no FIGURE pixels_per_cycle line or no probe line in {run_log}")
port_rate = float(bench_figure)
say(f"bench: {port_rate:.2f} pixels a cycle at the DMA port")
say(f"probe: {probe_pixels} pixels taken, FIFO holding data in {occupied} cycles")

# Check that the probe counted the pixels that the bench checked
if probe_pixels != bench_pixels:
    finish(False, f"the probe counted {probe_pixels} pixels and the bench {bench_pixels}")
if occupied == 0:
    finish(False, "the FIFO never held data")

# Check the port figure against the FIFO-occupied rate, then judge it against the goal
occupied_rate = probe_pixels / occupied
say(f"{occupied_rate:.2f} pixels a cycle over the cycles in which the FIFO holds data")
difference = abs(port_rate - occupied_rate) / occupied_rate
if difference > arguments.agreement:
    finish(False, f"the port figure {port_rate:.2f} is {100 * difference:.1f}% from the FIFO-occupied rate "
           f"{occupied_rate:.2f}, more than {100 * arguments.agreement:g}%")
finish(port_rate >= arguments.goal, f"{port_rate:.2f} pixels a cycle at the DMA port, within "
       f"{100 * difference:.1f}% of the FIFO-occupied rate (goal {arguments.goal:g})")
