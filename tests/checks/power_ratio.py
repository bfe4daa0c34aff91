# Idle against full-load power

import json
import sys

GROUPS = ["Sequential", "Combinational", "Clock"]


def read_power(path):
    report = json.load(open(path))
    missing = [group for group in GROUPS + ["Macro", "Total"] if group not in report]
    if missing:
        sys.exit(f"FAIL: {path} has no {', '.join(missing)} group")
    return report


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_ratio.py IDLE_JSON LOAD_JSON LIMIT_PCT")
    idle = read_power(sys.argv[1])
    load = read_power(sys.argv[2])
    limit = float(sys.argv[3])

    # Show each group in milliwatts
    print(f"{'Group':<16} {'Idle (mW)':>12} {'Load (mW)':>12}")
    for group in GROUPS + ["Macro", "Total"]:
        print(f"{group:<16} {idle[group]['total'] * 1e3:12.4f} {load[group]['total'] * 1e3:12.4f}")

    # Compare the standard cells alone
    idle_cells = sum(idle[group]["total"] for group in GROUPS)
    load_cells = sum(load[group]["total"] for group in GROUPS)
    print(f"{'Standard cells':<16} {idle_cells * 1e3:12.4f} {load_cells * 1e3:12.4f}")
    if load_cells <= 0:
        sys.exit("FAIL: full-load standard-cell power is not positive")
    ratio = 100.0 * idle_cells / load_cells
    summary = f"idle standard-cell power is {ratio:.1f}% of full load ({idle_cells * 1e3:.3f} of {load_cells * 1e3:.3f} mW), limit {limit:g}%"
    if ratio > limit:
        print(f"FAIL: {summary}")
        print("IDLE POWER FAIL")
        sys.exit(1)
    print(f"PASS: {summary}")
    print("IDLE POWER PASS")


if __name__ == "__main__":
    main()
