#!/usr/bin/env -S openroad -python -no_init -exit
# SLVT share, utilization and scan chain balance

import argparse
import os
import re
import sys

import odb

SLVT_LIMIT = 0.35
UTILIZATION_LIMIT = 0.54
CHAINS = 32
CHAIN_SPREAD = 0.10
CONTROLLERS = {"u_core_occ.u_merge": "core_clk", "u_rx_occ.u_merge": "rx_clk"}
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="?", default="build/flow/final/gvrx.odb")
parser.add_argument("--chains", default="build/flow/scan_chains.txt")
arguments = parser.parse_args(sys.argv[1:])

misses = []


def check(ok, text):
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


# Leave without the interpreter's shutdown, which reports SystemExit as a traceback under openroad
def finish():
    if misses:
        print(f"FAIL: check_design {len(misses)} misses")
    else:
        print("PASS: check_design")
    sys.stdout.flush()
    os._exit(1 if misses else 0)


# Open the database
for path in (arguments.odb, arguments.chains):
    check(os.path.isfile(path), f"{path} exists")
if misses:
    finish()
print(f"Reading {arguments.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    check(False, f"{arguments.odb} holds a block")
    finish()
scale = block.getDbUnitsPerMicron()


def area_of(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / scale**2


# Sort the instances
macros = []
taps = []
fillers = []
standard = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock():
        macros.append(inst)
    elif kind == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
        taps.append(inst)
    elif kind in PHYSICAL_TYPES or master.getName().startswith("FILLER"):
        fillers.append(inst)
    else:
        standard.append(inst)
print(f"{len(standard)} standard cells, {len(taps)} taps, {len(macros)} macros, {len(fillers)} fillers left out")

# Count the threshold flavors
print("Checking the SLVT share")
flavors = {}
for inst in standard:
    flavor = inst.getMaster().getName().rsplit("_", 1)[-1]
    flavors[flavor] = flavors.get(flavor, 0) + 1
print("      flavors: " + ", ".join(f"{name} {count}" for name, count in sorted(flavors.items())))
share = flavors.get("SL", 0) / max(1, len(standard))
check(bool(standard) and share <= SLVT_LIMIT,
      f"SLVT {100 * share:.1f}% of {len(standard)} standard cells, limit {100 * SLVT_LIMIT:.0f}%")

# Measure utilization over the core
print("Checking the utilization")
core = block.getCoreArea()
core_area = core.dx() * core.dy() / scale**2
cell_area = sum(area_of(inst) for inst in standard)
tap_area = sum(area_of(inst) for inst in taps)
macro_area = sum(area_of(inst) for inst in macros)
utilization = (cell_area + tap_area + macro_area) / core_area if core_area else float("inf")
print(f"      core {core.dx() / scale:.2f} x {core.dy() / scale:.2f} um = {core_area:.1f} um2; cells {cell_area:.1f}, "
      f"taps {tap_area:.1f}, macros {macro_area:.1f} um2")
check(utilization <= UTILIZATION_LIMIT,
      f"utilization {100 * utilization:.1f}% (cells, taps and macros over the core), limit {100 * UTILIZATION_LIMIT:.0f}%")


# Find the controller that clocks a net, through buffers, inverters and clock gates
net_domains = {}


def net_domain(net, depth=0):
    if net is None:
        return "unclocked"
    if net.getId() in net_domains:
        return net_domains[net.getId()]
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    if depth > 64:
        domain = "too deep"
    elif not drivers:
        ports = [bterm.getName() for bterm in net.getBTerms()]
        domain = "port " + ",".join(ports) if ports else "undriven"
    elif drivers[0].getInst().getName() in CONTROLLERS:
        domain = CONTROLLERS[drivers[0].getInst().getName()]
    else:
        driver = drivers[0].getInst()
        inputs = [term for term in driver.getITerms() if term.isInputSignal()]
        iterm = driver.findITerm("CLK") if driver.getMaster().findMTerm("CLK") else (inputs[0] if len(inputs) == 1 else None)
        domain = net_domain(iterm.getNet(), depth + 1) if iterm else f"logic {driver.getName()}"
    net_domains[net.getId()] = domain
    return domain


def clock_domain(inst):
    return net_domain(inst.findITerm("CLK").getNet())


# Read the chain file
print(f"Checking the scan chains in {arguments.chains}")
chains = []
with open(arguments.chains) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$", line)
        if header:
            chains.append({"index": int(header.group(1)), "scan_in": header.group(2), "scan_out": header.group(3),
                           "clock": header.group(4), "length": int(header.group(5)), "flops": []})
        elif line[0].isspace() and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            check(False, f"line {number} of the chain file is neither a header nor a flip-flop")

check(len(chains) == CHAINS, f"{len(chains)} chains, planned {CHAINS}")
if chains:
    lengths = [len(chain["flops"]) for chain in chains]
    shortest, longest = min(lengths), max(lengths)
    check(shortest > 0 and longest <= (1 + CHAIN_SPREAD) * shortest,
          f"chain lengths {shortest} to {longest}, longest {100 * (longest / max(1, shortest) - 1):.1f}% over the "
          f"shortest, limit {100 * CHAIN_SPREAD:.0f}%")
    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clock"], []).append(len(chain["flops"]))
    for clock, group in sorted(by_clock.items()):
        print(f"      {clock}: {len(group)} chains, {sum(group)} flip-flops, {min(group)} to {max(group)} each")

# Hold each chain to one clock domain, traced in the database
seen = {}
wrong_length = []
missing = []
mixed = []
for chain in chains:
    if chain["length"] != len(chain["flops"]):
        wrong_length.append(f"chain {chain['index']} says {chain['length']} and lists {len(chain['flops'])}")
    domains = {}
    for name in chain["flops"]:
        if name in seen:
            check(False, f"{name} is on chains {seen[name]} and {chain['index']}")
        seen[name] = chain["index"]
        inst = block.findInst(name)
        if inst is None or inst.findITerm("CLK") is None:
            missing.append(name)
            continue
        domain = clock_domain(inst)
        domains.setdefault(domain, []).append(name)
    if len(domains) != 1 or chain["clock"] not in domains:
        found = ", ".join(f"{domain} ({len(names)}, e.g. {names[0]})" for domain, names in domains.items())
        mixed.append(f"chain {chain['index']} ({chain['clock']}) reaches {found}")
check(not wrong_length, "chain headers agree with their lists" + (f": {wrong_length[0]}" if wrong_length else ""))
check(not missing, f"{len(missing)} listed flip-flops missing from the database"
      + (f", e.g. {missing[0]}" if missing else ""))
check(not mixed, f"{len(mixed)} chains clocked from more than one domain or not their stated one"
      + (f": {mixed[0]}" if mixed else ""))
scan_flops = [inst for inst in standard if inst.getMaster().findMTerm("SI") is not None]
check(len(seen) == len(scan_flops), f"{len(seen)} flip-flops on chains, {len(scan_flops)} scan flip-flops in the database")

finish()
