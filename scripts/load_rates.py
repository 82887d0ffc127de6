#!/usr/bin/env python3
# Register group load rates in the workload

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["module", "group", "width", "clock", "enable_expression", "decision", "note"]

parser = argparse.ArgumentParser()
parser.add_argument("--groups", nargs="+", default=None,
                    help="group tables (default: scripts/load_groups/*.tsv)")
parser.add_argument("--gates", action="store_true", help="also count the enable duty of every gvrx_clock_gate")
parser.add_argument("--gate-reset", default="core_rst || rx_rst",
                    help="expression in the top module's scope during which gate edges are not counted")
parser.add_argument("--build", default=os.path.join(ROOT, "build", "load_rates"))
parser.add_argument("--out", default=None, help="TSV of the results (default: BUILD/load_rates.tsv)")
parser.add_argument("--rtl-root", default=ROOT, help="tree holding design.json, its files and the cases")
parser.add_argument("--test", default="workload", help="bench run to count in")
parser.add_argument("--seed", type=int, default=1, help="Verilator seed for the random start state")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()


def say(text):
    print(f"load_rates: {text}", flush=True)


def finish(ok, text):
    say(("PASS " if ok else "FAIL ") + text)
    sys.exit(0 if ok else 1)


def identifier(text):
    return re.sub(r"\W", "_", text)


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
case_dir = os.path.join(source, "tests", "cases", arguments.test)
missing = [path for path in rtl + bench + cells + kit_memories + [case_dir] if not os.path.exists(path)]
if missing:
    finish(False, f"missing {', '.join(missing)}")
core_period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
build = os.path.abspath(arguments.build)
os.makedirs(build, exist_ok=True)
out_path = os.path.abspath(arguments.out or os.path.join(build, "load_rates.tsv"))

# Read the group tables
table_paths = arguments.groups
if table_paths is None:
    table_paths = sorted(glob.glob(os.path.join(ROOT, "scripts", "load_groups", "*.tsv")))
groups = []
for path in table_paths:
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "module":
                continue
            if len(fields) < 5 or len(fields) > len(COLUMNS):
                finish(False, f"{path}:{number}: {len(fields)} columns, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, [field.strip() for field in fields] + [""] * (len(COLUMNS) - len(fields))))
            if not re.fullmatch(r"\d+", row["width"]):
                finish(False, f"{path}:{number}: width '{row['width']}' is not a number")
            row["width"] = int(row["width"])
            row["where"] = f"{os.path.basename(path)}:{number}"
            groups.append(row)
say(f"{len(groups)} groups from {len(table_paths)} tables")
if not groups and not arguments.gates:
    finish(False, "no groups to count and --gates not given")

# Find each module's source and the reset beside its clock
module_text = {}
for path in rtl:
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
        module_text[match.group(1)] = match.group(2)
for row in groups:
    text = module_text.get(row["module"])
    if text is None:
        finish(False, f"{row['where']}: module {row['module']} is not in the design")
    if not re.search(rf"\b{re.escape(row['clock'])}\b", text):
        finish(False, f"{row['where']}: {row['module']} has no signal {row['clock']}")
    # The reset is named after the clock (clk and rst, wr_clk and wr_rst), else the module's rst.
    row["reset"] = None
    for name in (row["clock"].replace("clk", "rst"), "rst"):
        if re.search(rf"\blogic\b[^;]*\b{re.escape(name)}\b", text):
            row["reset"] = name
            break
    if row["reset"] is None:
        say(f"{row['where']}: {row['module']} has no reset beside {row['clock']}, so every edge is counted")

# Write the counters and bind statements
counter_path = os.path.join(build, "gvrx_load_counters.sv")
lines = ["// Load and gate counters", "", "`timescale 1ns/1ps", ""]
lines += [
    "module gvrx_load_counter #(",
    "  parameter string GROUP = \"\",",
    "  parameter int    WIDTH = 1",
    ") (",
    "  input logic clk,",
    "  input logic rst,",
    "  input logic enable",
    ");",
    "",
    "  longint edges = 0;",
    "  longint loads = 0;",
    "",
    "  always @(posedge clk) begin",
    "    if (!rst) begin",
    "      edges <= edges + 1;",
    "      if (enable) begin",
    "        loads <= loads + 1;",
    "      end",
    "    end",
    "  end",
    "",
    "  final begin",
    "    $display(\"LOAD %m %s %0d %0d %0d\", GROUP, WIDTH, edges, loads);",
    "  end",
    "",
    "endmodule",
    "",
    "module gvrx_gate_counter (",
    "  input logic clk,",
    "  input logic enable,",
    "  input logic test_enable,",
    "  input logic gated_clk,",
    "  input logic hold",
    ");",
    "",
    "  longint edges = 0;",
    "  longint enabled = 0;",
    "  longint test_enabled = 0;",
    "  longint pulses = 0;",
    "",
    "  // Sample the enables before the edge, as the gate latch holds them",
    "  always @(posedge clk) begin",
    "    if (!hold) begin",
    "      edges <= edges + 1;",
    "      if (enable) begin",
    "        enabled <= enabled + 1;",
    "      end",
    "      if (test_enable) begin",
    "        test_enabled <= test_enabled + 1;",
    "      end",
    "    end",
    "  end",
    "",
    "  always @(posedge gated_clk) begin",
    "    if (!hold) begin",
    "      pulses <= pulses + 1;",
    "    end",
    "  end",
    "",
    "  final begin",
    "    $display(\"GATE %m %0d %0d %0d %0d\", edges, enabled, test_enabled, pulses);",
    "  end",
    "",
    "endmodule",
    "",
]
names = {}
for row in groups:
    name = "u_load_" + identifier(row["group"])
    names[(row["module"], name)] = names.get((row["module"], name), 0) + 1
    if names[(row["module"], name)] > 1:
        name += f"_{names[(row['module'], name)]}"
    row["instance"] = name
    reset = row["reset"] or "1'b0"
    lines += [
        f"bind {row['module']} gvrx_load_counter #(.GROUP(\"{row['group']}\"), .WIDTH({row['width']})) {name} (",
        f"  .clk    ({row['clock']}),",
        f"  .rst    ({reset}),",
        f"  .enable ({row['enable_expression']})",
        ");",
        "",
    ]
if arguments.gates:
    # Bind a probe into the top to carry the reset, because a gate has no reset of its own.
    top = design["top"]
    with open(bench[-1]) as handle:
        match = re.search(rf"^\s*{top}\s+(?:#\(.*?\)\s*)?(\w+)\s*\(", handle.read(), flags=re.M | re.S)
    if match is None:
        finish(False, f"no instance of {top} found in {bench[-1]}")
    top_path = f"{design['bench']['top']}.{match.group(1)}"
    lines += [
        "module gvrx_gate_hold (input logic hold);",
        "endmodule",
        "",
        f"bind {top} gvrx_gate_hold u_gate_hold (.hold({arguments.gate_reset}));",
        "",
        "bind gvrx_clock_gate gvrx_gate_counter u_gate_count (",
        "  .clk         (clk),",
        "  .enable      (enable),",
        "  .test_enable (test_enable),",
        "  .gated_clk   (gated_clk),",
        f"  .hold        ({top_path}.u_gate_hold.hold)",
        ");",
        "",
    ]
with open(counter_path, "w") as handle:
    handle.write("\n".join(lines))
say(f"wrote {len(groups)} counters{' and the gate counter' if arguments.gates else ''} to {counter_path}")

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
    copy = os.path.join(build, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    memories.append(copy)

# Build the unchanged bench with the counters bound into the design
say(f"building the bench from {source} in {build}")
started = time.time()
object_dir = os.path.join(build, "obj")
binary = os.path.join(object_dir, "bench")
if os.path.exists(binary):
    os.remove(binary)
build_log = os.path.join(build, "build.log")
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
           "--x-initial", "unique", "--x-assign", "unique", "--threads", "1", "--Mdir", object_dir,
           "--top-module", design["bench"]["top"], "-o", "bench", "-j", str(arguments.jobs),
           "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
           "-I" + os.path.join(source, "tb", "macros"), "-I" + os.path.join(source, "tb"), "-I" + os.path.join(source, "rtl"),
           "-I" + source] + memories + cells + rtl + bench + [counter_path]
with open(build_log, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=source,
                            env=dict(os.environ, MAKEFLAGS=f"-j{arguments.jobs}"))
if result.returncode != 0 or not os.path.isfile(binary):
    with open(build_log) as log:
        print("".join(line for line in log if "%Error" in line)[:3000], end="")
    finish(False, f"build failed, see {build_log}")
say(f"built in {time.time() - started:.0f} s")

# Run the workload at the core_clk period of the design
say(f"running +test={arguments.test} +period_ns={core_period}, seed {arguments.seed}")
started = time.time()
run_log = os.path.join(build, f"{arguments.test}.log")
try:
    with open(run_log, "w") as log:
        result = subprocess.run([binary, f"+test={arguments.test}", f"+period_ns={core_period}",
                                 f"+verilator+seed+{arguments.seed}"], stdout=log, stderr=subprocess.STDOUT,
                                cwd=source, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    finish(False, f"the run went past {arguments.timeout} s, see {run_log}")
say(f"ran in {time.time() - started:.0f} s, exit code {result.returncode}")

# Read the verdict and the counts
verdict = None
loads = []
gates = []
with open(run_log) as log:
    for line in log:
        line = line.strip()
        if line.startswith("BENCH "):
            verdict = line
        match = re.match(r"^LOAD (\S+) (\S+) (\d+) (\d+) (\d+)$", line)
        if match:
            loads.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(5))))
        match = re.match(r"^GATE (\S+) (\d+) (\d+) (\d+) (\d+)$", line)
        if match:
            gates.append((match.group(1), *[int(match.group(index)) for index in range(2, 6)]))
if result.returncode != 0 or verdict != "BENCH PASS":
    finish(False, f"the bench did not pass ({verdict or 'no verdict'}), see {run_log}")


def place(path, instance):
    # Drop the bench and counter levels, keeping the design's own hierarchy
    parts = path.split(".")
    if parts and parts[-1] == instance:
        parts = parts[:-1]
    return ".".join(parts[2:]) or parts[-1]


# Match every group to its counters
results = []
failures = []
for row in groups:
    found = [entry for entry in loads if entry[0].split(".")[-1] == row["instance"] and entry[1] == row["group"]]
    if not found:
        failures.append(f"{row['where']}: no counter of {row['module']}.{row['group']} reported")
    for path, _, width, edges, count in found:
        rate = count / edges if edges else 0.0
        results.append({
            "module": row["module"], "instance": place(path, row["instance"]), "group": row["group"],
            "width": width, "clock": row["clock"], "edges": edges, "loads": count, "rate": rate,
            "idle_x_width": (1.0 - rate) * width, "decision": row["decision"],
        })
        if edges == 0:
            failures.append(f"{row['where']}: {place(path, row['instance'])}.{row['group']} saw no {row['clock']} edge")

# Print the groups
header = ["module", "instance", "group", "width", "clock", "edges", "loads", "rate", "idle_x_width", "decision"]
if results:
    column = max(len(entry["instance"]) for entry in results)
    print(f"{'instance':<{column}} {'group':<24} {'width':>5} {'clock':<7} {'edges':>8} {'loads':>8} {'rate':>6} "
          f"{'idle x width':>12}  decision")
    for entry in results:
        print(f"{entry['instance']:<{column}} {entry['group']:<24} {entry['width']:>5} {entry['clock']:<7} "
              f"{entry['edges']:>8} {entry['loads']:>8} {entry['rate']:>6.3f} {entry['idle_x_width']:>12.1f}  "
              f"{entry['decision']}")

# Print the gates
gate_rows = []
if arguments.gates:
    if not gates:
        say("no gvrx_clock_gate instance in the design")
    else:
        print(f"{'gate':<48} {'edges':>8} {'enabled':>8} {'duty':>6} {'test':>6} {'pulses':>8}")
    for path, edges, enabled, test_enabled, pulses in gates:
        where = place(path, "u_gate_count")
        duty = enabled / edges if edges else 0.0
        gate_rows.append((where, edges, enabled, duty, test_enabled, pulses))
        print(f"{where:<48} {edges:>8} {enabled:>8} {duty:>6.3f} {test_enabled:>6} {pulses:>8}")
        if edges == 0:
            failures.append(f"gate {where} saw no clock edge")

# Write the table
with open(out_path, "w") as handle:
    handle.write("\t".join(["kind"] + header + ["test_enabled", "pulses"]) + "\n")
    for entry in results:
        values = [entry[key] for key in header]
        values = [f"{value:.4f}" if isinstance(value, float) else str(value) for value in values]
        handle.write("\t".join(["group"] + values + ["", ""]) + "\n")
    # A gate's loads are the edges with its enable high, and its rate is the enable duty.
    for where, edges, enabled, duty, test_enabled, pulses in gate_rows:
        handle.write("\t".join(["gate", "gvrx_clock_gate", where, "", "", "clk", str(edges), str(enabled),
                                f"{duty:.4f}", "", "", str(test_enabled), str(pulses)]) + "\n")
say(f"wrote {out_path}")

for text in failures:
    say(text)
if failures:
    finish(False, f"{len(failures)} groups or gates without counts")
finish(True, f"{len(results)} group instances and {len(gate_rows)} gates counted in +test={arguments.test}")
