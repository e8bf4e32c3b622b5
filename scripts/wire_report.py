#!/usr/bin/env python3
"""Global-route wire and congestion of a layout by unit, net class and area of the floorplan.

Reads the DEF, the per-net wire lengths and the congestion report that the global-route stage
writes, and the register ladder of synthesis for the registers that it merged.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from area_classes import UNITS, unit_of  # noqa: E402
from check_floorplan import read_def, read_sizes  # noqa: E402

CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}
RESET_PINS = {"RESET_B", "SET_B"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate)")
AREAS = ["correlator band", "demodulator band", "gap between the macro columns", "combiner band",
         "north of the fragment macros", "open area above state macro 2", "south band", "channels and edges"]


# FLOORPLAN AREAS
# The bands lie between the macro rows, and the gap between the two macro columns runs from the
# south history row up to the state row.
def floorplan_areas(design, sizes):
    dbu = design["dbu"]
    macros = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13") and component["place"]:
            width, height = sizes[component["master"]]
            x, y = component["place"][0] / dbu, component["place"][1] / dbu
            macros[component["master"]].append((x, y, x + width, y + height))
    history = sorted(macros["RM_IHPSG13_1P_256x64_c2_bm_bist"], key=lambda box: (box[1], box[0]))
    state = sorted(macros["RM_IHPSG13_1P_64x64_c2_bm_bist"], key=lambda box: (box[1], box[0]))
    fragment = sorted(macros["RM_IHPSG13_1P_512x64_c2_bm_bist"], key=lambda box: box[1])
    if len(history) != 4 or len(state) != 3 or len(fragment) != 2:
        sys.exit("wire report: the floorplan does not hold 4 history, 3 state and 2 fragment macros")
    core = [value / dbu for value in design["core"]]
    west_end = history[0][2]
    east_start = history[1][0]
    return {
        "core": core,
        "south": history[0][1],
        "correlator": (history[0][3], history[2][1]),
        "state_low_top": state[0][3],
        "demod": (state[0][3], state[2][1]),
        "gap": (west_end, east_start),
        "combiner": (fragment[0][0] - 40.0, fragment[0][3], fragment[1][1]),
        "fragment_top": fragment[1][3],
        "upper": state[2][1],
        "macros": history + state + fragment,
    }


def area_of(x, y, plan):
    gap_x0, gap_x1 = plan["gap"]
    if plan["south"] <= y < plan["state_low_top"] and gap_x0 <= x < gap_x1:
        return "gap between the macro columns"
    if plan["correlator"][0] <= y < plan["correlator"][1]:
        return "correlator band"
    if plan["demod"][0] <= y < plan["demod"][1]:
        return "demodulator band"
    combiner_x, combiner_y0, combiner_y1 = plan["combiner"]
    if x >= combiner_x and combiner_y0 <= y < combiner_y1:
        return "combiner band"
    if x >= combiner_x and y >= plan["fragment_top"]:
        return "north of the fragment macros"
    if y >= plan["upper"] and x < combiner_x:
        return "open area above state macro 2"
    if y < plan["south"]:
        return "south band"
    return "channels and edges"


def read_wires(path):
    wires = {}
    for line in open(path):
        words = line.split()
        if len(words) < 10 or words[0] != "grt:":
            continue
        wires[words[1].replace("\\", "")] = (float(words[2]), [float(value) for value in words[5:12]])
    if not wires:
        sys.exit(f"wire report: no net lengths in {path}")
    return wires


def read_congestion(path):
    regions = []
    kind = None
    over = None
    for line in open(path):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip().split()[0]
        elif "comment:" in line:
            over = int(re.search(r"congestion:(-?\d+)", line).group(1))
        elif "bbox =" in line:
            values = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
            regions.append((kind, (values[0] + values[2]) / 2, (values[1] + values[3]) / 2, over))
    return regions


def read_merged(path):
    merged = defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "merged":
            merged[fields[2].replace("\\", "")].append(fields[0])
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--wires", required=True, help="per-net lengths from report_wire_length -global_route")
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--ladder", help="the register ladder of synthesis, for merged registers")
    parser.add_argument("--longest", type=int, default=50)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_sizes(args.platform)
    plan = floorplan_areas(design, sizes)
    wires = read_wires(args.wires)
    dbu = design["dbu"]
    components = design["components"]

    # DRIVERS, LOADS AND PLACES
    def place_of(instance):
        component = components.get(instance)
        if not component or not component["place"]:
            return None
        master = component["master"]
        width, height = sizes.get(master, (0.0, 0.0))
        return (component["place"][0] / dbu + width / 2, component["place"][1] / dbu + height / 2)

    driver_of = {}
    loads_of = {}
    output_net = {}
    for net, pins in design["nets"].items():
        loads = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                driver_of[net] = (instance, pin)
                output_net[instance] = net
            else:
                loads.append((instance, pin))
        loads_of[net] = loads

    # NET CLASS AND UNIT
    # A net takes the class of the pins that it reaches through buffers and inverters, and an inserted
    # cell's net takes the unit of the logic that it serves.
    leaf_cache = {}

    def leaf_loads(net, depth=0):
        if net in leaf_cache:
            return leaf_cache[net]
        found = []
        for instance, pin in loads_of.get(net, []):
            master = components.get(instance, {}).get("master", "")
            if PASS_MASTERS.match(master) and instance in output_net and depth < 40:
                found.extend(leaf_loads(output_net[instance], depth + 1))
            else:
                found.append((instance, pin))
        leaf_cache[net] = found
        return found

    def class_of(net):
        pins = leaf_loads(net)
        driver = driver_of.get(net, ("", ""))[0]
        if net.startswith("clknet") or any(pin in CLOCK_PINS for _, pin in pins):
            return "clock"
        if pins and all(pin in RESET_PINS for _, pin in pins):
            return "reset"
        if pins and all(pin in SCAN_PINS for _, pin in pins):
            return "scan"
        if "/u_bist/" in driver or driver.startswith("u_core/u_mbist/") or \
                (pins and all(pin.startswith("A_BIST") or "/u_bist/" in instance for instance, pin in pins)):
            return "BIST"
        return "data"

    unit_cache = {}

    def unit_of_cell(instance, seen):
        if instance in unit_cache:
            return unit_cache[instance]
        found = unit_of(instance)
        if found is None and instance not in seen:
            seen.add(instance)
            for load, _ in loads_of.get(output_net.get(instance), []):
                found = unit_of_cell(load, seen)
                if found:
                    break
        unit_cache[instance] = found
        return found

    def unit_of_net(net):
        driver = driver_of.get(net, ("", ""))[0]
        found = unit_of_cell(driver, set()) if driver else None
        if not found:
            for instance, _ in loads_of.get(net, []):
                found = unit_of_cell(instance, set())
                if found:
                    break
        return found or "top level"

    by_unit = defaultdict(float)
    by_class = defaultdict(float)
    by_layer = [0.0] * 7
    for net, (length, layers) in wires.items():
        by_unit[unit_of_net(net)] += length
        by_class[class_of(net)] += length
        by_layer = [total + value for total, value in zip(by_layer, layers)]
    total = sum(length for length, _ in wires.values())

    print(f"wire: {total:.0f} um in {len(wires)} nets, global route")
    print("layer      Metal1 Metal2 Metal3 Metal4 Metal5: " +
          " ".join(f"{value:.0f}" for value in by_layer[:5]))
    print(f"\n{'unit':32s} {'wire um':>10s} {'share':>6s}")
    for unit in [name for name, _ in UNITS] + ["top level"]:
        print(f"{unit:32s} {by_unit[unit]:10.0f} {100 * by_unit[unit] / total:5.1f}%")
    print(f"\n{'net class':32s} {'wire um':>10s} {'share':>6s}")
    for kind in ["data", "clock", "scan", "reset", "BIST"]:
        print(f"{kind:32s} {by_class[kind]:10.0f} {100 * by_class[kind] / total:5.1f}%")

    # CELLS BY AREA
    # Free area is the core outside the macros, their halos and the placement blockages, on a 5 um grid.
    step = 5.0
    blocked = [(x0 - 5, y0 - 5, x1 + 5, y1 + 5) for x0, y0, x1, y1 in plan["macros"]]
    blocked += [tuple(value / dbu for value in box) for kind, box in design["blockages"] if kind == "placement"]
    free = Counter()
    x0, y0, x1, y1 = plan["core"]
    y = y0 + step / 2
    while y < y1:
        x = x0 + step / 2
        while x < x1:
            if not any(bx0 <= x < bx1 and by0 <= y < by1 for bx0, by0, bx1, by1 in blocked):
                free[area_of(x, y, plan)] += step * step
            x += step
        y += step
    cells = defaultdict(Counter)
    for name, component in components.items():
        master = component["master"]
        if not component["place"] or not master.startswith("sg13g2_") or master.startswith(
                ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        unit = unit_of_cell(name, set()) or "top level"
        cells[unit][area_of(*place_of(name), plan)] += width * height
    print(f"\n{'cell area by area (um2)':32s}" + "".join(f" {short:>8s}" for short in
                                                        ["cor", "dem", "gap", "com", "nfr", "abv", "sou", "chn"]))
    for unit in [name for name, _ in UNITS] + ["top level"]:
        print(f"{unit:32s}" + "".join(f" {cells[unit][area]:8.0f}" for area in AREAS))
    placed = Counter()
    for unit in cells:
        placed.update(cells[unit])
    print(f"{'all units':32s}" + "".join(f" {placed[area]:8.0f}" for area in AREAS))
    print(f"{'free area':32s}" + "".join(f" {free[area]:8.0f}" for area in AREAS))
    print(f"{'density':32s}" + "".join(f" {placed[area] / free[area] if free[area] else 0:8.2f}" for area in AREAS))

    # CONGESTION BY AREA
    regions = read_congestion(args.congestion)
    print(f"\n{'congested regions by area':32s} {'all':>6s} {'horiz.':>6s} {'vert.':>6s} {'worst':>6s}")
    counts = {area: Counter() for area in AREAS}
    worst = defaultdict(int)
    for kind, x, y, over in regions:
        area = area_of(x, y, plan)
        counts[area][kind] += 1
        worst[area] = max(worst[area], over)
    for area in AREAS:
        print(f"{area:32s} {sum(counts[area].values()):6d} {counts[area]['Horizontal']:6d} "
              f"{counts[area]['Vertical']:6d} {worst[area]:6d}")
    print(f"{'all':32s} {len(regions):6d}")

    # LONGEST NETS
    def band_counts(instances):
        counts = Counter()
        for instance in instances:
            place = place_of(instance)
            if place:
                counts[area_of(*place, plan)] += 1
        return counts

    short = dict(zip(AREAS, ["cor", "dem", "gap", "com", "nfr", "abv", "sou", "chn"]))
    print(f"\nlongest nets (area codes: {', '.join(f'{code} {area}' for area, code in short.items())})")
    for net, (length, _) in sorted(wires.items(), key=lambda item: -item[1][0])[:args.longest]:
        driver, pin = driver_of.get(net, ("port", ""))
        place = place_of(driver)
        where = short[area_of(*place, plan)] if place else "pad"
        loads = band_counts(instance for instance, _ in loads_of.get(net, []))
        spread = " ".join(f"{short[area]}:{count}" for area, count in loads.most_common())
        print(f"{length:8.0f} {class_of(net):5s} {net[:60]:60s} from {driver[:60]}/{pin} ({where}) to {spread}")

    # MERGED REGISTERS
    # A register that synthesis kept for several equal ones drives all their loads, wherever they lie.
    if args.ladder:
        merged = read_merged(args.ladder)
        rows = []
        for kept, sources in merged.items():
            net = output_net.get(kept)
            if not net:
                continue
            loads = band_counts(instance for instance, _ in leaf_loads(net))
            length = sum(wires.get(name, (0.0, None))[0] for name in fanout_nets(net, loads_of, components,
                                                                                   output_net))
            rows.append((length, kept, len(sources), loads))
        multi = [row for row in rows if len(row[3]) > 1]
        print(f"\nmerged registers: {sum(row[2] for row in rows)} bits joined into {len(rows)} kept registers, "
              f"{len(multi)} of which drive loads in more than one area, "
              f"{sum(row[0] for row in multi):.0f} um of wire and buffer nets")
        for length, kept, joined, loads in sorted(multi, reverse=True)[:args.longest]:
            spread = " ".join(f"{short[area]}:{count}" for area, count in loads.most_common())
            print(f"{length:8.0f} {kept[:80]:80s} +{joined} to {spread}")


def fanout_nets(net, loads_of, components, output_net, depth=0):
    found = [net]
    for instance, _ in loads_of.get(net, []):
        master = components.get(instance, {}).get("master", "")
        if PASS_MASTERS.match(master) and instance in output_net and depth < 40:
            found.extend(fanout_nets(output_net[instance], loads_of, components, output_net, depth + 1))
    return found


if __name__ == "__main__":
    main()
