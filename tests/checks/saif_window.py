# Activity file cut to its dump window

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: saif_window.py SIMULATION_LOG SAIF WINDOWED_SAIF")
    log, source, target = sys.argv[1:]

    # Find the window that the simulation printed
    window = None
    for line in open(log):
        match = re.match(r"ACTIVITY WINDOW ([0-9.]+) ([0-9.]+) ns", line)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        sys.exit(f"FAIL: {log} has no ACTIVITY WINDOW line")
    text = open(source).read()
    timescale = re.search(r"\(TIMESCALE 1(ps|ns)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not timescale or not duration:
        sys.exit(f"FAIL: {source} lacks a TIMESCALE of 1 ps or 1 ns, or a DURATION")
    scale = 1000.0 if timescale.group(1) == "ps" else 1.0
    total = int(duration.group(1))
    length = round((window[1] - window[0]) * scale)
    if length <= 0 or length > total:
        sys.exit(f"FAIL: window of {length} units does not fit a dump of {total}")

    # Give the window as the duration and take the time before it out of T0
    # The simulator counts toggles and the other states from the start of the dump, but T0 and the
    # duration from time 0.
    before = total - length
    text = text.replace(duration.group(0), f"(DURATION {length})", 1)
    text = re.sub(r"\(T0 (\d+)\)", lambda m: f"(T0 {max(int(m.group(1)) - before, 0)})", text)
    open(target, "w").write(text)
    print(f"Activity window {window[0]:.1f} to {window[1]:.1f} ns ({length} of {total} {timescale.group(1)}) from {source}")


if __name__ == "__main__":
    main()
