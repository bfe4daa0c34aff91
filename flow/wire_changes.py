#!/usr/bin/env python3
"""Wire changes between two net dumps of flow/wire_dump.tcl"""
import sys


def read_dump(path):
    nets = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rsplit(None, 1)
            if len(fields) != 2:
                sys.exit(f"FAIL: {path} line {number} is not 'net signature': {line!r}")
            nets[fields[0]] = fields[1]
    if not nets:
        sys.exit(f"FAIL: {path} holds no nets")
    return nets


before = read_dump(sys.argv[1])
after = read_dump(sys.argv[2])
stripped = set()
if len(sys.argv) > 3:
    with open(sys.argv[3]) as names:
        stripped = {line.strip() for line in names if line.strip()}

# Count the nets whose wire changed, apart from the new and stripped ones
changed = []
for name, signature in before.items():
    if name not in after or name in stripped:
        continue
    if after[name] != signature:
        changed.append(name)
new = [name for name in after if name not in before]
print(f"Nets before {len(before)}, after {len(after)}, new {len(new)}, stripped {len(stripped)}")
print(f"Nets of the first dump, not stripped, whose wire changed: {len(changed)}")
for name in sorted(changed)[:10]:
    print(f"  {name}: {before[name]} -> {after[name]}")
