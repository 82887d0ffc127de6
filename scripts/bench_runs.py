# Testbench builds and runs for measurements

import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

SUMMARY = re.compile(r"^(\d+) beats, (\d+) pixels, (\d+) frame ends, (\d+) resend requests;")
FIGURE = re.compile(r"^FIGURE pixels_per_cycle ([0-9.]+)$")


class BenchError(Exception):
    pass


def build(folder, cases, jobs, probes=(), precision=None):
    """Build the unchanged testbench on the RTL, with any probes bound into it, reading its cases from the cases
    folder; returns the binary. A precision such as 1fs overrides every file's time precision, so that the clocks
    run at their nominal periods instead of periods rounded to 1 ps."""
    if shutil.which("verilator") is None:
        raise BenchError("verilator is not on PATH")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise BenchError("FLOW_HOME is not set")
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    cells = [
        os.path.join(ROOT, "tests", "occ", "kit_sl_cells.v"),
        os.path.join(kit, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
        os.path.join(kit, "stdcell", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"),
    ]
    kit_memories = [os.path.join(kit, name + ".v") for name in ("fakeram_32x46", "fakeram_256x128")]
    probes = [os.path.abspath(path) for path in probes]
    missing = [path for path in rtl + bench + cells + kit_memories + probes if not os.path.exists(path)]
    if missing:
        raise BenchError(f"missing {', '.join(missing)}")
    os.makedirs(folder, exist_ok=True)

    # Copy the kit memory models with plain writes and no specify block
    # The kit's models OR each write into the old word, which would corrupt every reused line-buffer slot.
    memories = []
    for path in kit_memories:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
        text, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            raise BenchError(f"{path}: the write statement was not found")
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        memories.append(copy)

    # Build with the case folder moved into the build tree
    object_dir = os.path.join(folder, "obj")
    binary = os.path.join(object_dir, "bench")
    if os.path.exists(binary):
        os.remove(binary)
    build_log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               f'-DGVRX_CASES="{os.path.abspath(cases)}/"',
               "--x-initial", "unique", "--x-assign", "unique", "--Mdir", object_dir, "--top-module",
               design["bench"]["top"], "-o", "bench", "-j", str(jobs),
               "-MAKEFLAGS", f"-j{jobs} OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-I" + os.path.join(ROOT, "tb", "macros"), "-I" + os.path.join(ROOT, "tb"),
               "-I" + os.path.join(ROOT, "rtl"), "-I" + ROOT] + memories + cells + rtl + bench + probes
    if precision:
        command[1:1] = ["--timescale-override", "/" + precision]
    with open(build_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(build_log) as log:
            print("".join(line for line in log if "%Error" in line)[:3000], end="")
        raise BenchError(f"build failed, see {build_log}")
    return binary


def run(binary, name, log_path, timeout, seed=1, plusargs=()):
    """Run one case, with any further plusargs, and return the process exit code."""
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([binary, f"+test={name}", f"+verilator+seed+{seed}", *plusargs], stdout=log,
                                    stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise BenchError(f"{name}: the run went past {timeout} s, see {log_path}")
    return result.returncode


def read_log(log_path, returncode):
    """Read the bench's verdict, its failure and pending lines, its output summary and its rate figure."""
    outcome = {"pass": None, "failures": [], "pending": [], "beats": None, "pixels": None, "frame_ends": None,
               "requests": None, "pixels_per_cycle": None}
    passed = False
    try:
        with open(log_path) as log:
            lines = [line.strip() for line in log]
    except OSError as error:
        raise BenchError(f"{log_path}: {error.strerror}")
    for line in lines:
        if line == "BENCH PASS":
            passed = True
        elif line.startswith("BENCH FAIL "):
            outcome["failures"].append(line)
        elif line.startswith("stream ") and " waits for " in line:
            outcome["pending"].append(line)
        match = SUMMARY.match(line)
        if match:
            outcome["beats"], outcome["pixels"], outcome["frame_ends"], outcome["requests"] = map(int, match.groups())
        match = FIGURE.match(line)
        if match:
            outcome["pixels_per_cycle"] = float(match.group(1))
    if passed == bool(outcome["failures"]):
        raise BenchError(f"{log_path}: {'both' if passed else 'no'} BENCH verdicts (exit code {returncode})")
    outcome["pass"] = passed
    if outcome["pass"] and (returncode != 0 or outcome["beats"] is None):
        raise BenchError(f"{log_path}: BENCH PASS with exit code {returncode} or without its output summary")
    return outcome
