#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = ("R", "L", "SL")
CLOCK_TO_OUTPUT = "0.02"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "flow", "final.v"))
parser.add_argument("--chains", default=os.path.join(ROOT, "build", "flow", "scan_chains.txt"))
parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift"))
parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond twice the longest chain")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and simulation")
arguments = parser.parse_args()
started = time.time()


def say(text):
    print(f"scan_shift: [{time.time() - started:6.0f} s] {text}", flush=True)


def finish(ok, text):
    print(f"scan_shift: {'PASS' if ok else 'FAIL'} {text}", flush=True)
    sys.exit(0 if ok else 1)


# Find the tools and files
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        finish(False, f"{tool} is not on PATH")
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    finish(False, "FLOW_HOME is not set")
kit = os.path.join(flow_home, "platforms", "asap7", "verilog")
cell_files = [os.path.join(kit, "stdcell", name) for name in (
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)]
own_memories = [os.path.join(ROOT, "tb", "macros", "fakeregfile_32x46.v")]
kit_memories = [os.path.join(kit, name) for name in ("fakeram_32x46.v", "fakeram_256x128.v")]
bench = os.path.join(ROOT, "tests", "scan_shift", "gvrx_scan_shift_tb.sv")
inputs = [arguments.netlist, arguments.chains, bench] + cell_files + own_memories + kit_memories
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    finish(False, f"missing {', '.join(missing)}")
os.makedirs(arguments.work, exist_ok=True)

# Read the chain file
say(f"reading {arguments.chains}")
chains = []
problems = []
with open(arguments.chains) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        header = re.match(r"chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s*$", line)
        if header:
            index, port_in, port_out, clock, length = header.groups()
            if port_in != index or port_out != index:
                problems.append(f"line {number}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif line[0].isspace() and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            problems.append(f"line {number} is neither a chain header nor a flip-flop")
if not chains:
    problems.append("no chains")
indices = [chain["index"] for chain in chains]
if indices != list(range(len(chains))):
    problems.append(f"chains are not numbered 0 to {len(chains) - 1} in order")
for chain in chains:
    if chain["length"] != len(chain["flops"]):
        problems.append(f"chain {chain['index']} header says {chain['length']} and lists {len(chain['flops'])}")
if problems:
    finish(False, f"chain file malformed: {'; '.join(problems[:5])}")
longest = max(chain["length"] for chain in chains)
say(f"{len(chains)} chains, {min(chain['length'] for chain in chains)} to {longest} flip-flops")

# Read the scan port width and the cells used by the netlist
say(f"reading {arguments.netlist}")
with open(arguments.netlist) as handle:
    netlist = handle.read()
width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", netlist, re.M)
if not width:
    finish(False, "the netlist has no scan_in bus")
if int(width.group(1)) + 1 != len(chains):
    finish(False, f"the netlist has {int(width.group(1)) + 1} scan inputs and the chain file {len(chains)} chains")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
used = {}
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((\s*\))?", netlist, re.M):
    cell = match.group(1)
    if cell in keywords:
        continue
    portless = match.group(3) is not None
    used[cell] = used.get(cell, True) and portless
say(f"{len(used)} cell types in the netlist")

# Collect the kit cell models, each primitive once
primitives = {}
models = {}
for path in cell_files:
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0).strip())
    for match in re.finditer(r"^\s*module\s+(\w+?)_ASAP7_75t_R\b.*?^\s*endmodule\b", text, re.S | re.M):
        models.setdefault(match.group(1), match.group(0).strip())

# Drop the specify blocks and drive each delayed_ copy of a pin from the pin itself. Icarus 12 leaves these copies
# undriven when it skips the timing checks, so every flip-flop would read X.
for name, model in models.items():
    model = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", model, flags=re.S | re.M)
    pins = re.match(r"module\s+\w+\s*(?:\(([^)]*)\))?", model).group(1) or ""
    pins = pins.replace(" ", "").split(",")
    copies = sorted({pin for pin in re.findall(r"\bdelayed_(\w+)\b", model) if pin in pins})
    drives = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in copies)
    models[name] = re.sub(r"endmodule$", drives + "endmodule", model)

# Delay every flip-flop output by 20 ps. The kit models have no delays, so without it a flip-flop near the clock
# root could change before one deeper in the tree has sampled it.
for name in models:
    if name.startswith(("DFF", "SDF")):
        models[name] = re.sub(r"\bbuf\s*\((QN?)\s*,", rf"buf #({CLOCK_TO_OUTPUT}) (\1,", models[name])

# Write the models under each flavour name that the netlist uses
memories = {"fakeregfile_32x46", "fakeram_32x46", "fakeram_256x128"}
library = os.path.join(arguments.work, "cells.v")
unmodelled = []
generated = []
with open(library, "w") as out:
    out.write("// Generated by scripts/scan_shift.py from the ASAP7 kit's RVT cell models\n\n`timescale 1ns/10ps\n\n")
    out.write("\n\n".join(primitives.values()) + "\n\n")
    for cell in sorted(used):
        if cell in memories:
            continue
        flavour = re.match(r"(\w+?)_ASAP7_75t_(" + "|".join(FLAVOURS) + r")$", cell)
        if flavour and flavour.group(1) in models:
            out.write(models[flavour.group(1)].replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour.group(2)) + "\n\n")
        elif used[cell]:
            out.write(f"module {cell};\nendmodule\n\n")
            generated.append(cell)
        else:
            unmodelled.append(cell)
if generated:
    say(f"note: wrote empty models for the portless cells {', '.join(generated)}")
if unmodelled:
    finish(False, f"no model for {', '.join(unmodelled)}")
say(f"cell models written to {library}")

# Copy the kit memory models without their specify blocks, because Icarus rejects the edge-sensitive path without
# a data source that they declare
memory_models = list(own_memories)
for path in kit_memories:
    with open(path) as handle:
        text = handle.read()
    copy = os.path.join(arguments.work, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M))
    memory_models.append(copy)

# Write a pseudo-random pattern, different for every chain
cycles = 2 * longest + arguments.margin
sources = [random.Random(1000 + chain["index"]) for chain in chains]
pattern = [[source.getrandbits(1) for source in sources] for _ in range(cycles)]
pattern_file = os.path.join(arguments.work, "pattern.txt")
with open(pattern_file, "w") as handle:
    for word in pattern:
        handle.write("".join(str(bit) for bit in reversed(word)) + "\n")

# Compile
say("compiling with Icarus Verilog")
image = os.path.join(arguments.work, "scan_shift.vvp")
compile_log = os.path.join(arguments.work, "compile.log")
command = ["iverilog", "-g2012", "-o", image, "-s", "gvrx_scan_shift_tb", f"-Pgvrx_scan_shift_tb.CHAINS={len(chains)}",
           bench, library, arguments.netlist] + memory_models
try:
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    finish(False, f"compile ran past {arguments.timeout} s")
if result.returncode != 0:
    with open(compile_log) as log:
        print("".join(line for line in log if "error" in line.lower())[:3000])
    finish(False, f"compile failed, see {compile_log}")

# Simulate, printing the testbench's progress
say(f"simulating {cycles} shift cycles")
result_file = os.path.join(arguments.work, "scan_out.txt")
if os.path.exists(result_file):
    os.remove(result_file)
sim_log = os.path.join(arguments.work, "sim.log")
done = False
command = ["vvp", "-n", image, f"+pattern={pattern_file}", f"+result={result_file}", f"+cycles={cycles}"]
process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
expired = threading.Event()
watchdog = threading.Timer(arguments.timeout, lambda: (expired.set(), process.kill()))
watchdog.start()
with open(sim_log, "w") as log:
    for line in process.stdout:
        log.write(line)
        if line.startswith("SHIFT"):
            say(line.strip())
            done = done or line.startswith("SHIFT DONE")
process.wait()
watchdog.cancel()
if expired.is_set():
    finish(False, f"simulation ran past {arguments.timeout} s, see {sim_log}")
if process.returncode != 0 or not done:
    finish(False, f"simulation ended early, see {sim_log}")

# Read scan_out, one word a cycle
with open(result_file) as handle:
    samples = [line.strip() for line in handle if line.strip()]
if len(samples) != cycles or any(len(sample) != len(chains) for sample in samples):
    finish(False, f"{result_file} has {len(samples)} words of {cycles}")


# Find the delay and inversion that explain the tail of a failing chain
def explain(position, length):
    tail = range(cycles - longest // 2, cycles)
    for delay in range(max(1, length - 16), length + 17):
        for invert in (0, 1):
            if all(samples[cycle][-1 - position] == str(pattern[cycle - delay][position] ^ invert) for cycle in tail):
                extra = " and an extra inversion" if invert != delay & 1 else ""
                return f"scan_out matches a chain of {delay} flip-flops{extra}"
    return "scan_out matches no nearby chain length"


# Compare each chain after its fill
failures = []
for position, chain in enumerate(chains):
    length = chain["length"]
    invert = length & 1
    wrong = []
    for cycle in range(length, cycles):
        expected = str(pattern[cycle - length][position] ^ invert)
        if samples[cycle][-1 - position] != expected:
            wrong.append(cycle)
    label = f"chain {chain['index']} ({chain['clock']}, {length} flip-flops)"
    if wrong:
        first = wrong[0]
        got = samples[first][-1 - position]
        say(f"{label}: FAIL, {len(wrong)} of {cycles - length} cycles wrong, first at cycle {first} "
            f"(scan_out {got}), {explain(position, length)}")
        failures.append(f"chain {chain['index']} from cycle {first}")
    else:
        say(f"{label}: pass, {cycles - length} cycles match")

if failures:
    finish(False, f"{len(failures)} of {len(chains)} chains: {', '.join(failures)}")
finish(True, f"{len(chains)} chains")
