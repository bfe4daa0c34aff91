# Netlist copy with one flop's reset removed

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py NETLIST COPY NET")
    source, copy, net = sys.argv[1:]
    text = open(source).read()

    # Find the one reset flop whose Q drives the net
    pattern = re.compile(r"(sky130_fd_sc_hd__s?df[rs]\w+\s+(\S+)\s*\((?:[^;]*?))\.(RESET_B|SET_B)\(([^()]+)\)([^;]*?\);)", re.S)
    matches = []
    for match in pattern.finditer(text):
        if re.search(r"\.Q\(\s*" + re.escape(net) + r"\s*\)", match.group(0)):
            matches.append(match)
    if len(matches) != 1:
        sys.exit(f"FAIL: {len(matches)} reset flops drive {net} in {source}, expected one")

    # Tie its reset pin inactive
    match = matches[0]
    print(f"{match.group(2)} drives {net}; its {match.group(3)} pin, on {match.group(4).strip()}, is tied to 1 in {copy}")
    start, end = match.span(4)
    with open(copy, "w") as file:
        file.write(text[:start] + "1'b1" + text[end:])


if __name__ == "__main__":
    main()
