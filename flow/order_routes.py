#!/usr/bin/env python3
"""Rewrite the routed wires of each net in a DEF so that every path starts where an earlier one lies.

The router writes a net's paths grouped by layer. A DEF reader that grows the wire tree from the
order of the paths can then leave a path that starts at a point no earlier path reaches outside
the tree, and an extractor on that database splits the net. Each net's paths are put in the order
of a walk from its first path, and a segment is turned round when only its end is reached. The
shapes stay the same, and the script checks that before it writes.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def parse_path(text):
    """Split one path into layer, modifiers, points and the rest (via name or RECT)."""
    tokens = text.split(None, 1)
    layer = tokens[0]
    rest = tokens[1] if len(tokens) > 1 else ""
    modifiers = ""
    while not rest.startswith("("):
        word, _, rest = rest.partition(" ")
        modifiers += word + " "
        if word in ("TAPERRULE", "STYLE", "MASK"):
            value, _, rest = rest.partition(" ")
            modifiers += value + " "
        rest = rest.lstrip()
    points = []
    while True:
        match = POINT.match(rest)
        if not match:
            break
        x, y = match.group(1), match.group(2)
        previous = points[-1] if points else (None, None)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        rest = rest[match.end():].lstrip()
        if rest.startswith("RECT"):
            break
    return layer, modifiers, points, rest.strip()


def path_key(layer, points, rest):
    """Shape identity, independent of the direction of a segment."""
    return (layer, tuple(sorted(points)), rest)


def format_points(points):
    parts = []
    previous = None
    for x, y in points:
        if previous is None:
            parts.append(f"( {x} {y} )")
        else:
            parts.append(f"( {'*' if x == previous[0] else x} {'*' if y == previous[1] else y} )")
        previous = (x, y)
    return " ".join(parts)


def touched(layer, points, rest, vias):
    """Points and layers that a path touches."""
    if rest and not rest.startswith("RECT"):
        bottom, top = vias[rest]
        return [(points[0], bottom), (points[0], top)]
    return [(point, layer) for point in points]


def order_net(paths, vias):
    parsed = [parse_path(path) for path in paths]
    for layer, modifiers, points, rest in parsed:
        if not points or (rest and not rest.startswith("RECT") and rest not in vias):
            raise ValueError(f"cannot read path '{layer} {modifiers}{points} {rest}'")
    at = defaultdict(list)
    for index, (layer, modifiers, points, rest) in enumerate(parsed):
        for place in touched(layer, points, rest, vias):
            at[place].append(index)

    order = []
    known = set()
    placed = [False] * len(parsed)
    for root in range(len(parsed)):
        if placed[root]:
            continue
        queue = deque([root])
        placed[root] = True
        while queue:
            index = queue.popleft()
            layer, modifiers, points, rest = parsed[index]
            if len(points) > 1 and (points[0], layer) not in known and (points[-1], layer) in known:
                points = points[::-1]
            order.append((layer, modifiers, points, rest))
            for place in touched(layer, points, rest, vias):
                known.add(place)
                for other in at[place]:
                    if not placed[other]:
                        placed[other] = True
                        queue.append(other)

    before = Counter(path_key(layer, points, rest) for layer, modifiers, points, rest in parsed)
    after = Counter(path_key(layer, points, rest) for layer, modifiers, points, rest in order)
    if before != after:
        raise ValueError("the reordered paths differ from the original ones")
    return [f"{layer} {modifiers}{format_points(points)}{' ' + rest if rest else ''}"
            for layer, modifiers, points, rest in order]


def via_layers(lines, tech_vias):
    """Bottom and top routing layer of every via that the DEF or the technology LEF defines."""
    vias = dict(tech_vias)
    inside = False
    for line in lines:
        if line.startswith("VIAS"):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside and line.strip().startswith("-"):
            name = line.split()[1]
            match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
            if match:
                vias[name] = (match.group(1), match.group(2))
    return vias


def lef_vias(path):
    vias = {}
    text = open(path).read()
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        layers = re.findall(r"^\s*LAYER\s+(\S+)", body, re.M | re.I)
        routing = [layer for layer in layers if not layer.startswith(("Via", "TopVia", "Cont"))]
        if len(routing) == 2:
            vias[name] = (routing[0], routing[1])
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF with the fixed vias")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.input).read().split("\n")
    vias = via_layers(lines, lef_vias(args.lef))

    out = []
    nets = 0
    changed = 0
    in_nets = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not (in_nets and line.startswith("    - ")):
            out.append(line)
            index += 1
            continue

        block = [line]
        while not block[-1].rstrip().endswith(";"):
            index += 1
            block.append(lines[index])
        index += 1
        nets += 1
        text = "\n".join(block)
        if "+ ROUTED" not in text:
            out.extend(block)
            continue
        head, routed = text.split("+ ROUTED", 1)
        routed = routed.rstrip().rstrip(";")
        tail = ""
        plus = re.search(r"\n\s*\+ (?!ROUTED)", routed)
        if plus:
            routed, tail = routed[:plus.start()], routed[plus.start():]
        paths = [" ".join(path.split()) for path in re.split(r"\bNEW\b", routed)]
        try:
            ordered = order_net(paths, vias)
        except (ValueError, KeyError) as error:
            sys.exit(f"order_routes: {block[0].split()[1]}: {error}")
        if ordered != paths:
            changed += 1
        body = "\n      + ROUTED " + "\n      NEW ".join(ordered)
        out.extend((head.rstrip() + body + tail + " ;").split("\n"))

    open(args.output, "w").write("\n".join(out))
    print(f"order_routes: {nets} nets, {changed} with paths reordered")


if __name__ == "__main__":
    main()
