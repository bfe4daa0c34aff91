"""ECO count against revision A"""

import sys

STANDARD = ("CORE", "CORE_ANTENNACELL")


def read_dump(path):
    cells = {}
    pins = {}
    supplies = {}
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                name, kind, master, x, y, orientation = fields[1:]
                cells[name] = (kind, master, x, y, orientation)
            elif fields[0] == "pin":
                pins.setdefault(fields[1], []).append(tuple(fields[2:]))
            elif fields[0] == "supply":
                supplies[fields[1]] = tuple(fields[2:])
    if not cells:
        sys.exit(f"FAIL: {path} lists no cells")
    return cells, pins, supplies


def main():
    before_path, after_path, limit_pct = sys.argv[1], sys.argv[2], float(sys.argv[3])
    before, _, supplies_before = read_dump(before_path)
    after, _, supplies_after = read_dump(after_path)
    failures = 0

    # Count standard-cell changes
    # Antenna diodes count as standard cells, tap and fill cells do not.
    standard = [name for name, cell in before.items() if cell[0] in STANDARD]
    added = [name for name, cell in after.items() if cell[0] in STANDARD and name not in before]
    removed = [name for name in standard if name not in after]
    resized = [name for name in standard if name in after and after[name][1] != before[name][1]]
    moved = [name for name in standard if name in after and after[name][1] == before[name][1]
             and after[name][2:] != before[name][2:]]
    resized_moved = [name for name in resized if after[name][2:] != before[name][2:]]
    limit = limit_pct / 100 * len(standard)
    changed = len(added) + len(moved) + len(resized)
    print(f"Standard cells in revision A: {len(standard)}, {limit_pct:g}% of them: {limit:.0f}")
    print(f"{'Change':10s} {'Cells':>7s} {'Share':>7s}  Examples")
    for label, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
        share = 100.0 * len(names) / len(standard)
        print(f"{label:10s} {len(names):7d} {share:6.2f}%  {' '.join(sorted(names)[:3])}")
    print(f"{len(resized_moved)} of the resized cells moved as well")
    message = f"{changed} cells added, moved or resized, {100.0 * changed / len(standard):.2f}% against {limit_pct:g}%"
    if changed > limit:
        print(f"FAIL: {message}")
        failures += 1
    else:
        print(f"PASS: {message}")

    # Check the macros, taps and supply wiring
    for kind, label in (("BLOCK", "macros"), ("CORE_WELLTAP", "tap cells")):
        old = {name: cell for name, cell in before.items() if cell[0] == kind}
        new = {name: cell for name, cell in after.items() if cell[0] == kind}
        differ = sorted(name for name in old.keys() | new.keys() if old.get(name) != new.get(name))
        if differ:
            print(f"FAIL: {len(differ)} {label} differ from revision A, for example {differ[0]}")
            failures += 1
        else:
            print(f"PASS: the {len(old)} {label} are unchanged")
    differ = sorted(name for name in supplies_before.keys() | supplies_after.keys()
                    if supplies_before.get(name) != supplies_after.get(name))
    if differ:
        print(f"FAIL: the supply wiring of {' '.join(differ)} differs from revision A")
        failures += 1
    else:
        print(f"PASS: the supply wiring of {' '.join(sorted(supplies_before))} is unchanged")

    if failures:
        print(f"ECO COUNT FAIL: {failures} failed")
        sys.exit(1)
    print("ECO COUNT PASS")


if __name__ == "__main__":
    main()
