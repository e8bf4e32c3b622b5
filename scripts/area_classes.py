#!/usr/bin/env python3
"""Standard-cell area of the layout by class of cell and by unit, at each saved stage.

Each DEF is one stage of the same layout, in flow order. A cell is counted in the stage that first
holds it, and a cell that a later stage resizes moves its area change into that stage's resize row.
Cells that the flow inserts take the unit of the logic that they drive.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_sizes  # noqa: E402

UNITS = [("correlator and history", "u_core/u_onset/"), ("combiner", "u_core/u_combiner/"),
         ("estimator", "u_core/u_estimator/"), ("demodulator", "u_core/u_demod/"),
         ("state memory", "u_core/u_state_mem/"), ("host port", "u_core/u_host/"),
         ("sample input", "u_core/u_sample_in/"), ("registers", "u_core/u_regs/"),
         ("memory BIST", "u_core/u_mbist/"), ("clocks and resets", "u_core/u_clocks/"),
         ("TAP and boundary scan", ("u_tap/", "u_bsr/"))]
NOT_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "RM_IHPSG13", "sg13g2_fill",
             "sg13g2_decap", "sg13g2_antenna")
CLASSES = ["flip-flops", "clock gates", "logic", "tie cells", "placement buffers and inverters",
           "clock tree buffers and inverters", "hold cells", "timing repair buffers and inverters",
           "scan and port buffers"]


def class_of(name, master):
    if re.match(r"sg13g2_s?df", master):
        return "flip-flops"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gates"
    if re.match(r"sg13g2_tie", master):
        return "tie cells"
    if not re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "logic"
    leaf = name.rsplit("/", 1)[-1]
    if leaf.startswith(("clkbuf", "clkload", "clkinv", "divider_clock_delay")):
        return "clock tree buffers and inverters"
    if leaf.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold cells"
    if leaf.startswith(("u_scan_out", "u_scan_en_buf")) or name.startswith("u_core/u_clocks/u_host_clk_buf"):
        return "scan and port buffers"
    if re.match(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|remap|buffer)\d", leaf):
        return "placement buffers and inverters"
    return "logic"


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True,
                        help="a stage's name and DEF, in flow order")
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    stages = []
    for stage, path in args.stage:
        design = read_def(path)
        cells = {name: component["master"] for name, component in design["components"].items()
                 if not component["master"].startswith(NOT_CELLS)}
        if not cells:
            sys.exit(f"area classes: no standard cell in {path}")
        unknown = {master for master in cells.values() if master not in sizes}
        if unknown:
            sys.exit(f"area classes: no LEF size for {sorted(unknown)[:5]}")
        stages.append((stage, cells, design["nets"]))

    # UNIT OF EACH CELL
    # An inserted cell has no hierarchy of its own, so it takes the unit of its loads in the last stage.
    last_cells, last_nets = stages[-1][1], stages[-1][2]
    loads = defaultdict(list)
    driven = {}
    for net, pins in last_nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
                driven[instance] = net
            else:
                loads[net].append(instance)
    units = {}

    def unit_by_load(name, seen):
        if name in units:
            return units[name]
        found = unit_of(name)
        if found is None and name not in seen:
            seen.add(name)
            for load in loads.get(driven.get(name), []):
                found = unit_by_load(load, seen)
                if found:
                    break
        return found

    every = {name: master for _, cells, _ in stages for name, master in cells.items()}
    for name in every:
        units[name] = unit_by_load(name, set()) or "top level"
    first_stage = {}
    for stage, cells, _ in stages:
        for name in cells:
            first_stage.setdefault(name, stage)

    def kind_of(name, master):
        kind = class_of(name, master)
        if kind == "placement buffers and inverters" and first_stage[name] != stages[0][0]:
            return "timing repair buffers and inverters"
        return kind

    # AREA BY STAGE
    area = {master: width * height for master, (width, height) in sizes.items()}
    rows = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    previous = {}
    for stage, cells, _ in stages:
        for name, master in cells.items():
            kind = kind_of(name, master)
            if name not in previous:
                rows[stage, kind, "added"] += area[master]
                counts[stage, kind, "added"] += 1
            elif previous[name] != master:
                rows[stage, kind, "resized"] += area[master] - area[previous[name]]
                counts[stage, kind, "resized"] += 1
        for name, master in previous.items():
            if name not in cells:
                kind = kind_of(name, master)
                rows[stage, kind, "removed"] -= area[master]
                counts[stage, kind, "removed"] += 1
        for name, master in cells.items():
            by_unit[stage][units[name], kind_of(name, master)] += area[master]
            by_unit[stage]["total", kind_of(name, master)] += area[master]
        previous = cells

    names = [stage for stage, _, _ in stages]
    print("area by class and stage (um2; cells added, resized and removed in each stage)")
    print(f"{'class':38s}" + "".join(f"{stage:>14s}" for stage in names))
    for kind in CLASSES:
        print(f"{kind:38s}" + "".join(f"{by_unit[stage]['total', kind]:14.0f}" for stage in names))
    print(f"{'total':38s}" + "".join(f"{sum(by_unit[stage]['total', kind] for kind in CLASSES):14.0f}" for stage in names))
    print()
    print("changes by stage (um2, cells)")
    for stage in names:
        for kind in CLASSES:
            for change in ("added", "resized", "removed"):
                if counts[stage, kind, change]:
                    print(f"  {stage:10s} {kind:38s} {change:8s} {rows[stage, kind, change]:+12.0f} {counts[stage, kind, change]:7d}")
    print()
    unit_names = [unit for unit, _ in UNITS] + ["top level"]
    for stage in (names[0], names[-1]) if len(names) > 1 else names:
        print(f"area by unit at {stage} (um2)")
        short = ["flops", "gates", "logic", "ties", "place buf", "tree", "hold", "repair", "scan"]
        print(f"{'unit':24s}" + "".join(f"{label:>10s}" for label in short) + f"{'total':>10s}")
        for unit in unit_names:
            values = [by_unit[stage][unit, kind] for kind in CLASSES]
            if sum(values):
                print(f"{unit:24s}" + "".join(f"{value:10.0f}" for value in values) + f"{sum(values):10.0f}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
