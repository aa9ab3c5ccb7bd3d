#!/usr/bin/env python3
# Supply feed points at the strap ends

import argparse
import difflib
import sys
from pathlib import Path

STRAP_LAYER = "met5"


def fail(message):
    sys.exit(f"power_sources: FAIL {message}")


def statements(path, section):
    inside = False
    pending = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                elif words[:1] in (["UNITS"], ["DIEAREA"], ["DESIGN"]):
                    yield words
                continue
            if words[:2] == ["END", section]:
                return
            pending.extend(words)
            if pending[-1:] == [";"]:
                yield pending
                pending = []
    fail(f"{path} ends inside {section}" if inside else f"{path} has no {section} section")


def read_points(tokens, start):
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            fail(f"unreadable point {' '.join(tokens[index:close + 1])}")
        x, y = values[:2]
        if "*" in (x, y) and not points:
            fail("a wire starts with '*'")
        x = points[-1][0] if x == "*" else int(x)
        y = points[-1][1] if y == "*" else int(y)
        points.append((x, y))
        index = close + 1
    return points, index


def read_net(tokens):
    name = tokens[1]
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else ""
    segments = []
    index = 2
    while index < len(tokens):
        word, previous = tokens[index], tokens[index - 1]
        if previous == "+" and word in {"RECT", "POLYGON"} and tokens[index + 1] == STRAP_LAYER:
            fail(f"{name} has a {STRAP_LAYER} {word}, which this script does not read")
        starts_wire = word == "NEW" or previous == "+" and word in {"ROUTED", "FIXED", "COVER", "SHIELD"}
        index += 1
        if not starts_wire:
            continue
        if word == "SHIELD":
            index += 1
        if tokens[index] == "+":
            continue

        # Read the wire's layer and width
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        while tokens[index] == "+" and tokens[index + 1] in {"SHAPE", "STYLE", "MASK"}:
            index += 3
        if tokens[index] == "+":
            fail(f"{name} has a wire option {tokens[index + 1]} that this script does not read")

        # Collect its points past the vias
        points = []
        while index < len(tokens) and tokens[index] not in {"NEW", "+", ";"}:
            if tokens[index] == "(":
                more, index = read_points(tokens, index)
                points.extend(more)
            else:
                index += 1
        if layer != STRAP_LAYER:
            continue
        for first, second in zip(points, points[1:]):
            if first[1] != second[1]:
                fail(f"{name} has a {STRAP_LAYER} wire that is not east-west, from {first} to {second}")
            segments.append((first[1], width, min(first[0], second[0]), max(first[0], second[0])))
    return name, use, segments


def merge(segments):
    straps = []
    for y, width, west, east in sorted(segments):
        last = straps[-1] if straps else None
        if last and last[0] == y and last[1] == width and west <= last[3]:
            last[3] = max(last[3], east)
        else:
            straps.append([y, width, west, east])
    return straps


def on_outline(outline, x, y):
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1 == x and min(y0, y1) <= y <= max(y0, y1):
            return True
    return False


def feed_points(def_path):
    units = None
    outline = []
    design = None
    nets = []
    for tokens in statements(def_path, "SPECIALNETS"):
        if tokens[0] == "UNITS":
            units = int(tokens[3])
        elif tokens[0] == "DESIGN":
            design = tokens[1]
        elif tokens[0] == "DIEAREA":
            outline, _ = read_points(tokens, 1)
        elif tokens[0] == "-":
            nets.append(read_net(tokens))
    if not units or not design:
        fail(f"{def_path} has no UNITS or DESIGN")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(outline) < 4:
        fail(f"{def_path} has no readable DIEAREA")

    # Feed only the ends on the west and east edges of the bounding box, because
    # the top meets the straps end-on there and the notch holds another block.
    west_edge = min(x for x, _ in outline)
    east_edge = max(x for x, _ in outline)
    supplies = [net for net in nets if net[1] in {"POWER", "GROUND"}]
    if not supplies:
        fail(f"{def_path} has no power or ground net in SPECIALNETS")

    sources = {}
    for name, _, segments in supplies:
        straps = merge(segments)
        if not straps:
            fail(f"{name} has no {STRAP_LAYER} strap")
        ends = {"west": [], "east": []}
        for y, _, west, east in straps:
            west_fed = west == west_edge and on_outline(outline, west, y)
            east_fed = east == east_edge and on_outline(outline, east, y)
            if not (west_fed or east_fed):
                fail(f"{name} strap at y = {y / units} um, x = {west / units} to {east / units} um, "
                     "reaches neither the west nor the east edge")
            if west_fed:
                ends["west"].append((west, y))
            if east_fed:
                ends["east"].append((east, y))
        both = len({y for _, y in ends["west"]} & {y for _, y in ends["east"]})
        print(f"power_sources: {name}: {len(straps)} straps, {both} fed at both ends, "
              f"{len(ends['east']) - both} at the east end alone, {len(ends['west']) - both} at the west end alone",
              flush=True)
        sources[name] = ends
    return design, units, sources


def um(value, units):
    return repr(round(value / units, 4))


def render(def_path, design, units, sources):
    lines = [f"# {design} supply feed points, written by scripts/power_sources.py from {Path(def_path).name}",
             f"# One point on each {STRAP_LAYER} strap end at the west or east edge of the outline: layer, x, y (um)",
             "",
             "[power.sources]"]
    for name in sorted(sources):
        lines.append(f"{name} = [")
        for edge, points in sources[name].items():
            if points:
                lines.append(f"  # {edge} edge, {len(points)} straps")
            for x, y in sorted(points, key=lambda point: point[1]):
                lines.append(f'  ["{STRAP_LAYER}", {um(x, units)}, {um(y, units)}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Feed points of the supply straps, from a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the committed file and write nothing")
    args = parser.parse_args()

    if not Path(args.def_path).is_file():
        fail(f"{args.def_path} not found")
    print(f"power_sources: reading {args.def_path}", flush=True)
    text = render(args.def_path, *feed_points(args.def_path))

    if not args.check:
        Path(args.out).write_text(text)
        print(f"power_sources: wrote {args.out}")
        return
    if not Path(args.out).is_file():
        fail(f"{args.out} not found")
    committed = Path(args.out).read_text()
    if committed != text:
        diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), args.out, args.def_path,
                                         lineterm="", n=0))
        print("\n".join(diff[:40]))
        fail(f"{args.out} differs from the straps of {args.def_path} in {sum(line[:1] in '+-' for line in diff[2:])} "
             "lines; run make power-sources")
    print(f"power_sources: PASS {args.out} matches {args.def_path}")


if __name__ == "__main__":
    main()
