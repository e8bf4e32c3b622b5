#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

EDGE_PORTS = {
    "west": ["smp_clk", "smp_sync", "smp_i", "smp_q"],
    "east": ["host_rx_data", "host_rx_valid", "host_tx_data", "host_tx_valid"],
    "north": ["host_clk", "host_rx_ready", "host_tx_ready"],
    "south": ["clk", "rst_n", "test_mode", "scan_en", "jtag_tck", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n"],
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
SCAN_MASTERS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1")
SCAN_CHAINS = 8
MANUFACTURING_GRID = 0.005
ROW_HEIGHT = 3.78


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found and not line.lstrip().startswith("#"):
                settings[found.group(1)] = found.group(2)
    return settings


def read_sizes(platform):
    sizes = {}
    for folder, _, files in os.walk(os.path.join(platform, "lef")):
        for name in files:
            master = None
            for line in open(os.path.join(folder, name), errors="replace"):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def statements(path):
    """Yield each DEF statement as one string, END lines included."""
    pending = []
    for line in open(path):
        stripped = line.strip()
        if not pending and (stripped.startswith("END ") or stripped == "END"):
            yield stripped
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(pending)[:-1]
            pending = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "wires": [], "rows": []}
    section = None
    for statement in statements(path):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][unescape(words[1])] = {
                "master": words[2],
                "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
            }
        elif section == "PINS":
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            design["pins"][words[1]] = (int(place.group(1)), int(place.group(2))) if place else None
        elif section in ("NETS", "SPECIALNETS"):
            pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
            if section == "NETS":
                design["nets"][unescape(words[1])] = pins
            for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+) (?:\d+ )?((?:\( [-\d* ]+ \) ?)+)", statement):
                design["wires"].append((section, unescape(words[1]), layer, points))
        elif section == "BLOCKAGES":
            box = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])[:4]]
            kind = "placement" if "PLACEMENT" in words else words[words.index("LAYER") + 1]
            design["blockages"].append((kind, box))
    row_height = round(ROW_HEIGHT * design["dbu"])
    design["core"] = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                      max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height]
    return design


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def port_of(instance):
    return re.sub(r"_\d+$", "", instance[len("u_pad_"):])


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.platform)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = design["die"]
    check = Check()

    def box_of(component):
        x, y, orientation = component["place"]
        width, height = sizes[component["master"]]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [x, y, x + round(width * dbu), y + round(height * dbu)]

    def overlap(first, second):
        return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]

    # CORE AND KEEP-OUT
    core = design["core"]
    core_width = core[2] - core[0]
    keepout_side = float(settings["KEEPOUT_SHARE"]) * core_width
    placement_blocks = [box for kind, box in design["blockages"] if kind == "placement"]
    keepout = None
    for box in placement_blocks:
        if box[2] >= core[2] - dbu and box[3] >= core[3] - dbu:
            keepout = box
    if check.expect(keepout is not None, "no placement blockage in the northeast corner of the core"):
        check.expect(keepout[2] - keepout[0] >= keepout_side - 1 and keepout[3] - keepout[1] >= keepout_side - 1,
                     f"keep-out is {(keepout[2] - keepout[0]) / dbu:.1f} um wide, under a fifth of the core width")
        blocked = {kind for kind, box in design["blockages"] if box == keepout}
        for layer in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]:
            check.expect(layer in blocked, f"keep-out has no routing blockage on {layer}")
        inside = [name for name, component in design["components"].items()
                  if component["place"] and component["master"] in sizes and overlap(box_of(component), keepout)]
        check.expect(not inside, f"{len(inside)} cells lie in the keep-out, such as {inside[:3]}")
        for section, net, layer, points in design["wires"]:
            coordinates = [int(value) for value in re.findall(r"-?\d+", points)]
            xs, ys = coordinates[0::2], coordinates[1::2]
            if xs and max(xs) > keepout[0] and min(xs) < keepout[2] and max(ys) > keepout[1] and min(ys) < keepout[3]:
                check.failures.append(f"{section.lower()} wire of {net} on {layer} enters the keep-out")
                break

    # UTILISATION
    # Usable area is the core that the rows span, less the keep-out box as drawn.
    cell_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner",
                                                                   "sg13g2_fill", "sg13g2_decap")):
            width, height = sizes[master]
            cell_area += width * height
        elif master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            cell_area += width * height
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) if keepout else 0
    usable = ((core[2] - core[0]) * (core[3] - core[1]) - keepout_area) / dbu ** 2
    utilisation = 100.0 * cell_area / usable
    target = float(settings["CORE_UTILIZATION"])
    band = float(settings["UTILIZATION_BAND"])
    pads_per_edge = defaultdict(int)
    for name in design["components"]:
        if name.startswith("u_pad_"):
            pads_per_edge[edge_of(*design["components"][name]["place"][:2], die)] += 1
    most = max(pads_per_edge.values())
    pad_limited = (2 * (float(settings["IO_SEALRING_OFFSET"]) + float(settings["IO_BONDPAD_SIZE"]) + float(settings["IO_LENGTH"]))
                   + most * float(settings["IO_WIDTH"]) + (most + 1) * float(settings["IO_MIN_GAP"]))
    if (die[2] - die[0]) / dbu > math.ceil(pad_limited):
        check.expect(target - band <= utilisation <= target + band,
                     f"utilisation {utilisation:.2f}% outside {target - band:.0f}% to {target + band:.0f}% on a core-limited die")
    else:
        check.expect(utilisation <= target, f"utilisation {utilisation:.2f}% over {target:.0f}% on a pad-limited die")

    # PADS AND PINS
    for name, component in design["components"].items():
        if not name.startswith("u_pad_"):
            continue
        supply = re.match(r"u_pad_(?:io)?v(?:dd|ss)_(west|east|north|south)\d*$", name)
        wanted = supply.group(1) if supply else next((edge for edge, ports in EDGE_PORTS.items() if port_of(name) in ports), None)
        if check.expect(wanted is not None, f"pad {name} belongs to no edge"):
            check.expect(edge_of(*component["place"][:2], die) == wanted, f"pad {name} is not on the {wanted} edge")
    for pin, place in design["pins"].items():
        port = re.sub(r"\[\d+\]$", "", pin)
        wanted = next((edge for edge, ports in EDGE_PORTS.items() if port in ports), None)
        if wanted and check.expect(place is not None, f"pin {pin} is not placed"):
            check.expect(edge_of(*place, die) == wanted, f"pin {pin} is not on the {wanted} edge")

    # MACROS
    macros = {name: component for name, component in design["components"].items() if component["master"].startswith("RM_IHPSG13")}
    check.expect(len(macros) == 9, f"{len(macros)} SRAM macros, not 9")
    grid = round(MANUFACTURING_GRID * dbu)
    channel = float(settings["MACRO_CHANNEL"]) * dbu
    for name, component in macros.items():
        x, y, orientation = component["place"]
        check.expect(orientation in MACRO_ORIENTATIONS, f"macro {name} is placed {orientation}, not R0 or MX")
        check.expect(x % grid == 0 and y % grid == 0, f"macro {name} is off the manufacturing grid")
        box = box_of(component)
        check.expect(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3], f"macro {name} leaves the core")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            one, other = box_of(macros[first]), box_of(macros[second])
            gap = max(other[0] - one[2], one[0] - other[2], other[1] - one[3], one[1] - other[3])
            check.expect(gap >= channel, f"macros {first} and {second} are {gap / dbu:.1f} um apart, under the channel")

    # SCAN CHAINS
    # A chain link may pass buffers and inverter pairs that repair put in.
    net_of, loads_of = {}, defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[instance, pin] = net
            loads_of[net].append((instance, pin))
    masters = {name: component["master"] for name, component in design["components"].items()}

    def reached(net):
        found, frontier, seen = [], [(net, False)], set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads_of[net]:
                master = masters.get(instance, "")
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A" and instance not in repeaters:
                    frontier.append((net_of.get((instance, "X")), inverted))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    frontier.append((net_of.get((instance, "Y")), not inverted))
                elif not inverted:
                    found.append((instance, pin))
        return found

    repeaters = {f"u_scan_out_{chain}" for chain in range(SCAN_CHAINS)}
    scan_flops = {name for name, master in masters.items() if master in SCAN_MASTERS}
    chained = set()
    for chain in range(SCAN_CHAINS):
        net = net_of.get((f"u_pad_smp_i_{chain}", "p2c"))
        length, ends = 0, False
        while net is not None:
            loads = reached(net)
            if (f"u_scan_out_{chain}", "A") in loads:
                ends = True
                break
            following = [instance for instance, pin in loads if pin == "SCD"]
            if len(following) != 1 or following[0] in chained:
                break
            chained.add(following[0])
            length += 1
            net = net_of.get((following[0], "Q"))
        check.expect(length > 0 and ends, f"scan chain {chain} does not run from smp_i[{chain}] to u_scan_out_{chain} ({length} flops)")
    check.expect(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are in no chain")

    # ROUTING LAYERS
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check.expect(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1] and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                 f"signal layers {low} to {high} are not within Metal1 to Metal5 with Metal5 on top")
    stray = {layer for section, net, layer, points in design["wires"] if section == "NETS" and layer not in SIGNAL_LAYERS}
    check.expect(not stray, f"signal wires on {sorted(stray)}")

    print(f"utilisation {utilisation:.2f}% of the core less the keep-out, die {(die[2] - die[0]) / dbu:.0f} um, "
          f"{len(macros)} macros, {len(chained)} flops in {SCAN_CHAINS} chains")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if check.failures else "passed"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
