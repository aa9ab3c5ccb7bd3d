#!/usr/bin/env python3
"""Pin order of a block, edge by edge, from its DEF"""

import argparse
import re
import sys
from pathlib import Path

FACING = {(0, -1): "south", (1, 0): "east", (0, 1): "north", (-1, 0): "west"}
OPPOSITE = {"south": "north", "north": "south", "east": "west", "west": "east"}
EDGE_REACH = 0.3


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_def(path):
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;\s*\n(.*?)^END PINS", text, re.S | re.M)
    if not (design and units and die and pins_section):
        fail(f"{path} lacks DESIGN, UNITS, DIEAREA or PINS")
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    pins = []
    for entry in re.split(r"^\s*- ", pins_section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place or place.group(3) != "N":
                fail(f"pin {name} is not placed in orientation N")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append((name, (direction.group(1) if direction else "INPUT").lower(),
                     use.group(1) if use else "SIGNAL", shapes))
    return design.group(1), int(units.group(1)), outline, pins


def counterclockwise(outline):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    outline = outline if area > 0 else outline[::-1]
    start = outline.index(min(outline, key=lambda point: (point[1], point[0])))
    return outline[start:] + outline[:start]


def name_edges(outline):
    """Name each edge by the way it faces; an inner edge is a side of the notch."""
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        step = ((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0))
        if 0 not in step or step == (0, 0):
            fail("the die outline is not rectilinear")
        facing = FACING[(step[1], -step[0])]
        edges.append({"from": (x0, y0), "to": (x1, y1), "step": step, "facing": facing})
    for edge in edges:
        axis = 1 if edge["facing"] in ("south", "north") else 0
        same = [other["from"][axis] for other in edges if other["facing"] == edge["facing"]]
        outer = max(same) if edge["facing"] in ("north", "east") else min(same)
        if edge["from"][axis] == outer:
            edge["name"] = edge["facing"]
        else:
            edge["name"] = f"notch {OPPOSITE[edge['facing']]}"
    names = [edge["name"] for edge in edges]
    if len(set(names)) != len(names):
        fail(f"edges share a name: {', '.join(names)}")
    return edges


def on_edge(box, edge, reach):
    """True where a side of the pin lies on the edge or at most reach inside it."""
    (x0, y0), (x1, y1) = edge["from"], edge["to"]
    if y0 == y1:
        near = min(abs(box[1] - y0), abs(box[3] - y0)) <= reach
        return near and max(box[0], min(x0, x1)) < min(box[2], max(x0, x1))
    near = min(abs(box[0] - x0), abs(box[2] - x0)) <= reach
    return near and max(box[1], min(y0, y1)) < min(box[3], max(y0, y1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    design, scale, outline, pins = read_def(args.def_file)
    edges = name_edges(counterclockwise(outline))

    def um(value):
        return f"{value / scale:.3f}"

    # Sort each signal pin onto its edge
    placed = {id(edge): [] for edge in edges}
    supplies = []
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            supplies.append((name, direction, use, shapes))
            continue
        if len(shapes) != 1:
            fail(f"signal pin {name} has {len(shapes)} shapes")
        layer, *box = shapes[0]
        # The notch pins stand 0.28 um inside their edge, clear of the notch
        found = [edge for edge in edges if on_edge(box, edge, round(EDGE_REACH * scale))]
        if len(found) != 1:
            fail(f"pin {name} lies on {len(found)} edges of the outline")
        edge = found[0]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        along = centre[0] * edge["step"][0] + centre[1] * edge["step"][1]
        placed[id(edge)].append((along, name, direction, layer, centre))

    # Write the edges in turn
    lines = [
        f"# {design} pin order, written by scripts/pin_order.py from {Path(args.def_file).name}",
        "# Edges run counterclockwise from the southwest corner, each pin in that direction along its edge.",
        "# edge NAME X0 Y0 X1 Y1 PINS, then one line per pin: INDEX NAME DIRECTION LAYER X Y (shape centre, um)",
        "# supply NAME USE LAYER SHAPES",
    ]
    for edge in edges:
        members = sorted(placed[id(edge)])
        lines.append(f"edge {edge['name'].replace(' ', '_')} {um(edge['from'][0])} {um(edge['from'][1])} "
                     f"{um(edge['to'][0])} {um(edge['to'][1])} {len(members)}")
        for index, (_, name, direction, layer, (x, y)) in enumerate(members, 1):
            lines.append(f"  {index} {name} {direction} {layer} {um(x)} {um(y)}")
    for name, direction, use, shapes in supplies:
        layers = sorted({shape[0] for shape in shapes})
        lines.append(f"supply {name} {use.lower()} {','.join(layers)} {len(shapes)}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge['name']} {len(placed[id(edge)])}" for edge in edges)
    print(f"pin_order: wrote {args.out}: {counts}, {len(supplies)} supply pins", flush=True)


if __name__ == "__main__":
    main()
