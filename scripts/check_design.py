#!/usr/bin/env -S openroad -python -no_init -exit
# SLVT share, utilization and scan chains

import argparse
import os
import re
import sys

import odb

SLVT_LIMIT = 0.35
UTILIZATION_LIMIT = 0.54
CHAINS = 32
CHAIN_SPREAD = 0.10
SECTIONS = ("slvt", "utilization", "chains", "gating")
CONTROLLERS = {"u_core_occ.u_merge": "core_clk", "u_rx_occ.u_merge": "rx_clk"}
CONTROLLER_PREFIXES = ("u_core_occ.", "u_rx_occ.")
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

# Registers that no clock gate may drive, by name
UNGATED = [
    (re.compile(r"^u_\w+_reset\."), "reset synchronizer"),
    (re.compile(r"\.u_\w*sync\."), "synchronizer"),
    (re.compile(r"^u_payload_fifo\..*gray"), "FIFO Gray pointer"),
    (re.compile(r"^u_(core|rx)_occ\."), "controller register"),
]

# Clock pin behind each pin of a macro with more than one clock
MACRO_CLOCK_PINS = {"fakeregfile_32x46": lambda pin: "rclk" if pin.startswith("r") else "wclk"}

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="?", default="build/flow/final/gvrx.odb")
parser.add_argument("--chains", default="build/flow/scan_chains.txt")
parser.add_argument("--only", nargs="+", choices=SECTIONS, default=SECTIONS, help="run some of the checks")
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
for path in [arguments.odb] + ([arguments.chains] if "chains" in arguments.only else []):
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
if "slvt" in arguments.only:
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
if "utilization" in arguments.only:
    print("Checking the utilization")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale**2
    cell_area = sum(area_of(inst) for inst in standard)
    tap_area = sum(area_of(inst) for inst in taps)
    macro_area = sum(area_of(inst) for inst in macros)
    utilization = (cell_area + tap_area + macro_area) / core_area if core_area else float("inf")
    print(f"      core {core.dx() / scale:.2f} x {core.dy() / scale:.2f} um = {core_area:.1f} um2; "
          f"cells {cell_area:.1f}, taps {tap_area:.1f}, macros {macro_area:.1f} um2")
    check(utilization <= UTILIZATION_LIMIT, f"utilization {100 * utilization:.1f}% (cells, taps and macros over the "
          f"core), limit {100 * UTILIZATION_LIMIT:.0f}%")
if "chains" not in arguments.only and "gating" not in arguments.only:
    finish()


# Read the chain file
chains = []
lines = []
if "chains" in arguments.only:
    print(f"Checking the scan chains in {arguments.chains}")
    with open(arguments.chains) as handle:
        lines = handle.readlines()
for number, line in enumerate(lines, 1):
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

if "chains" in arguments.only:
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


# Classify a master for the tracing below
def stage_of(master):
    name = master.getName()
    if master.getType() in TIE_TYPES:
        return "constant"
    if master.isBlock() or any(term.getSigType() == "CLOCK" for term in master.getMTerms()):
        return "sequential"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith("INV"):
        return "inverter"
    return "logic"


def input_terms(inst):
    return [term for term in inst.getITerms() if term.isInputSignal()]


def output_nets(inst):
    return [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


# Follow a net back through buffers and inverters to the port or cell that drives it
def trace_back(net):
    inversions = 0
    for _ in range(64):
        if net is None:
            return "unconnected", "-", inversions
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
            return ("port", ports[0], inversions) if ports else ("undriven", net.getName(), inversions)
        inst = drivers[0].getInst()
        stage = stage_of(inst.getMaster())
        if stage not in ("buffer", "inverter"):
            return "cell", inst.getName(), inversions
        inversions += stage == "inverter"
        net = input_terms(inst)[0].getNet()
    return "too deep", net.getName(), inversions


# Walk each controller output forward through its tree to the clock pins
print("Tracing the clock trees from the controller outputs")
sink_domains = {}
clock_to_logic = []
for controller, domain in CONTROLLERS.items():
    inst = block.findInst(controller)
    if inst is None or inst.findITerm("Y") is None or inst.findITerm("Y").getNet() is None:
        check(False, f"controller output {controller}/Y found in the database")
        continue
    pending = [inst.findITerm("Y").getNet()]
    visited = set()
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            sink = term.getInst()
            stage = stage_of(sink.getMaster())
            if term.getMTerm().getSigType() == "CLOCK":
                sink_domains.setdefault((sink.getName(), term.getMTerm().getName()), set()).add(domain)
                if sink.getMaster().getName().startswith("ICG"):
                    pending.extend(output_nets(sink))
            elif stage in ("buffer", "inverter"):
                pending.extend(output_nets(sink))
            else:
                clock_to_logic.append(f"{sink.getName()}/{term.getMTerm().getName()} ({domain})")

both = [f"{name}/{pin}" for (name, pin), domains in sink_domains.items() if len(domains) > 1]
check(not both, f"{len(both)} clock pins reached from both controller outputs" + (f", e.g. {both[0]}" if both else ""))
check(not clock_to_logic, f"{len(clock_to_logic)} data pins reached by a controller output"
      + (f", e.g. {clock_to_logic[0]}" if clock_to_logic else ""))
domain_of = {}
for (name, pin), domains in sink_domains.items():
    domain_of.setdefault(name, {})[pin] = min(domains)

# Find every clocked cell outside both trees, which only the controllers' own registers may be
outside = [inst.getName() for inst in block.getInsts()
           if stage_of(inst.getMaster()) == "sequential" and inst.getName() not in domain_of]
strays = [name for name in outside if not name.startswith(CONTROLLER_PREFIXES)]
print(f"      {len(outside)} clocked cells outside both trees belong to the controllers themselves"
      if not strays else f"      {len(outside)} clocked cells outside both trees")
check(not strays, f"{len(strays)} clocked cells outside the controllers are reached by neither controller output"
      + (f", e.g. {strays[0]}" if strays else ""))



# Hold every clock gate outside the controllers to the gating rules
def gate_sinks(gate):
    found = []
    pending = output_nets(gate)
    visited = set()
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            sink = term.getInst()
            if stage_of(sink.getMaster()) in ("buffer", "inverter"):
                pending.extend(output_nets(sink))
            else:
                found.append(term)
    return found


if "gating" in arguments.only:
    print("Checking the clock gates")
    gates = [inst for inst in standard
             if inst.getMaster().getName().startswith("ICG") and not inst.getName().startswith(CONTROLLER_PREFIXES)]

    # Find the registers that drive macro inputs through buffers and inverters alone
    ungated = {}
    for macro in macros:
        for term in input_terms(macro):
            if term.getMTerm().getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            kind, driver, _ = trace_back(term.getNet())
            inst = block.findInst(driver) if kind == "cell" else None
            if inst is not None and not inst.getMaster().isBlock() and stage_of(inst.getMaster()) == "sequential":
                ungated[driver] = f"drives {macro.getName()}/{term.getMTerm().getName()}"
    print(f"      {len(ungated)} registers drive macro inputs through buffers and inverters alone")

    unreached = []
    enables = []
    foreign = []
    macro_pins = []
    data_pins = []
    excluded = []
    counts = {}
    for gate in gates:
        name = gate.getName()
        domains = sink_domains.get((name, "CLK"), set())
        if len(domains) != 1:
            unreached.append(f"{name} ({', '.join(sorted(domains)) or 'no controller'})")
            continue
        domain = next(iter(domains))
        kind, driver, inversions = trace_back(gate.findITerm("SE").getNet())
        if (kind, driver) != ("port", "scan_en") or inversions % 2:
            enables.append(f"{name} takes SE from {kind} {driver} through {inversions} inverters")
        sinks = gate_sinks(gate)
        counts.setdefault(domain, []).append(len(sinks))
        for term in sinks:
            sink = term.getInst()
            pin = f"{sink.getName()}/{term.getMTerm().getName()}"
            if sink.getMaster().isBlock():
                macro_pins.append(f"{name} drives {pin}")
            elif term.getMTerm().getSigType() != "CLOCK" or stage_of(sink.getMaster()) != "sequential":
                data_pins.append(f"{name} drives {pin}")
            elif domain_of.get(sink.getName(), {}).get(term.getMTerm().getName()) != domain:
                foreign.append(f"{name} ({domain}) drives {pin}")
            if sink.getName() in ungated:
                excluded.append(f"{name} drives {pin}, which {ungated[sink.getName()]}")
            for pattern, label in UNGATED:
                if pattern.search(sink.getName()):
                    excluded.append(f"{name} drives {pin}, a {label}")
    for domain, sizes in sorted(counts.items()):
        print(f"      {domain}: {len(sizes)} gates driving {sum(sizes)} clock pins, {min(sizes)} to {max(sizes)} each")
    print(f"      {len(gates)} clock gates outside the controllers")
    check(not unreached, f"{len(unreached)} gates not reached from exactly one controller output"
          + (f", e.g. {unreached[0]}" if unreached else ""))
    check(not enables, f"{len(enables)} gates whose SE does not follow scan_en" + (f": {enables[0]}" if enables else ""))
    check(not foreign, f"{len(foreign)} gated clock pins outside the gate's own domain"
          + (f": {foreign[0]}" if foreign else ""))
    check(not macro_pins, f"{len(macro_pins)} macro clock pins behind a gate" + (f": {macro_pins[0]}" if macro_pins else ""))
    check(not data_pins, f"{len(data_pins)} pins behind a gate that are not register clock pins"
          + (f": {data_pins[0]}" if data_pins else ""))
    check(not excluded, f"{len(excluded)} gated registers that must stay free" + (f": {excluded[0]}" if excluded else ""))
    if "chains" not in arguments.only:
        finish()


# Give the domain that launches a cell's output, by the clock pin behind it
def launch_domain(inst, term):
    pins = domain_of.get(inst.getName())
    if not pins:
        return "outside"
    master = inst.getMaster().getName()
    if master in MACRO_CLOCK_PINS:
        return pins.get(MACRO_CLOCK_PINS[master](term.getMTerm().getName()), "outside")
    return next(iter(pins.values()))


# Collect the domains, ports and constants that reach a net through logic
net_sources = {}


def sources(net):
    if net is None:
        return {"unconnected"}
    key = net.getId()
    if key in net_sources:
        return net_sources[key]
    net_sources[key] = set()
    found = set()
    if any(bterm.getIoType() in ("INPUT", "INOUT") for bterm in net.getBTerms()):
        found.add("port")
    for term in net.getITerms():
        if not term.isOutputSignal():
            continue
        inst = term.getInst()
        stage = stage_of(inst.getMaster())
        if stage == "constant":
            found.add("constant")
        elif stage == "sequential":
            found.add(launch_domain(inst, term))
        else:
            for driver_input in input_terms(inst):
                found |= sources(driver_input.getNet())
    net_sources[key] = found
    return found


# Collect the register and macro pins that a cell's outputs reach through logic
def reached_pins(inst):
    found = set()
    pending = output_nets(inst)
    visited = set()
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("OUTPUT", "INOUT"):
                found.add(("port", bterm.getName()))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            sink = term.getInst()
            if stage_of(sink.getMaster()) == "sequential":
                found.add((sink.getName(), term.getMTerm().getName()))
            else:
                pending.extend(output_nets(sink))
    return found


# Hold each chain to one domain and follow its links from scan_in to scan_out
print("Checking the chains against the clock trees")
seen = {}
wrong_length = []
missing = []
mixed = []
broken = []
enables = []
for chain in chains:
    if chain["length"] != len(chain["flops"]):
        wrong_length.append(f"chain {chain['index']} says {chain['length']} and lists {len(chain['flops'])}")
    domains = {}
    previous = ("port", chain["scan_in"])
    for name in chain["flops"]:
        if name in seen:
            check(False, f"{name} is on chains {seen[name]} and {chain['index']}")
        seen[name] = chain["index"]
        inst = block.findInst(name)
        if inst is None or inst.findITerm("SI") is None or inst.findITerm("SE") is None:
            missing.append(name)
            previous = None
            continue
        domain = domain_of.get(name, {}).get("CLK", "neither controller")
        domains.setdefault(domain, []).append(name)
        kind, driver, _ = trace_back(inst.findITerm("SI").getNet())
        if previous is not None and (kind, driver) != (previous[0], previous[1]):
            broken.append(f"chain {chain['index']}: SI of {name} comes from {kind} {driver}, not {previous[1]}")
        kind, driver, inversions = trace_back(inst.findITerm("SE").getNet())
        if (kind, driver) != ("port", "scan_en") or inversions % 2:
            enables.append(f"{name} takes SE from {kind} {driver} through {inversions} inverters")
        previous = ("cell", name)
    out_port = block.findBTerm(chain["scan_out"])
    kind, driver, _ = trace_back(out_port.getNet() if out_port else None)
    if previous is not None and (kind, driver) != previous:
        broken.append(f"chain {chain['index']}: {chain['scan_out']} comes from {kind} {driver}, not {previous[1]}")
    if len(domains) != 1 or chain["clock"] not in domains:
        found = ", ".join(f"{domain} ({len(names)}, e.g. {names[0]})" for domain, names in domains.items())
        mixed.append(f"chain {chain['index']} ({chain['clock']}) reaches {found}")
check(not wrong_length, "chain headers agree with their lists" + (f": {wrong_length[0]}" if wrong_length else ""))
check(not missing, f"{len(missing)} listed flip-flops missing from the database"
      + (f", e.g. {missing[0]}" if missing else ""))
check(not mixed, f"{len(mixed)} chains clocked from more than one controller output or not their stated one"
      + (f": {mixed[0]}" if mixed else ""))
check(not broken, f"{len(broken)} chain links that do not run from the flip-flop listed before, through buffers only"
      + (f": {broken[0]}" if broken else ""))
check(not enables, f"{len(enables)} chain flip-flops whose SE does not follow scan_en"
      + (f": {enables[0]}" if enables else ""))
scan_flops = [inst for inst in standard if inst.getMaster().findMTerm("SI") is not None]
check(len(seen) == len(scan_flops), f"{len(seen)} flip-flops on chains, {len(scan_flops)} scan flip-flops in the database")

# Sort the cells of each tree into chain flip-flops and the rest, which still capture while scan_en is high
off_chain = [name for name in sorted(domain_of) if name not in seen]
in_trees = sum(1 for name in domain_of if block.findInst(name).getMaster().findMTerm("QN") is not None)
flops_off = sum(1 for name in off_chain if block.findInst(name).getMaster().findMTerm("QN") is not None)
print(f"      {in_trees} flip-flops on the two trees, {in_trees - flops_off} on chains; {flops_off} flip-flops and "
      f"{len(off_chain) - flops_off} other clocked cells off the chains")

# Trace what each of them captures, and where a crossing captured in shift can go
# A cell off the chains still captures while scan_en is high, and the shift constraints skip hold between the two
# scan clocks. One that takes the other domain's data is therefore allowed only where no cell captures its output in
# shift, that is, where it reaches nothing but D pins of chain flip-flops.
local = []
crossing = []
exposed = []
for name in off_chain:
    inst = block.findInst(name)
    pins = domain_of[name]
    master = inst.getMaster().getName()
    taken = set()
    for term in input_terms(inst):
        pin = term.getMTerm().getName()
        if term.getMTerm().getSigType() == "CLOCK":
            continue
        clock_pin = MACRO_CLOCK_PINS[master](pin) if master in MACRO_CLOCK_PINS else next(iter(pins))
        domain = pins.get(clock_pin)
        if domain is None:
            continue
        foreign = {source for source in sources(term.getNet()) if source in CONTROLLERS.values() and source != domain}
        taken |= {(pin, source) for source in foreign}
    group = re.sub(r"\\\[\d+\\\]", "[*]", name)
    if not taken:
        local.append(group)
        continue
    crossing.append(group)
    observed = [f"{cell}/{pin}" for cell, pin in reached_pins(inst) if cell not in seen or pin != "D"]
    if observed:
        exposed.append(f"{name} takes {', '.join(sorted({source for _, source in taken}))} data and reaches "
                       f"{observed[0]}")
for label, groups in (("its own domain", local), ("the other domain", crossing)):
    counts = {}
    for group in groups:
        counts[group] = counts.get(group, 0) + 1
    for group, count in sorted(counts.items()):
        print(f"      {count:3d} x {group:<56s} data from {label}")
check(not exposed, f"{len(crossing)} cells off the chains take data from the other domain, and "
      f"{len(crossing) - len(exposed)} of them reach only D pins of chain flip-flops, which take SI while scan_en is "
      f"high" + (f"; {exposed[0]}" if exposed else ""))
finish()
