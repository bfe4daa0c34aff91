#!/usr/bin/env python3
"""Congestion causes"""

import collections
import re
import sys

EDGE_BAND = 35.0


def read_report(path):
    cells = []
    direction = nets = capacity = usage = overflow = None
    for line in open(path):
        match = re.search(r"violation type: (\w+)", line)
        if match:
            direction = match.group(1)
            continue
        match = re.search(r"srcs: (.*)", line)
        if match:
            nets = [source[4:] for source in match.group(1).split()]
            continue
        match = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", line)
        if match:
            capacity, usage, overflow = map(int, match.groups())
            continue
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            box = tuple(map(float, match.groups()))
            cells.append((direction, box, capacity, usage, overflow, nets))
    return cells


def read_outlines(path):
    macros = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "macro":
            macros[fields[1]] = tuple(map(float, fields[2:6]))
    return macros


def read_kinds(path):
    kinds = {}
    for line in list(open(path))[1:]:
        name, kind, detail, pins, *box = line.rstrip("\n").split("\t")
        kinds[name.replace("\\", "")] = (kind, detail, int(pins), tuple(map(float, box)))
    return kinds


def columns_of(macros):
    columns = collections.defaultdict(list)
    for name, box in macros.items():
        if name != "u_taps":
            columns[box[0]].append((box[1], name, box))
    return [sorted(stack) for _, stack in sorted(columns.items())]


def region_of(x, y, macros, columns):
    """Name the floorplan region that holds a point."""
    for name, (left, bottom, right, top) in macros.items():
        if left < x < right and bottom < y < top:
            depth = min(x - left, right - x, y - bottom, top - y)
            if depth >= EDGE_BAND:
                return "over macros, deep"
            side = "long" if min(y - bottom, top - y) <= min(x - left, right - x) else "short"
            return f"over macros, {side} edge"
    for stack in columns:
        left, right = stack[0][2][0], stack[0][2][2]
        if not left <= x <= right:
            continue
        for (_, lower, lower_box), (_, upper, upper_box) in zip(stack, stack[1:]):
            if lower_box[3] <= y <= upper_box[1]:
                return f"channel {lower} to {upper}"
        return "column ends"
    return "spine and die edges"


def main():
    report, outlines = sys.argv[1], sys.argv[2]
    kinds = read_kinds(sys.argv[3]) if len(sys.argv) > 3 else {}
    cells = read_report(report)
    macros = read_outlines(outlines)
    columns = columns_of(macros)
    print(f"{len(cells)} overflowing GCells, {sum(cell[4] for cell in cells)} tracks")

    # Sum overflow by region, direction and blocked GCells
    by_region = collections.defaultdict(lambda: [0, 0, 0, 0])
    by_kind = collections.defaultdict(float)
    nets_by_region = collections.defaultdict(set)
    for direction, (x0, y0, x1, y1), capacity, usage, overflow, nets in cells:
        region = region_of((x0 + x1) / 2, (y0 + y1) / 2, macros, columns)
        entry = by_region[(region, direction[0])]
        entry[0] += 1
        entry[1] += overflow
        if capacity == 0:
            entry[2] += 1
            entry[3] += overflow

        # Share the GCell's overflow equally among the nets that pass there
        for net in nets:
            kind = kinds.get(net.replace("\\", ""), ("unknown",))[0] if kinds else name_kind(net)
            by_kind[(region, kind)] += overflow / len(nets)
            nets_by_region[(region, kind)].add(net)

    print("\nOverflow by region (H horizontal, V vertical)")
    print(f"{'Region':34s} {'Dir':3s} {'GCells':>7s} {'Overflow':>9s} {'Cap 0 GCells':>13s} {'Cap 0 overflow':>15s}")
    for (region, direction), (count, total, blocked, blocked_total) in sorted(by_region.items()):
        print(f"{region:34s} {direction:3s} {count:7d} {total:9d} {blocked:13d} {blocked_total:15d}")

    print("\nOverflow shared among the nets in each GCell, by region and net kind (tracks, nets)")
    kind_names = sorted({kind for _, kind in by_kind})
    print(f"{'Region':34s}" + "".join(f"{kind:>16s}" for kind in kind_names))
    for region in sorted({region for region, _ in by_kind}):
        row = "".join(f"{by_kind[(region, kind)]:9.0f} {len(nets_by_region[(region, kind)]):6d}" for kind in kind_names)
        print(f"{region:34s}{row}")

    if kinds:
        crossing(cells, kinds, macros, columns)


def name_kind(net):
    """Guess a net's kind from its name when no database is at hand."""
    if re.match(r"(cb|rb|ws|tp)_(din|dout|addr|csb|web|wmask)", net) or re.match(r"u_(cb|rb|ws)\d/", net):
        return "macro or wrapper"
    if "scan" in net:
        return "scan"
    if "clk" in net.lower():
        return "clock"
    if "hold" in net:
        return "hold"
    return "other"


def crossing(cells, kinds, macros, columns):
    """Sort the nets over the macros by where their pins lie."""
    deep = collections.defaultdict(float)
    nets = collections.defaultdict(set)
    for direction, (x0, y0, x1, y1), capacity, usage, overflow, names in cells:
        region = region_of((x0 + x1) / 2, (y0 + y1) / 2, macros, columns)
        if not region.startswith("over macros"):
            continue
        for name in names:
            kind, detail, pins, box = kinds.get(name.replace("\\", ""), ("unknown", "-", 0, (0, 0, 0, 0)))
            span = pin_span(box, macros, columns)
            deep[(kind, span)] += overflow / len(names)
            nets[(kind, span)].add(name)
    print("\nNets over the macros by kind and by where the corners of their pin box lie")
    for (kind, span), total in sorted(deep.items(), key=lambda item: -item[1]):
        print(f"{kind:10s} {span:48s} {total:8.0f} tracks {len(nets[(kind, span)]):6d} nets")


def pin_span(box, macros, columns):
    x0, y0, x1, y1 = box
    corners = {region_of(x, y, macros, columns) for x in (x0, x1) for y in (y0, y1)}
    corners = {re.sub(r"over macros.*", "macro", corner) for corner in corners}
    channels = sorted(corner for corner in corners if corner.startswith("channel"))
    if len(channels) > 1:
        return "two channels"
    if channels and "spine and die edges" in corners:
        return "channel and spine"
    if channels:
        return "one channel"
    if "column ends" in corners and "spine and die edges" in corners:
        return "column end and spine"
    if corners == {"spine and die edges"}:
        return "spine only"
    return "+".join(sorted(corners))


if __name__ == "__main__":
    main()
