#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REC_BEAT = 0
ETHERTYPE_CONFIG = 0x88B5
ETHERTYPE_IPV4 = 0x0800
GVSP_LEADER = 1
GVSP_TRAILER = 2
GVSP_PAYLOAD = 3

parser = argparse.ArgumentParser()
parser.add_argument("--case", default="formats", help="test case whose first frames are sent")
parser.add_argument("--rtl-root", default=ROOT, help="tree holding the design.json files and the cases, for a modified copy")
parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_xsim"))
parser.add_argument("--reset-periods", type=int, default=16)
parser.add_argument("--idle", type=int, default=2000)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()


def finish(ok, text):
    print(("PASS" if ok else "FAIL") + f": reset_xsim {text}")
    sys.exit(0 if ok else 1)


# Find the tools and files
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        finish(False, f"{tool} is not on PATH")
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    finish(False, "FLOW_HOME is not set")
kit = os.path.join(flow_home, "platforms", "asap7", "verilog")
with open(os.path.join(ROOT, "design.json")) as handle:
    design = json.load(handle)
rtl = [os.path.join(arguments.rtl_root, name) for name in design["files"]]
models = [
    os.path.join(ROOT, "tb", "macros", "fakeregfile_32x46.v"),
    os.path.join(ROOT, "tests", "occ", "kit_sl_cells.v"),
    os.path.join(kit, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
    os.path.join(kit, "stdcell", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"),
]
kit_memories = [os.path.join(kit, name + ".v") for name in ("fakeram_32x46", "fakeram_256x128")]
harness = os.path.join(ROOT, "tests", "xsim", "gvrx_reset_tb.sv")
stimulus = os.path.join(arguments.rtl_root, "tests", "cases", arguments.case, "stim.hex")
missing = [path for path in rtl + models + kit_memories + [harness, stimulus] if not os.path.isfile(path)]
if missing:
    finish(False, f"missing {', '.join(missing)}")
os.makedirs(arguments.build, exist_ok=True)

# Copy the kit memory models without their specify blocks, because Icarus rejects the edge-sensitive path
# without a data source that they declare. Their behaviour is unchanged.
for path in kit_memories:
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    copy = os.path.join(arguments.build, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    models.append(copy)


# Read the case's receive frames
def read_frames(path):
    frames = []
    current = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            record = int(line, 16)
            if record >> 304 != REC_BEAT:
                continue
            current.append(record & ((1 << 266) - 1))
            if (record >> 264) & 1:
                frames.append(current)
                current = []
    return frames


def frame_bytes(frame):
    data = b""
    for record in frame:
        count = (record >> 256) & 0xFF
        data += (record & ((1 << 256) - 1)).to_bytes(32, "little")[:count]
    return data


def classify(frame):
    data = frame_bytes(frame)
    at = 12
    ethertype = int.from_bytes(data[at:at + 2], "big")
    if ethertype == 0x8100:
        at += 4
        ethertype = int.from_bytes(data[at:at + 2], "big")
    if ethertype == ETHERTYPE_CONFIG:
        return ("config", None, None)
    if ethertype != ETHERTYPE_IPV4:
        return ("other", None, None)
    ip = at + 2
    udp = ip + 4 * (data[ip] & 0x0F)
    port = int.from_bytes(data[udp + 2:udp + 4], "big")
    gvsp = udp + 8
    extended = data[gvsp + 4] & 0x80
    kind = data[gvsp + 4] & 0x0F
    if extended:
        packet = int.from_bytes(data[gvsp + 16:gvsp + 20], "big") & 0xFFFFFF
    else:
        packet = int.from_bytes(data[gvsp + 5:gvsp + 8], "big")
    return ({GVSP_LEADER: "leader", GVSP_TRAILER: "trailer", GVSP_PAYLOAD: "payload"}.get(kind, "other"), port, packet)


# Pick the first configuration, then the first block's leader, its second payload packet and its trailer.
# Leaving out packet 1 makes the tracker request a resend, so both output ports carry transfers.
print(f"reset_xsim: reading frames of case {arguments.case}")
frames = read_frames(stimulus)
chosen = []
port = None
for frame in frames:
    kind, frame_port, packet = classify(frame)
    if port is None:
        if kind == "config":
            chosen.append(("configuration", frame))
        elif kind == "leader" and chosen:
            port = frame_port
            chosen.append(("leader", frame))
        continue
    if frame_port != port:
        continue
    if kind == "payload" and packet == 2:
        chosen.append(("payload packet 2", frame))
    elif kind == "trailer":
        chosen.append((f"trailer (packet {packet})", frame))
        break
names = [name for name, _ in chosen]
if port is None or "payload packet 2" not in names or not names[-1].startswith("trailer"):
    finish(False, f"case {arguments.case} has no configuration, leader, payload packet 2 and trailer in order")
for name, frame in chosen:
    print(f"reset_xsim:   {name}: {len(frame)} beats, {len(frame_bytes(frame))} bytes")

beat_file = os.path.join(arguments.build, "beats.hex")
count = 0
with open(beat_file, "w") as handle:
    for _, frame in chosen:
        for index, record in enumerate(frame):
            idle = 16 if index == 0 else 0
            handle.write(f"{(idle << 272) | record:072x}\n")
            count += 1

# Compile
print(f"reset_xsim: compiling {len(rtl)} RTL files from {arguments.rtl_root}")
image = os.path.join(arguments.build, "gvrx_reset_tb.vvp")
compile_log = os.path.join(arguments.build, "compile.log")
command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", "gvrx_reset_tb", harness] + rtl + models
with open(compile_log, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    with open(compile_log) as log:
        print("".join(line for line in log if "error" in line.lower())[:3000])
    finish(False, f"compile failed, see {compile_log}")

# Simulate, printing the harness's progress
print("reset_xsim: simulating")
sim_log = os.path.join(arguments.build, "sim.log")
lines = []
command = ["vvp", "-n", image, f"+beats={beat_file}", f"+count={count}", f"+reset_periods={arguments.reset_periods}",
           f"+idle={arguments.idle}"]
try:
    with open(sim_log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith("XSIM"):
                print("  " + line.rstrip())
        process.wait(timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    process.kill()
    finish(False, f"simulation ran past {arguments.timeout} s")

# Judge
text = "\n".join(lines)
if "XSIM DONE" not in text:
    finish(False, f"simulation ended early, see {sim_log}")
checked = re.search(r"XSIM checked (\d+) cycles, (\d+) with an unknown control output", text)
taken = re.search(r"XSIM (\d+) DMA beats taken \((\d+) frame ends, (\d+) with unknown tkeep or tuser\), "
                  r"(\d+) resend requests taken", text)
if not checked or not taken:
    finish(False, f"no summary in {sim_log}")
cycles, unknown = int(checked.group(1)), int(checked.group(2))
beats, frame_ends, unknown_side, requests = (int(value) for value in taken.groups())
misses = []
if unknown:
    misses.append(f"{unknown} of {cycles} cycles with dma_axis_tvalid, dma_axis_tlast or resend_valid unknown")
if cycles < arguments.idle:
    misses.append(f"only {cycles} cycles checked")
if beats == 0 or frame_ends == 0:
    misses.append(f"{beats} DMA beats and {frame_ends} frame ends taken, so the traffic did not get through")
if requests == 0:
    misses.append("no resend request taken for the missing packet 1")
if unknown_side:
    print(f"reset_xsim: note: {unknown_side} DMA beats carried unknown tkeep or tuser bits")
if misses:
    finish(False, "; ".join(misses))
finish(True, f"{cycles} core cycles after reset with every control output known, {beats} DMA beats and "
             f"{requests} resend requests taken")
