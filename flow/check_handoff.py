#!/usr/bin/env python3
"""Hand-off view check"""

import filecmp
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift", "capture"]
CLOCKS = ["clk_core", "clk_smp", "clk_reg"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOP = "blencathra_eq"

failures = []


def report(ok, good, bad=None):
    text = good if ok or bad is None else bad
    print(("PASS: " if ok else "FAIL: ") + text)
    if not ok:
        failures.append(text)
    return ok


def module_ports(path):
    header = []
    for line in path.open():
        if re.match(r"\s*(wire|assign|sky130_)", line):
            break
        header.append(line)
    found = re.findall(r"^\s*(input|output|inout)\s*(?:\[\d+:\d+\])?\s*([\w$]+)\s*;", "".join(header), re.M)
    return {name for _, name in found}


def lef_pins(text):
    return {name: body for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s", text, re.M | re.S)}


def spef_nets(path):
    design = ""
    nets = 0
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    return design, nets


def main():
    folder = Path(sys.argv[1])
    flow_netlist = Path(sys.argv[2])
    print(f"Checking the hand-off views in {folder}")

    # List the views
    views = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v"]
    views += [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    views += [f"{TOP}_{mode}.sdc" for mode in MODES]
    views += [f"liberty/{TOP}_{corner}.sdc" for corner in CORNERS]
    present = set()
    for name in views:
        path = folder / name
        size = path.stat().st_size if path.exists() else -1
        if report(size > 0, f"{name} is {'missing' if size < 0 else f'{size:,} bytes'}"):
            present.add(name)

    # Compare the netlists with the flow's and with each other
    ports = set()
    if f"{TOP}.v" in present:
        ports = module_ports(folder / f"{TOP}.v")
        report(bool(ports), f"{TOP}.v has {len(ports)} ports")
        same = flow_netlist.exists() and filecmp.cmp(folder / f"{TOP}.v", flow_netlist, shallow=False)
        report(same, f"{TOP}.v {'equals' if same else 'differs from'} the flow's netlist {flow_netlist}")
        report(not ports & set(SUPPLIES), f"{TOP}.v has no supply ports", f"{TOP}.v has supply ports")
    if f"{TOP}.pg.v" in present:
        supplied = module_ports(folder / f"{TOP}.pg.v")
        report(supplied == ports | set(SUPPLIES), f"{TOP}.pg.v has the signal ports, VDD and VSS",
               f"{TOP}.pg.v lacks {', '.join(sorted((ports | set(SUPPLIES)) - supplied)) or 'nothing'} and adds {', '.join(sorted(supplied - ports - set(SUPPLIES))) or 'nothing'}")

    # Check the GDS header record
    if f"{TOP}.gds" in present:
        with (folder / f"{TOP}.gds").open("rb") as gds:
            head = gds.read(4)
        report(head == b"\x00\x06\x00\x02", f"{TOP}.gds begins with a GDSII header record", f"{TOP}.gds has no GDSII header record")

    # Check the abstract's pins and supplies
    if f"{TOP}.lef" in present:
        text = (folder / f"{TOP}.lef").read_text()
        pins = lef_pins(text)
        report(f"MACRO {TOP}" in text and re.search(r"^\s*OBS\b", text, re.M) is not None, f"{TOP}.lef has the macro and its obstructions",
               f"{TOP}.lef lacks the macro {TOP} or its obstructions")
        missing = sorted(port for port in ports if port not in {re.sub(r"\[\d+\]$", "", pin) for pin in pins})
        report(bool(ports) and not missing, f"{TOP}.lef has a pin for each of the {len(ports)} ports",
               f"{TOP}.lef has no pin for {', '.join(missing) or 'the ports of a netlist'}")
        for supply, use in SUPPLIES.items():
            body = pins.get(supply, "")
            ports_on_met5 = len(re.findall(r"LAYER met5 ;", body))
            report(f"USE {use} ;" in body and ports_on_met5 > 0, f"{TOP}.lef has {supply} as {use.lower()} with {ports_on_met5} shapes on met5",
                   f"{TOP}.lef has {supply} without USE {use} or without a shape on met5")

    # Check each corner's timing view, the constraints it was written from, and its parasitics
    for corner in CORNERS:
        name = f"{TOP}_{corner}.lib"
        if name in present:
            text = (folder / name).read_text()
            report(f"library ({TOP}_{corner})" in text and f'cell ("{TOP}")' in text, f"{name} holds the cell {TOP} of library {TOP}_{corner}",
                   f"{name} lacks the library {TOP}_{corner} or its cell {TOP}")
            names = set(re.findall(r'^\s*(?:pin|bus)\("([^"\[]+)"\)', text, re.M))
            missing = sorted(ports - names)
            report(bool(ports) and not missing, f"{name} has a pin for each of the {len(ports)} ports",
                   f"{name} has no pin for {', '.join(missing) or 'the ports of a netlist'}")
            for clock in CLOCKS:
                block = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.S)
                report(block is not None and "clock : true;" in block.group(1) and "max_clock_tree_path" in block.group(1),
                       f"{name} has {clock} as a clock with its insertion delay", f"{name} lacks {clock} as a clock with its insertion delay")
        name = f"liberty/{TOP}_{corner}.sdc"
        if name in present:
            text = (folder / name).read_text()
            report("set_driving_cell" not in text, f"{name} sets no driving cell", f"{name} sets a driving cell")
        name = f"{TOP}_{corner}.spef"
        if name in present:
            design, nets = spef_nets(folder / name)
            report(design == TOP and nets > 0, f"{name} is of {TOP} with {nets:,} nets", f"{name} is of {design or 'no design'} with {nets:,} nets")

    # Check that each mode's constraints define the clocks
    for mode in MODES:
        name = f"{TOP}_{mode}.sdc"
        if name in present:
            text = (folder / name).read_text()
            missing = [clock for clock in CLOCKS if not re.search(rf"create_clock -name {clock} ", text)]
            report(not missing, f"{name} defines all three clocks", f"{name} does not define {', '.join(missing)}")

    print(f"Hand-off views in {folder}: {len(failures)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
