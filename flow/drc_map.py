"""Summarises a detailed router's violation report (detailed_route
-output_drc): counts by type and layer, and a map of the markers per 20 um
bin of the die, north at the top.

    python3 flow/drc_map.py build/ldc/reports/route_drc.rpt-1.rpt
"""

import collections
import re
import sys

BIN_UM = 20.0

if len(sys.argv) != 2:
    sys.exit("usage: drc_map.py REPORT")
path = sys.argv[1]

markers = []
kind = None
sources = ""
with open(path) as report:
    for number, line in enumerate(report, 1):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.strip().startswith("srcs:"):
            sources = line.strip()[5:].split()
        elif line.strip().startswith("bbox"):
            match = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if not match or kind is None:
                sys.exit(f"{path}:{number}: unreadable marker line: {line.strip()}")
            x = (float(match[1]) + float(match[3])) / 2
            y = (float(match[2]) + float(match[4])) / 2
            markers.append((kind, match[5], x, y, sources))
            kind = None
        elif line.strip():
            sys.exit(f"{path}:{number}: unexpected line: {line.strip()}")

if not markers:
    sys.exit(f"{path}: no markers read")

print(f"# {path}: {len(markers)} markers (written by flow/drc_map.py)")
print()
print("type and layer, most frequent first")
for (kind, layer), count in collections.Counter((m[0], m[1]) for m in markers).most_common():
    print(f"  {count:7d}  {kind} on {layer}")
supply = sum(1 for m in markers if any(s in ("net:VDD", "net:VSS") for s in m[4]))
print(f"  markers with a supply net among their sources: {supply}")
print()
bins = collections.Counter((int(m[2] // BIN_UM), int(m[3] // BIN_UM)) for m in markers)
columns = max(i for i, _ in bins) + 1
rows = max(j for _, j in bins) + 1
print(f"markers per {BIN_UM:.0f} um bin; rows by y (um), columns by x from 0")
for j in range(rows - 1, -1, -1):
    print(f"{j * BIN_UM:5.0f} " + " ".join(f"{bins.get((i, j), 0):4d}" for i in range(columns)))
print("      " + " ".join(f"{i * BIN_UM:4.0f}" for i in range(columns)))
