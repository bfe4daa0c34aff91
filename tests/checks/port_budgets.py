"""Port budgets in written constraints"""

import fnmatch
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)\[get_ports \{([^}]+)\}\]\s*$")


def read_max_delays(path):
    delays = {}
    with open(path) as sdc:
        for line in sdc:
            match = DELAY.match(line.strip())
            if not match:
                continue
            direction, value, options, port = match.groups()
            if "-min" in options.split() and "-max" not in options.split():
                continue
            delays.setdefault(port, []).append((direction, float(value)))
    return delays


def main():
    path, budgets = sys.argv[1], sys.argv[2:]
    print(f"Port budgets in {path}")
    delays = read_max_delays(path)
    failures = 0
    for budget in budgets:
        pattern, limit = budget.split("=")
        limit = float(limit)
        ports = sorted(port for port in delays if fnmatch.fnmatchcase(port, pattern))
        short = [port for port in ports if max(value for _, value in delays[port]) < limit - 1e-6]
        if not ports:
            print(f"FAIL: no port matches {pattern}")
            failures += 1
        elif short:
            worst = min(max(value for _, value in delays[port]) for port in short)
            print(f"FAIL: {len(short)} of {len(ports)} {pattern} ports have a -max delay below {limit:g} ns, "
                  f"as low as {worst:g} ns ({' '.join(short[:3])})")
            failures += 1
        else:
            lowest = min(max(value for _, value in delays[port]) for port in ports)
            print(f"PASS: {len(ports)} {pattern} ports have a -max delay of at least {limit:g} ns (lowest {lowest:g})")
    if failures:
        print(f"PORT BUDGETS FAIL: {failures} failed")
        sys.exit(1)
    print("PORT BUDGETS PASS")


if __name__ == "__main__":
    main()
