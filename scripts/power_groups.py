#!/usr/bin/env python3
"""Workload power of the routed chip by group of cells and by unit.

Reads the per-instance power that the sign-off power check writes and the final netlist. A flop
counts as gated when its clock pin is reached from a clock gate's output through the clock tree.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
UNITS = [("correlator and history", ("u_core/u_onset/",)), ("combiner", ("u_core/u_combiner/",)),
         ("estimator", ("u_core/u_estimator/",)), ("demodulator", ("u_core/u_demod/",)),
         ("registers", ("u_core/u_regs/",))]
UNLISTED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_Filler", "sg13g2_Corner", "bondpad")   # not in the netlist
GROUPS = ["gated flip-flops", "free flip-flops", "clock gates", "clock tree buffers", "SRAM macros", "pads",
          "fill, decap and antenna cells", "other standard cells"]


def read_netlist(path):
    cells = {}
    pins = {}
    for cell, name, body in INSTANCE.findall(Path(path).read_text()):
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {pin: net.strip() for pin, net in PIN.findall(body)}
    if not cells:
        sys.exit(f"power groups: no instance read from {path}")
    return cells, pins


def gated_flops(cells, pins):
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in ("A", "CLK"):
                loads[net].append(name)
    found = set()
    for name, cell in cells.items():
        if cell != "sg13g2_slgcp_1":
            continue
        nets = [pins[name]["GCLK"]]
        while nets:
            for load in loads[nets.pop()]:
                if load.startswith("clkbuf"):
                    nets.append(pins[load].get("X") or pins[load].get("Y"))
                elif re.match(r"sg13g2_s?df", cells[load]):
                    found.add(load)
    return found


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return "other units"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    args = parser.parse_args()

    cells, pins = read_netlist(args.netlist)
    gated = gated_flops(cells, pins)
    groups = defaultdict(lambda: [0, 0.0])
    flops_by_unit = defaultdict(lambda: [0, 0.0, 0, 0.0])
    missing = 0
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power groups: {args.power} does not begin with the expected header")
        for line in table:
            name, cell, *_, total = line.rstrip("\n").split("\t")
            watts = float(total)
            if name not in cells and not cell.startswith(UNLISTED):
                missing += 1
            if re.match(r"sg13g2_s?df", cell):
                group = "gated flip-flops" if name in gated else "free flip-flops"
                entry = flops_by_unit[unit_of(name)]
                index = 0 if name in gated else 2
                entry[index] += 1
                entry[index + 1] += watts
            elif cell == "sg13g2_slgcp_1":
                group = "clock gates"
            elif name.startswith("clkbuf"):
                group = "clock tree buffers"
            elif cell.startswith("RM_IHPSG13"):
                group = "SRAM macros"
            elif cell.startswith(("sg13g2_IOPad", "bondpad")):
                group = "pads"
            elif cell.startswith(UNLISTED):
                group = "fill, decap and antenna cells"
            else:
                group = "other standard cells"
            groups[group][0] += 1
            groups[group][1] += watts
    if missing:
        sys.exit(f"power groups: {missing} instances of the power table are not in the netlist")

    print(f"{'group':<30} {'instances':>9} {'power (mW)':>11}")
    for group in GROUPS:
        count, watts = groups[group]
        print(f"{group:<30} {count:9d} {watts * 1e3:11.2f}")
    total = sum(watts for _, watts in groups.values())
    print(f"{'total':<30} {sum(count for count, _ in groups.values()):9d} {total * 1e3:11.2f}")
    print()
    print(f"{'unit':<24} {'gated flops':>11} {'(mW)':>7} {'free flops':>10} {'(mW)':>7}")
    for unit in [unit for unit, _ in UNITS] + ["other units"]:
        gated_count, gated_watts, free_count, free_watts = flops_by_unit[unit]
        print(f"{unit:<24} {gated_count:11d} {gated_watts * 1e3:7.2f} {free_count:10d} {free_watts * 1e3:7.2f}")


if __name__ == "__main__":
    main()
