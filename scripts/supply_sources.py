#!/usr/bin/env python3
"""Supply feed points of the static IR check, taken from the pad feed straps of a layout.

Each core supply pad feeds its ring through one strap on a top metal layer, outside the core. The
feed point of a pad is the middle of its strap. Without --check the script prints the [power]
sources for the sign-off configuration. With --check it fails when a source of that configuration
does not lie on a strap of its net and layer.
"""

import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
TOP_LAYERS = ("TopMetal1", "TopMetal2")
PADS_PER_NET = 6


def statements(path, section):
    inside, pending = False, []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith(section + " "):
            inside = True
            continue
        if stripped == "END " + section:
            return
        if not inside:
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(pending)
            pending = []


def read_layout(path):
    dbu, core = None, None
    rows = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            dbu = int(words[3])
        elif words[:1] == ["ROW"]:
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif words[:1] == ["COMPONENTS"]:
            break
    if dbu is None or not rows:
        sys.exit(f"supply sources: no units or rows in {path}")
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows))

    # Each path segment as its rectangle, without the half-width extension at its ends.
    shapes = {net: [] for net in NETS}
    for statement in statements(path, "SPECIALNETS"):
        net = statement.split()[1]
        if net not in shapes:
            continue
        for layer, width, shape, points in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) ((?:\( [-\d* ]+ \) ?)+)", statement):
            coordinates = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points)
            if len(coordinates) != 2:
                continue
            (x0, y0), (x1, y1) = coordinates
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) // 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            shapes[net].append((layer, shape, box))
    return dbu, core, shapes


def feed_straps(core, shapes):
    straps = {}
    for net in NETS:
        straps[net] = [(layer, box) for layer, shape, box in shapes[net]
                       if shape == "STRIPE" and layer in TOP_LAYERS
                       and not (box[2] > core[0] and box[0] < core[2] and box[3] > core[1] and box[1] < core[3])]
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--check", metavar="TOML", help="sign-off configuration whose sources are checked")
    args = parser.parse_args()

    dbu, core, shapes = read_layout(args.def_file)
    straps = feed_straps(core, shapes)
    for net in NETS:
        if len(straps[net]) != PADS_PER_NET:
            print(f"FAIL {len(straps[net])} feed straps of {net} in {args.def_file}, not {PADS_PER_NET}")
            return 1

    if not args.check:
        print("sources.VDD = [" + ", ".join(
            f'["{layer}", {(box[0] + box[2]) / 2 / dbu:.1f}, {(box[1] + box[3]) / 2 / dbu:.1f}]'
            for layer, box in sorted(straps["VDD"], key=lambda strap: strap[1])) + "]")
        print("sources.VSS = [" + ", ".join(
            f'["{layer}", {(box[0] + box[2]) / 2 / dbu:.1f}, {(box[1] + box[3]) / 2 / dbu:.1f}]'
            for layer, box in sorted(straps["VSS"], key=lambda strap: strap[1])) + "]")
        return 0

    with open(args.check, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    failures = []
    for net in NETS:
        points = sources.get(net, [])
        if len(points) != PADS_PER_NET:
            failures.append(f"{len(points)} sources of {net} in {args.check}, not {PADS_PER_NET}")
        fed = set()
        for layer, x, y in points:
            x, y = round(x * dbu), round(y * dbu)
            hits = [index for index, (strap_layer, box) in enumerate(straps[net])
                    if strap_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not hits:
                failures.append(f"{net} source ({x / dbu:.1f}, {y / dbu:.1f}) on {layer} lies on no feed strap of {net} on {layer}")
            fed.update(hits)
        if len(fed) != len(straps[net]):
            failures.append(f"{len(straps[net]) - len(fed)} feed straps of {net} have no source")
    print(f"{sum(len(sources.get(net, [])) for net in NETS)} sources checked against "
          f"{sum(len(straps[net]) for net in NETS)} feed straps of {args.def_file}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("supply source check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
