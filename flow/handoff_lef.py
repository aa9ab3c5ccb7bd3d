#!/usr/bin/env python3
"""LEF abstract of swath_bp"""

import argparse
import re
import sys
from pathlib import Path

def fail(message):
    sys.exit(f"handoff_lef: {message}")


def micron_text(value, scale):
    text = f"{value / scale:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*;\s*\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in the DEF")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        fail("no DIEAREA in the DEF")
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    # Pins and their shapes in die coordinates
    pins = {}
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        name = entry.split()[0]
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                fail(f"pin {name} has no placement")
            if place.group(3) != "N":
                fail(f"pin {name} is placed {place.group(3)}, and only N is handled")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins[name] = {"net": net.group(1) if net else name, "direction": direction.group(1) if direction else "INPUT",
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}

    # Connections of the port nets
    port_nets = {pin["net"] for pin in pins.values() if pin["use"] == "SIGNAL"}
    connections = {}
    for entry in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        if name not in port_nets:
            continue
        head = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
        connections[name] = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
    missing = sorted(port_nets - set(connections))
    if missing:
        fail(f"no NETS entry for {', '.join(missing[:5])}")

    masters = {}
    wanted = {inst for pairs in connections.values() for inst, _ in pairs}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        if name in wanted:
            masters[name] = master
    return scale, outline, pins, connections, masters


def read_antenna_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(2), re.S | re.M):
                gate = [float(v) for v in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin.group(2))]
                diff = [float(v) for v in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin.group(2))]
                areas[(macro.group(1), pin.group(1))] = (max(gate, default=0.0), max(diff, default=0.0))
    return areas


def rectangles(outline):
    """Cut a rectilinear outline into rectangles, one per band of rows."""
    ys = sorted({y for _, y in outline})
    edges = [(outline[i], outline[(i + 1) % len(outline)]) for i in range(len(outline))]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    if len(verticals) * 2 != len(edges):
        fail("the die outline is not rectilinear")
    bands = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in verticals if y0 < middle < y1)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][1] == spans:
            bands[-1][0][1] = high
        else:
            bands.append(([low, high], spans))
    return [(x0, y0, x1, y1) for (y0, y1), spans in bands for x0, x1 in spans]


# Half width of a pin's channel: half the minimum width of a wire plus the
# kit's spacing to metal wider than 3 um, which the router gives an
# obstruction
CHANNEL_HALF_WIDTH = {"met1": 0.35, "met2": 0.35, "met3": 0.55, "met4": 0.55}
CHANNEL_LENGTH_LIMIT = 1.0


def channels(outline, pins, scale):
    """Give each pin that stands inside the outline a channel from its outer face to the outline."""
    edges = [(outline[i], outline[(i + 1) % len(outline)]) for i in range(len(outline))]
    found = []
    for name, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            ways = []
            for (ax, ay), (bx, by) in edges:
                if ay == by and min(ax, bx) <= centre_x <= max(ax, bx):
                    if ay >= y1:
                        ways.append((ay - y1, "north", ay))
                    if ay <= y0:
                        ways.append((y0 - ay, "south", ay))
                elif ax == bx and min(ay, by) <= centre_y <= max(ay, by):
                    if ax >= x1:
                        ways.append((ax - x1, "east", ax))
                    if ax <= x0:
                        ways.append((x0 - ax, "west", ax))
            if not ways:
                fail(f"pin {name} faces no edge of the outline")
            length, way, edge = min(ways)
            if length == 0:
                continue
            if length > CHANNEL_LENGTH_LIMIT * scale:
                fail(f"pin {name} stands {length / scale:g} um inside the outline, over the "
                     f"{CHANNEL_LENGTH_LIMIT:g} um that a channel may cut")
            if layer not in CHANNEL_HALF_WIDTH:
                fail(f"pin {name} stands inside the outline on {layer}, which has no channel width")
            half = round(CHANNEL_HALF_WIDTH[layer] * scale)
            if way in ("north", "south"):
                box = (round(centre_x) - half, min(edge, y1 if way == "north" else y0), round(centre_x) + half,
                       max(edge, y1 if way == "north" else y0))
            else:
                box = (min(edge, x1 if way == "east" else x0), round(centre_y) - half,
                       max(edge, x1 if way == "east" else x0), round(centre_y) + half)
            found.append((name, layer, box))
    return found


def subtract(boxes, cut):
    """Cut a rectangle out of a list of rectangles."""
    u0, v0, u1, v1 = cut
    pieces = []
    for x0, y0, x1, y1 in boxes:
        if u0 >= x1 or u1 <= x0 or v0 >= y1 or v1 <= y0:
            pieces.append((x0, y0, x1, y1))
            continue
        if v0 > y0:
            pieces.append((x0, y0, x1, v0))
        if v1 < y1:
            pieces.append((x0, v1, x1, y1))
        if u0 > x0:
            pieces.append((x0, max(y0, v0), u0, min(y1, v1)))
        if u1 < x1:
            pieces.append((u1, max(y0, v0), x1, min(y1, v1)))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros, for antenna areas")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout and the cells' antenna areas
    print(f"handoff_lef: reading {args.def_file}", flush=True)
    scale, outline, def_pins, connections, masters = read_def(args.def_file)
    areas = read_antenna_areas(args.lef)
    lines = Path(args.abstract).read_text().splitlines()
    design = next((line.split()[1] for line in lines if line.startswith("MACRO ")), None)
    if design is None:
        fail(f"no MACRO in {args.abstract}")

    # Sum the gate and diffusion areas on each port net
    antenna = {}
    for name, pin in def_pins.items():
        if pin["use"] != "SIGNAL":
            continue
        gate = diff = 0.0
        for inst, cell_pin in connections[pin["net"]]:
            master = masters.get(inst)
            if master is None:
                fail(f"no component {inst} on net {pin['net']}")
            pin_gate, pin_diff = areas.get((master, cell_pin), (0.0, 0.0))
            gate += pin_gate
            diff += pin_diff
        antenna[name] = (gate, diff)
    unread = sorted(name for name, pin in def_pins.items()
                    if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT" and antenna[name][0] == 0)
    if unread:
        print(f"handoff_lef: inputs without gate area: {', '.join(unread)}", flush=True)

    # Cut a channel from each pin that stands inside the outline
    # The router counts any obstruction on a pin's way out as a short, so a
    # pin inside the L (the ingest pins stand just inside the notch edge) is
    # reached only through a gap in its layer's obstruction. The channel
    # runs from the pin to the outline, wide enough for a minimum-width wire
    # at the spacing to wide metal, and the block has no metal there because
    # its own router kept that clearance to the outline. The read-back check
    # looks for metal in each channel in the GDS.
    cuts = channels(outline, def_pins, scale)
    obstruction = {}
    for name, layer, box in cuts:
        obstruction.setdefault(layer, rectangles(outline))
        obstruction[layer] = subtract(obstruction[layer], box)

    # Rewrite the abstract
    output = [f"# {design} abstract, written by flow/handoff_lef.py from the layout tool's abstract and "
              f"{Path(args.def_file).name}"]
    seen = set()
    written = {pin: set() for pin in antenna}
    insert_at = {}
    filled = 0
    obstruction_layers = []
    pin = None
    in_obstruction = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        if in_obstruction:
            layer = re.match(r"LAYER (\S+)", stripped)
            if layer:
                obstruction_layers.append(layer.group(1))
            elif stripped == "END":
                in_obstruction = False
                if not obstruction_layers:
                    fail("the abstract's OBS has no layer")
                output.append("  OBS")
                for name in obstruction_layers:
                    output.append(f"    LAYER {name} ;")
                    for x0, y0, x1, y1 in obstruction.get(name, rectangles(outline)):
                        output.append("      RECT " + " ".join(micron_text(v, scale) for v in (x0, y0, x1, y1)) + " ;")
                output.append("  END")
            elif not re.match(r"(RECT|POLYGON)\b", stripped):
                fail(f"unexpected line in the abstract's OBS: {stripped}")
            continue
        if stripped == "OBS":
            in_obstruction = True
            continue
        match = re.match(r"PIN (\S+)$", stripped)
        if match:
            pin = match.group(1)
            if pin not in def_pins:
                fail(f"pin {pin} of the abstract is not in the DEF")
            seen.add(pin)
        elif pin and stripped == f"END {pin}":
            pin = None
        elif pin and pin in antenna:
            area = re.match(r"ANTENNA(GATE|DIFF)AREA\s+([\d.]+)", stripped)
            if area:
                kind = area.group(1).lower()
                given = float(area.group(2))
                wanted = antenna[pin][0 if kind == "gate" else 1]
                if abs(given - wanted) > 1e-4 * max(1.0, wanted):
                    fail(f"pin {pin}: the abstract gives a {kind} area of {given}, the DEF's cells {wanted:.6f}")
                written[pin].add(kind)
        output.append(line)

        # Give the cells' antenna areas to a pin whose abstract lacks them
        # The abstract counts only pins that its routes reach, so a placed
        # layout gets none of its own.
        if pin and pin in antenna and re.match(r"USE SIGNAL\s*;", stripped):
            insert_at[pin] = len(output)
    for pin, position in sorted(insert_at.items(), key=lambda item: -item[1]):
        gate, diff = antenna[pin]
        indent = re.match(r"\s*", output[position - 1]).group(0)
        added = []
        if gate > 0 and "gate" not in written[pin]:
            added.append(f"{indent}ANTENNAGATEAREA {gate:.6f} ;")
        if diff > 0 and "diff" not in written[pin]:
            added.append(f"{indent}ANTENNADIFFAREA {diff:.6f} ;")
        output[position:position] = added
        filled += bool(added)
    missing = sorted(set(def_pins) - seen)
    if missing:
        fail(f"pins of the DEF missing from the abstract: {', '.join(missing[:10])}")
    if not obstruction_layers:
        fail("the abstract has no OBS")

    Path(args.out).write_text("\n".join(output) + "\n")
    print(f"handoff_lef: wrote {args.out}: {len(seen)} pins, {len(antenna) - filled} with the abstract's antenna "
          f"areas, {filled} with those of the DEF's cells, outline in {len(rectangles(outline))} rectangles on "
          f"{len(obstruction_layers)} layers, {len(cuts)} pin channels on "
          f"{', '.join(sorted({layer for _, layer, _ in cuts})) or 'no layer'}", flush=True)


if __name__ == "__main__":
    main()
