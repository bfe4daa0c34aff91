#!/usr/bin/env python3
# Detailed-route violations by type, layer and region

import collections
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: drc_summary.py 5_route_drc.rpt [grid_um]")
report = sys.argv[1]
grid = float(sys.argv[2]) if len(sys.argv) > 2 else 250.0

# Read each marker's type, layer and centre
box = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
markers = []
kind = None
with open(report) as lines:
    for line in lines:
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("bbox"):
            found = box.match(line)
            if not found or kind is None:
                sys.exit(f"FAIL: cannot read marker line: {line}")
            x1, y1, x2, y2 = (float(value) for value in found.groups()[:4])
            markers.append((kind, found.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
            kind = None
if not markers:
    sys.exit(f"FAIL: no markers read from {report}")
print(f"{len(markers)} markers in {report}")

# Count by type and layer
by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
print("\nType and layer")
for (kind, layer), count in by_kind.most_common(20):
    print(f"  {count:8d}  {kind:28s} {layer}")

# Count by grid square, busiest first
by_square = collections.Counter((int(x // grid), int(y // grid)) for _, _, x, y in markers)
print(f"\nBusiest {grid:.0f} um squares (lower-left corner in um)")
for (column, row), count in by_square.most_common(15):
    print(f"  {count:8d}  ({column * grid:6.0f}, {row * grid:6.0f})")
