# Cell count by unit

import re
import sys

# Read the per-module cell lists of a hierarchical synthesis, leaving out buffers and ties
counts = {}
areas = {}
module = None
with open(sys.argv[1]) as handle:
    for line in handle:
        if line.startswith("=== design hierarchy"):
            break
        found = re.match(r"=== (\S+) ===", line)
        if found:
            module = found.group(1)
            path = module.split("$", 1)[1] if "$" in module else module
            unit = ".".join(path.split(".")[1:3]) or "(top)"
            continue
        found = re.match(r"\s+(\d+)\s+(\S+)\s+(\w+)$", line)
        if not found or module is None or "ASAP7" not in found.group(3):
            continue
        if re.match(r"(BUF|TIE)", found.group(3)):
            continue
        counts[unit] = counts.get(unit, 0) + int(found.group(1))
        areas[unit] = areas.get(unit, 0.0) + float(found.group(2))

# Print a table, largest first
print(f"{'unit':32} {'cells':>8} {'area_um2':>10}")
for unit in sorted(counts, key=counts.get, reverse=True):
    print(f"{unit:32} {counts[unit]:8d} {areas[unit]:10.1f}")
print(f"{'total, without buffers and ties':32} {sum(counts.values()):8d} {sum(areas.values()):10.1f}")
