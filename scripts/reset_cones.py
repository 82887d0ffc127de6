#!/usr/bin/env python3
# Reset assertion cones

import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "reset_cones")
PORTS = ("core_rst_n", "rx_rst_n")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY = ["asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", "asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
           "fakeregfile_32x46.lib", "fakeram_32x46.lib", "fakeram_256x128.lib"]
REGISTER = re.compile(r"\$_(DFF_[NP]|DFFE_[NP][NP]|DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|SDFF_[NP][NP][01]|"
                      r"SDFFC?E_[NP][NP][01][NP])_$")
ASYNC = re.compile(r"\$_DFFE?_[NP][NP]([01])")
GATES = {"$_NOT_": lambda a: 1 - a, "$_AND_": lambda a, b: a & b, "$_OR_": lambda a, b: a | b,
         "$_XOR_": lambda a, b: a ^ b, "$_MUX_": lambda a, b, s: b if s else a}
DOMINANT = {"$_AND_": 0, "$_OR_": 1}


def finish(ok, text):
    print(("PASS" if ok else "FAIL") + ": reset_cones " + text)
    sys.exit(0 if ok else 1)


# Map the RTL to single-bit cells
design = json.load(open(os.path.join(ROOT, "design.json")))
top = design["top"]
os.makedirs(WORK, exist_ok=True)
netlist = os.path.join(WORK, "netlist.json")
script = (f"read_liberty -lib {' '.join(os.path.join(KIT, name) for name in LIBERTY)}; "
          f"read_slang {' '.join(os.path.join(ROOT, name) for name in design['files'])} --top {top}; "
          f"hierarchy -top {top}; proc; flatten; memory; opt_clean; opt_dff; techmap; opt_clean; write_json {netlist}")
print("reset_cones: reading %d RTL files with yosys" % len(design["files"]), flush=True)
if os.path.exists(netlist):
    os.remove(netlist)
try:
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(WORK, "yosys.log"), "-p", script], capture_output=True,
                         timeout=900)
except (OSError, subprocess.TimeoutExpired) as error:
    finish(False, "yosys did not run: %s" % error)
if run.returncode != 0 or not os.path.exists(netlist):
    finish(False, "yosys failed, see %s" % os.path.join(WORK, "yosys.log"))
module = json.load(open(netlist))["modules"][top]
cells = {name: cell for name, cell in module["cells"].items() if cell["type"] not in ("$check", "$print", "$meminit")}

# Index drivers, registers and bit names
driver, registers = {}, {}
for name, cell in cells.items():
    if "port_directions" not in cell or cell["type"].startswith("$") and cell["type"] not in GATES \
            and not REGISTER.match(cell["type"]):
        finish(False, "cell %s of type %s is not understood" % (name, cell["type"]))
    driver.update((bit, name) for port, bits in cell["connections"].items()
                  if cell["port_directions"][port] == "output" for bit in bits)
    if REGISTER.match(cell["type"]):
        registers[name] = cell
ports = {bit: port for port, value in module["ports"].items() if value["direction"] == "input" for bit in value["bits"]}
aliases = collections.defaultdict(list)
for name, net in module["netnames"].items():
    for bit in net["bits"] if not net.get("hide_name") else ():
        aliases[bit].append(name)
assigned = {path: set(re.findall(r"\b(\w+)(?:\[[^]]*\]|\.\w+)*\s*<=", open(os.path.join(ROOT, path)).read()))
            for path in design["files"]}


def pins(cell, skip=("Q", "CLK", "C")):
    return [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input" and p not in skip
            for b in bits if isinstance(b, int)]


def label(name):
    """The name that the register's own file assigns, with that file and line."""
    path, _, line = registers[name]["attributes"].get("src", "").partition(":")
    own = assigned.get(os.path.relpath(path, ROOT) if path else "", set())
    net = min(aliases.get(registers[name]["connections"]["Q"][0], [name]),
              key=lambda alias: (re.sub(r"\[\d+\]", "", alias).split(".")[-1] not in own, -alias.count("."), alias))
    return "%s (%s:%s)" % (re.sub(r"\[\d+\]$", "", net), os.path.basename(path), line.split(".")[0])


def cone(bits, through_registers=False):
    """Top input ports and registers in the fan-in of the bits, up to the first register unless told otherwise."""
    found, seen, stack = set(), set(), list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ports:
            found.add(ports[bit])
        elif bit in driver:
            name = driver[bit]
            if name in registers or not cells[name]["type"].startswith("$"):
                found.add(name)
                if not through_registers:
                    continue
            stack.extend(pins(cells[name], skip=()))
    return found


def value(bit, known):
    """Value of a bit with the asserting registers at their reset level and every other register unknown (None)."""
    if isinstance(bit, str):
        return {"0": 0, "1": 1}.get(bit)
    if bit not in known:
        cell = cells.get(driver.get(bit), {"type": ""})
        known[bit] = None
        if cell["type"] in GATES:
            operands = [value(cell["connections"][p][0], known) for p in ("A", "B", "S") if p in cell["connections"]]
            if cell["type"] == "$_MUX_" and operands[2] is not None:
                known[bit] = operands[1] if operands[2] else operands[0]
            elif cell["type"] in DOMINANT and DOMINANT[cell["type"]] in operands:
                known[bit] = DOMINANT[cell["type"]]
            elif None not in operands:
                known[bit] = GATES[cell["type"]](*operands)
    return known[bit]


def cleared(cell, known):
    """True when the register loads a fixed value while the port's synchronizer outputs are asserted."""
    family, polarity = cell["type"].strip("$_").split("_")
    level = lambda port, active: value(cell["connections"][port][0], known) == int(active == "P")
    enabled = "E" not in family or level("E", polarity[-1])
    if family.startswith("SDFF") and level("R", polarity[1]) and (family != "SDFFCE" or enabled):
        return True
    return enabled and value(cell["connections"]["D"][0], known) is not None


# Find the registers that assert at once from each reset port
print("reset_cones: %d cells, %d registers" % (len(cells), len(registers)), flush=True)
sys.setrecursionlimit(200000)
asserting, async_ports, known = collections.defaultdict(set), {}, {}
for name, cell in registers.items():
    if ASYNC.match(cell["type"]):
        async_ports[name] = cone(cell["connections"]["R"], through_registers=True) & set(PORTS)
        for port in async_ports[name]:
            asserting[port].add(name)
for port in PORTS:
    if not asserting[port]:
        finish(False, "no register asserts at once from %s" % port)
    known[port] = {registers[n]["connections"]["Q"][0]: int(ASYNC.match(registers[n]["type"]).group(1)) for n in asserting[port]}
    print("reset_cones: %s asserts at once at %s" % (port, ", ".join(sorted(label(n) for n in asserting[port]))), flush=True)

# Judge the registers that keep their state across the reset, because one that the port clears loses it anyway
offenders = collections.defaultdict(set)
for name, cell in registers.items():
    gate = cells.get(driver.get(cell["connections"]["C"][0]), {"type": "$"})
    sources = cone(pins(cell) + (pins(gate) if not gate["type"].startswith("$") else []))
    for port in PORTS:
        reached = sources & asserting[port]
        if reached and port not in async_ports.get(name, ()) and not cleared(cell, known[port]):
            offenders[port, label(name)].update(label(n) for n in reached)
for (port, register), reached in sorted(offenders.items()):
    print("reset_cones: %s keeps its state across %s, whose synchronizer output %s reaches it" %
          (register, port, ", ".join(sorted(reached))))
if offenders:
    finish(False, "%d registers keep their state across a reset that reaches them asynchronously" % len(offenders))
finish(True, "every register that an asynchronously asserted reset reaches is cleared by that reset")
