#!/usr/bin/env python3
# Read-back check of the hand-off views

import argparse
import fnmatch
import re
import sys
import tempfile
from pathlib import Path

INGEST_INPUTS = re.compile(r"stave_(valid|period|data\[\d+\]|index\[\d+\])$")
METAL_GDS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
OUTLINE_LAYERS = {"li1", "met1", "met2", "met3", "met4", "met5"}
SUPPLY_LAYER = "met5"
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_groups", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_false_path", "set_driving_cell", "set_load", "set_max_transition",
    "set", "set_case_analysis", "set_timing_derate",
}
SDC_QUERIES = {"get_ports", "get_clocks", "get_cells", "get_pins", "all_inputs", "all_outputs", "current_design"}
SDC_EXCEPTIONS = ("set_max_delay", "set_false_path", "set_multicycle_path", "set_min_delay")
SDC_PATH_QUERIES = ["HCLK>clk_bp", "HCLK>clk_mem", "HCLK>clk_fe", "clk_bp>HCLK", "clk_mem>HCLK", "clk_fe>HCLK",
                    "rst_bp_n", "HRESETn", "scan_in", "scan_out"]


class Unreadable(Exception):
    pass


class Results:
    def __init__(self, quiet=False):
        self.items = []
        self.quiet = quiet

    def check(self, name, ok, detail):
        self.items.append((name, bool(ok), detail))
        if not self.quiet:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)

    def failed(self):
        return [name for name, ok, _ in self.items if not ok]


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path} is missing or empty")
    return path.read_text()


# Netlist ports
def read_netlist(path, design):
    text = read_text(path)
    header = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise Unreadable(f"no module {design} in {path}")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    body = text[header.end():text.find("endmodule", header.end())]
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if name not in listed:
                raise Unreadable(f"{name} is declared but not in the port list of {design}")
            bits = [name] if not msb else [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)),
                                                                               max(int(msb), int(lsb)) + 1)]
            for bit in bits:
                ports[bit] = kind
    undeclared = sorted(set(listed) - {re.sub(r"\[\d+\]$", "", bit) for bit in ports})
    if undeclared or not ports:
        raise Unreadable(f"ports of {design} without a direction: {undeclared[:5]}")
    return ports


# DEF outline, pins and port loads
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;\s*\n(.*?)^END PINS", text, re.S | re.M)
    nets_section = re.search(r"^NETS \d+ ;\s*\n(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and pins_section and nets_section):
        raise Unreadable(f"{path} lacks UNITS, DIEAREA, PINS or NETS")
    scale = int(units.group(1))
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    pins = {}
    for entry in re.split(r"^\s*- ", pins_section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*N\b", port)
            if not place:
                raise Unreadable(f"DEF pin {name} is not placed in orientation N")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not shapes or not direction:
            raise Unreadable(f"DEF pin {name} has no shape or direction")
        pins[name] = {"net": net.group(1) if net else name, "direction": direction.group(1).lower(),
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    port_nets = {pin["net"] for pin in pins.values()}
    loads = {}
    for entry in re.split(r"^\s*- ", nets_section.group(1), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        if name in port_nets:
            head = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
            loads[name] = len([inst for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head) if inst != "PIN"])
    return {"scale": scale, "outline": outline, "pins": pins, "loads": loads}


def same_region(polygon, shapes):
    """True where the union of the rectangles and polygons covers exactly the outline."""
    return same_cover([polygon], shapes)


def same_cover(regions, shapes):
    """True where the union of the shapes covers exactly the union of the regions."""
    def inside(point, vertices):
        x, y = point
        crossings = 0
        for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]):
            if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                crossings += 1
        return crossings % 2 == 1

    def corners(shape):
        if isinstance(shape[0], tuple):
            return list(shape)
        x0, y0, x1, y1 = shape
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    regions = [corners(shape) for shape in regions]
    shapes = [corners(shape) for shape in shapes]
    xs = sorted({x for shape in regions + shapes for x, _ in shape})
    ys = sorted({y for shape in regions + shapes for _, y in shape})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            centre = ((left + right) / 2, (bottom + top) / 2)
            if any(inside(centre, shape) for shape in regions) != any(inside(centre, shape) for shape in shapes):
                return False
    return True


# Channels of the pins inside the outline
# A pin that stands inside the outline is reached through a channel in its
# layer's obstruction, from its outer face straight to the nearest edge,
# as wide as a minimum-width wire at the kit's spacing to wide metal.
CHANNEL_HALF_WIDTH = {"met1": 0.35, "met2": 0.35, "met3": 0.55, "met4": 0.55}


def pin_channels(layout):
    scale = layout["scale"]
    outline = layout["outline"]
    edges = list(zip(outline, outline[1:] + outline[:1]))
    found = []
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            ways = []
            for (ax, ay), (bx, by) in edges:
                if ay == by and min(ax, bx) <= middle_x <= max(ax, bx):
                    ways += [(ay - y1, (y1, ay), "y")] if ay >= y1 else []
                    ways += [(y0 - ay, (ay, y0), "y")] if ay <= y0 else []
                elif ax == bx and min(ay, by) <= middle_y <= max(ay, by):
                    ways += [(ax - x1, (x1, ax), "x")] if ax >= x1 else []
                    ways += [(x0 - ax, (ax, x0), "x")] if ax <= x0 else []
            if not ways or min(ways)[0] == 0:
                continue
            _, (low, high), axis = min(ways)
            half = round(CHANNEL_HALF_WIDTH.get(layer, 0) * scale)
            if axis == "y":
                box = (round(middle_x) - half, low, round(middle_x) + half, high)
            else:
                box = (low, round(middle_y) - half, high, round(middle_y) + half)
            found.append((name, layer, box))
    return found


def l_rectangles(outline):
    """Cut a rectilinear outline into rectangles, one per band between its y values."""
    ys = sorted({y for _, y in outline})
    edges = list(zip(outline, outline[1:] + outline[:1]))
    boxes = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(ax for (ax, ay), (bx, by) in edges if ax == bx and min(ay, by) < middle < max(ay, by))
        boxes += [(x0, low, x1, high) for x0, x1 in zip(crossings[0::2], crossings[1::2])]
    return boxes


def cut_out(boxes, cut):
    u0, v0, u1, v1 = cut
    pieces = []
    for x0, y0, x1, y1 in boxes:
        if u0 >= x1 or u1 <= x0 or v0 >= y1 or v1 <= y0:
            pieces.append((x0, y0, x1, y1))
            continue
        pieces += [(x0, y0, x1, v0)] if v0 > y0 else []
        pieces += [(x0, v1, x1, y1)] if v1 < y1 else []
        pieces += [(x0, max(y0, v0), u0, min(y1, v1))] if u0 > x0 else []
        pieces += [(u1, max(y0, v0), x1, min(y1, v1))] if u1 < x1 else []
    return pieces


# LEF abstract
LEF_STATEMENT = re.compile(
    r"(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|ORIGIN|SIZE|SYMMETRY|SITE|DIRECTION|USE|SHAPE|"
    r"ANTENNA\w+|LAYER|RECT|POLYGON|PROPERTY)\b.*;$")


def read_lef(path, design):
    text = read_text(path)
    lines = text.splitlines()
    if not lines[0].startswith(f"# {design} abstract, written by flow/"):
        raise Unreadable(f"{path} does not begin with its generator")
    scale = 1000.0
    macro = {"pins": {}, "obstructions": {}, "size": None, "class": None}
    stack = []
    pin = layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if line in ("UNITS", "OBS", "PORT") or re.match(r"(MACRO|PIN) \S+$", line):
            stack.append(words[0])
            if words[0] == "MACRO" and words[1] != design:
                raise Unreadable(f"{path}:{number}: MACRO {words[1]}, expected {design}")
            if words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"shapes": [], "antenna": {}})
            layer = None
        elif words[0] == "END":
            if not stack:
                if line == "END LIBRARY":
                    continue
                raise Unreadable(f"{path}:{number}: END without a section")
            stack.pop()
            if len(words) > 1 and words[1] == "LIBRARY":
                raise Unreadable(f"{path}:{number}: END LIBRARY inside a section")
        elif LEF_STATEMENT.match(line):
            key = words[0]
            if key == "DATABASE":
                scale = float(words[2])
            elif key == "SIZE" and stack == ["MACRO"]:
                macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif key == "CLASS" and stack == ["MACRO"]:
                macro["class"] = words[1]
            elif key in ("DIRECTION", "USE") and stack[-1:] == ["PIN"]:
                pin[key.lower()] = words[1]
            elif key.startswith("ANTENNA") and stack[-1:] == ["PIN"]:
                pin["antenna"][key] = words[1] if key == "ANTENNAMODEL" else float(words[1])
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                if layer is None:
                    raise Unreadable(f"{path}:{number}: shape without a layer")
                values = [round(float(value) * scale) for value in words[1:] if value != "MASK"]
                shape = tuple(values) if key == "RECT" else tuple(zip(values[0::2], values[1::2]))
                if stack[-2:] == ["PIN", "PORT"]:
                    pin["shapes"].append((layer, *shape))
                elif stack[-1:] == ["OBS"]:
                    macro["obstructions"].setdefault(layer, []).append(shape)
                else:
                    raise Unreadable(f"{path}:{number}: shape outside a port or OBS")
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if stack:
        raise Unreadable(f"{path}: sections left open: {stack}")
    if macro["size"] is None or not macro["pins"]:
        raise Unreadable(f"{path}: no SIZE or no PIN in MACRO {design}")
    return macro


# Liberty
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(path):
    text = read_text(path)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: unreadable character {text[position]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    index = 0

    def expect(wanted):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != wanted:
            found = tokens[index] if index < len(tokens) else ("end of file", line)
            raise Unreadable(f"{path}:{found[1]}: expected {wanted!r}, found {found[0]!r}")
        index += 1

    def word():
        nonlocal index
        if index >= len(tokens) or tokens[index][0] in "(){}:;,":
            found = tokens[index] if index < len(tokens) else ("end of file", line)
            raise Unreadable(f"{path}:{found[1]}: expected a name or value, found {found[0]!r}")
        index += 1
        return tokens[index - 1][0].strip('"')

    def statements(closing):
        nonlocal index
        body = []
        while index < len(tokens) and tokens[index][0] != "}":
            name = word()
            if index < len(tokens) and tokens[index][0] == ":":
                index += 1
                value = word()
                expect(";")
                body.append({"name": name, "value": value})
                continue
            expect("(")
            arguments = []
            while tokens[index][0] != ")":
                arguments.append(word())
                if tokens[index][0] == ",":
                    index += 1
            expect(")")
            if index < len(tokens) and tokens[index][0] == "{":
                index += 1
                body.append({"name": name, "args": arguments, "body": statements(True)})
                expect("}")
            else:
                expect(";")
                body.append({"name": name, "args": arguments})
        if not closing and index < len(tokens):
            raise Unreadable(f"{path}:{tokens[index][1]}: unexpected {tokens[index][0]!r}")
        return body

    try:
        tree = statements(False)
    except IndexError:
        raise Unreadable(f"{path}: ends inside a group")
    if len(tree) != 1 or tree[0]["name"] != "library" or "body" not in tree[0]:
        raise Unreadable(f"{path}: not one library group")
    return text.splitlines()[0], tree[0]


def groups(body, name):
    return [item for item in body if item["name"] == name and "body" in item]


def attribute(body, name):
    values = [item["value"] for item in body if item["name"] == name and "value" in item]
    return values[0] if values else None


def liberty_cell(library, design):
    cells = [cell for cell in groups(library["body"], "cell") if cell["args"] == [design]]
    if len(cells) != 1:
        raise Unreadable(f"no single cell {design} in library {library['args']}")
    pins, supplies = {}, {}
    for item in cells[0]["body"]:
        if item["name"] == "pg_pin" and "body" in item:
            supplies[item["args"][0]] = attribute(item["body"], "pg_type")
        elif item["name"] == "pin" and "body" in item:
            pins[item["args"][0]] = item["body"]
        elif item["name"] == "bus" and "body" in item:
            bus_direction = attribute(item["body"], "direction")
            members = groups(item["body"], "pin")
            if not members:
                raise Unreadable(f"bus {item['args'][0]} has no pin groups")
            for member in members:
                body = member["body"]
                if attribute(body, "direction") is None and bus_direction:
                    body = body + [{"name": "direction", "value": bus_direction}]
                pins[member["args"][0]] = body
    return pins, supplies


def arcs(body):
    found = []
    for timing in groups(body, "timing"):
        values = []
        for table in timing["body"]:
            if table["name"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") and "body" in table:
                for item in table["body"]:
                    if item["name"] == "values":
                        values += [float(value) for arg in item["args"] for value in arg.split(",") if value.strip()]
        found.append((attribute(timing["body"], "related_pin"), attribute(timing["body"], "timing_type"), values))
    return found


# Pin order
def read_pin_order(path, design):
    lines = read_text(path).splitlines()
    if not lines[0].startswith(f"# {design} pin order, written by scripts/"):
        raise Unreadable(f"{path} does not begin with its generator")
    edges, supplies = [], []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 7 and words[0] == "edge":
            edges.append({"name": words[1], "points": [float(value) for value in words[2:6]],
                          "count": int(words[6]), "pins": []})
        elif len(words) == 6 and words[0].isdigit() and edges:
            edges[-1]["pins"].append((int(words[0]), words[1], words[2], words[3], float(words[4]), float(words[5])))
        elif len(words) == 5 and words[0] == "supply":
            supplies.append((words[1], words[2], words[3], int(words[4])))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if not edges:
        raise Unreadable(f"{path}: no edge")
    return edges, supplies


# SPEF
def read_spef(path, design):
    text = read_text(path)
    if not re.search(rf'^\*DESIGN "{re.escape(design)}"', text[:4000], re.M):
        raise Unreadable(f"{path} is not the SPEF of {design}")
    nets = text.count("\n*D_NET ")
    if nets == 0:
        raise Unreadable(f"{path} has no net")
    return nets


# Block SDC
def read_sdc(path):
    commands = []
    current = ""
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        if not current and (not line or line.startswith("#")):
            continue
        current += " " + line.rstrip("\\")
        if line.endswith("\\"):
            continue
        words = current.split()
        if words[0] not in SDC_COMMANDS:
            raise Unreadable(f"{path}:{number}: command {words[0]} is not one of a block's constraints")
        commands.append(current.strip())
        current = ""
    if current:
        raise Unreadable(f"{path}: ends inside a continued line")
    return commands


# Crossing and reset ends of one SDC, as the timer lists them
def read_sdc_paths(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["query", "end", "kind", "launch_latency_ns", "capture_latency_ns"]:
        raise Unreadable(f"{path} has no header of crossing ends")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in SDC_PATH_QUERIES:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        query, end, kind, launch, capture = fields
        entry = table.setdefault(query, {"ends": set(), "hold": None, "missing": False})
        if kind == "hold":
            entry["hold"] = int(launch)
        elif kind == "missing":
            entry["missing"] = True
        elif kind in ("bound", "clock"):
            entry["ends"].add((end, kind, float(launch), float(capture)))
        else:
            raise Unreadable(f"{path}:{number}: unknown kind {kind}")
    absent = [query for query in SDC_PATH_QUERIES if query not in table]
    if absent:
        raise Unreadable(f"{path} lacks the queries {absent}")
    return table


def check_views(paths, args, results, cache):
    def load(kind, path, reader, *extra):
        key = (kind, str(path))
        if key not in cache:
            try:
                cache[key] = reader(path, *extra)
            except (Unreadable, ValueError, IndexError) as error:
                cache[key] = error
        if isinstance(cache[key], Exception):
            results.check(f"{kind} read", False, str(cache[key]))
            return None
        return cache[key]

    design = args.design
    netlist = load("netlist", paths["netlist"], read_netlist, design)
    layout = load("def", paths["def"], read_def)
    if netlist is None or layout is None:
        return
    results.check("netlist read", True, f"{len(netlist)} port bits of {design}")
    scale = layout["scale"]
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    supply_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    results.check("def ports", set(signal_pins) == set(netlist),
                  f"{len(signal_pins)} signal pins in the DEF against {len(netlist)} netlist ports")

    # Compare the LEF with the netlist and the DEF
    lef = load("lef", paths["lef"], read_lef, design)
    if lef is not None:
        lef_signals = {name: pin for name, pin in lef["pins"].items() if pin.get("use", "SIGNAL") == "SIGNAL"}
        lef_supplies = {name: pin for name, pin in lef["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
        missing = sorted(set(netlist) - set(lef_signals))
        extra = sorted(set(lef_signals) - set(netlist))
        results.check("lef pins", not missing and not extra,
                      f"{len(lef_signals)} signal pins; missing {missing[:5]}, extra {extra[:5]}")
        wrong = sorted(name for name in set(netlist) & set(lef_signals)
                       if lef_signals[name].get("direction", "").lower() != netlist[name])
        results.check("lef directions", not wrong, f"{len(wrong)} differ from the netlist {wrong[:5]}")
        moved = sorted(name for name in set(signal_pins) & set(lef_signals)
                       if sorted(lef_signals[name]["shapes"]) != signal_pins[name]["shapes"])
        results.check("lef pin shapes", not moved, f"{len(moved)} differ from the DEF {moved[:5]}")
        supply_ok = (set(lef_supplies) == set(supply_pins)
                     and all(lef_supplies[name]["use"] == supply_pins[name]["use"]
                             and sorted(lef_supplies[name]["shapes"]) == supply_pins[name]["shapes"]
                             and {shape[0] for shape in lef_supplies[name]["shapes"]} == {SUPPLY_LAYER}
                             for name in lef_supplies) and bool(lef_supplies))
        results.check("lef supply pins", supply_ok,
                      ", ".join(f"{name} {pin.get('use')} {len(pin['shapes'])} shapes on "
                                f"{sorted({shape[0] for shape in pin['shapes']})}" for name, pin in lef_supplies.items())
                      or "none")
        xs = [x for x, _ in layout["outline"]]
        ys = [y for _, y in layout["outline"]]
        results.check("lef size", lef["size"] == (max(xs) - min(xs), max(ys) - min(ys)) and (min(xs), min(ys)) == (0, 0),
                      f"SIZE {lef['size'][0] / scale:g} x {lef['size'][1] / scale:g} um, DIEAREA box "
                      f"{(max(xs) - min(xs)) / scale:g} x {(max(ys) - min(ys)) / scale:g} um")
        layers = lef["obstructions"]
        channels = pin_channels(layout)
        unsized = sorted({layer for _, layer, _ in channels if layer not in CHANNEL_HALF_WIDTH})
        expected = {}
        for _, layer, box in channels:
            expected[layer] = cut_out(expected.get(layer, l_rectangles(layout["outline"])), box)
        unequal = sorted(layer for layer, shapes in layers.items()
                         if not (same_cover(expected[layer], shapes) if layer in expected
                                 else same_region(layout["outline"], shapes)))
        results.check("lef outline", layers and not unequal and not unsized and OUTLINE_LAYERS <= set(layers),
                      f"obstructions on {len(layers)} layers equal the DIEAREA polygon of {len(layout['outline'])} "
                      f"points less {len(channels)} pin channels on {sorted({layer for _, layer, _ in channels})}; "
                      f"unequal on {unequal}, metal missing {sorted(OUTLINE_LAYERS - set(layers))}, "
                      f"channel width unknown on {unsized}")
        bare = sorted(name for name, pin in lef_signals.items() if name in netlist and (
            netlist[name] == "input" and layout["loads"].get(signal_pins.get(name, {}).get("net"), 0) > 0
            and pin["antenna"].get("ANTENNAGATEAREA", 0) <= 0
            or netlist[name] == "output" and pin["antenna"].get("ANTENNADIFFAREA", 0) <= 0))
        gates = [pin["antenna"].get("ANTENNAGATEAREA", 0) for name, pin in lef_signals.items()
                 if netlist.get(name) == "input"]
        results.check("lef antenna areas", not bare and gates,
                      f"inputs with loads carry ANTENNAGATEAREA ({min(gates, default=0):g} to "
                      f"{max(gates, default=0):g} um2), outputs ANTENNADIFFAREA; lacking on {bare[:5]}")

    # Compare each Liberty with the netlist
    for corner in args.corners:
        read = load(f"liberty {corner}", paths[f"lib {corner}"], parse_liberty)
        if read is None:
            continue
        header, library = read
        results.check(f"liberty {corner} header",
                      "written by flow/" in header and corner in header
                      and ("estimated" not in header or args.placed),
                      header)
        try:
            pins, supplies = liberty_cell(library, design)
        except Unreadable as error:
            results.check(f"liberty {corner} cell", False, str(error))
            continue
        missing = sorted(set(netlist) - set(pins))
        extra = sorted(set(pins) - set(netlist))
        results.check(f"liberty {corner} pins", not missing and not extra,
                      f"{len(pins)} pins; missing {missing[:5]}, extra {extra[:5]}")
        wrong = sorted(name for name in set(pins) & set(netlist) if attribute(pins[name], "direction") != netlist[name])
        results.check(f"liberty {corner} directions", not wrong, f"{len(wrong)} differ from the netlist {wrong[:5]}")
        results.check(f"liberty {corner} supplies", sorted(supplies) == sorted(supply_pins),
                      f"pg_pins {sorted(supplies)} against {sorted(supply_pins)}")

        # Find the forwarded clock's arc and the ingest checks
        forwarded = [arc for arc in arcs(pins.get("clk_fe_out", [])) if arc[0] == "clk_bp"
                     and arc[1] in ("rising_edge", "combinational") and arc[2]]
        results.check(f"liberty {corner} clk_fe_out", bool(forwarded),
                      "; ".join(f"related_pin {pin} {kind} {min(values):.3f} to {max(values):.3f} ns"
                                for pin, kind, values in forwarded[:2]) or "no arc from clk_bp")
        ingest = [name for name in pins if INGEST_INPUTS.match(name)]
        setup = [values for name in ingest for pin, kind, values in arcs(pins[name]) if kind == "setup_rising"]
        hold = [values for name in ingest for pin, kind, values in arcs(pins[name]) if kind == "hold_rising"]
        related = sorted({pin for name in ingest + ["stave_ready"] for pin, _, _ in arcs(pins[name])})
        unchecked = sorted(name for name in ingest if {"setup_rising", "hold_rising"}
                           - {kind for _, kind, _ in arcs(pins[name])})
        results.check(f"liberty {corner} ingest", ingest and not unchecked,
                      f"{len(ingest)} ingest inputs with setup and hold, related to {related}; "
                      f"setup {min(map(min, setup), default=0):.3f} to {max(map(max, setup), default=0):.3f} ns, "
                      f"hold {min(map(min, hold), default=0):.3f} to {max(map(max, hold), default=0):.3f} ns; "
                      f"unchecked {unchecked[:5]}")
        ready = [values for pin, kind, values in arcs(pins.get("stave_ready", [])) if kind == "rising_edge"]
        results.check(f"liberty {corner} stave_ready", bool(ready),
                      f"clock to output {min(map(min, ready), default=0):.3f} to "
                      f"{max(map(max, ready), default=0):.3f} ns")

    # Compare the pin order with the DEF
    order = load("pin order", paths["pins"], read_pin_order, design)
    if order is not None:
        edges, supplies = order
        outline = [(x / scale, y / scale) for x, y in layout["outline"]]
        area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
        outline = outline if area > 0 else outline[::-1]
        start = outline.index(min(outline, key=lambda point: (point[1], point[0])))
        outline = outline[start:] + outline[:start]
        expected_edges = [[*a, *b] for a, b in zip(outline, outline[1:] + outline[:1])]
        results.check("pin order edges", [edge["points"] for edge in edges] == expected_edges,
                      f"{len(edges)} edges counterclockwise against {len(expected_edges)} of the DIEAREA polygon")
        listed = {}
        faults = []
        for edge in edges:
            x0, y0, x1, y1 = edge["points"]
            direction = ((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0))
            previous = None
            if len(edge["pins"]) != edge["count"] or [pin[0] for pin in edge["pins"]] != list(
                    range(1, len(edge["pins"]) + 1)):
                faults.append(f"{edge['name']} numbering")
            for _, name, kind, layer, x, y in edge["pins"]:
                if name in listed:
                    faults.append(f"{name} listed twice")
                listed[name] = edge["name"]
                pin = signal_pins.get(name)
                if pin is None:
                    faults.append(f"{name} is not a DEF signal pin")
                    continue
                shape = pin["shapes"][0]
                centre = ((shape[1] + shape[3]) / 2 / scale, (shape[2] + shape[4]) / 2 / scale)
                if (kind, layer) != (pin["direction"], shape[0]) or abs(centre[0] - x) > 5e-4 or abs(centre[1] - y) > 5e-4:
                    faults.append(f"{name} differs from the DEF")
                along = x * direction[0] + y * direction[1]
                if previous is not None and along <= previous:
                    faults.append(f"{name} out of order on {edge['name']}")
                previous = along
                lying = (abs(y - y0) <= 1.0 and min(x0, x1) <= x <= max(x0, x1)) if y0 == y1 else \
                    (abs(x - x0) <= 1.0 and min(y0, y1) <= y <= max(y0, y1))
                if not lying:
                    faults.append(f"{name} is not on {edge['name']}")
        unlisted = sorted(set(signal_pins) - set(listed))
        results.check("pin order pins", not faults and not unlisted,
                      f"{len(listed)} pins on {sum(1 for edge in edges if edge['pins'])} edges; "
                      f"faults {faults[:5]}, unlisted {unlisted[:5]}")
        expected_supplies = sorted((name, pin["use"].lower(), ",".join(sorted({s[0] for s in pin["shapes"]})),
                                    len(pin["shapes"])) for name, pin in supply_pins.items())
        results.check("pin order supplies", sorted(supplies) == expected_supplies,
                      ", ".join(f"{name} {count} shapes on {layer}" for name, _, layer, count in supplies) or "none")

    # Read the block SDC
    commands = load("block sdc", paths["sdc"], read_sdc)
    if commands is not None:
        text = " ".join(commands)
        queries = set(re.findall(r"\[\s*(\w+)", text))
        results.check("block sdc queries", queries <= SDC_QUERIES, f"queries {sorted(queries)}")
        patterns = [pattern for group in re.findall(r"\[\s*get_ports\s+\{?([^\]}]+)\}?\s*\]", text)
                    for pattern in group.split()]
        unmatched = sorted({pattern for pattern in patterns if not any(fnmatch.fnmatchcase(port, pattern)
                                                                       for port in netlist)})
        results.check("block sdc ports", patterns and not unmatched,
                      f"{len(patterns)} port patterns; unmatched {unmatched}")
        clocks = {}
        for command in commands:
            name = re.search(r"-name\s+(\S+)", command)
            port = re.search(r"\[get_ports\s+(\S+)\]\s*$", command)
            if command.startswith(("create_clock", "create_generated_clock")) and name and port:
                clocks[name.group(1)] = (command.split()[0], port.group(1))
        wanted = {"clk_bp": ("create_clock", "clk_bp"), "HCLK": ("create_clock", "HCLK"),
                  "clk_fe_out": ("create_generated_clock", "clk_fe_out")}
        results.check("block sdc clocks", all(clocks.get(name) == value for name, value in wanted.items()),
                      ", ".join(f"{name} on {port}" for name, (_, port) in sorted(clocks.items())))

        # Keep every relation and bound inside the block
        # A clock group relates the top's own paths between its clocks, and
        # an exception that names clocks alone reaches them too.
        groups = [command for command in commands if command.startswith("set_clock_groups")]
        results.check("block sdc has no clock group", not groups, groups[0] if groups else "none")
        variables = {}
        for command in commands:
            assignment = re.match(r"set\s+(\w+)\s+(\[.*\])$", command)
            if assignment:
                variables[assignment.group(1)] = assignment.group(2)
        exceptions = [re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), command)
                      for command in commands if command.startswith(SDC_EXCEPTIONS)]
        open_ended = [command for command in exceptions if not re.search(r"get_(ports|cells|pins)\b", command)]
        results.check("block sdc exceptions name the block's objects", exceptions and not open_ended,
                      f"{len(exceptions)} exceptions; on clocks alone: {open_ended[:2]}")
        bounds = [command for command in exceptions if command.startswith("set_max_delay")]
        counting = [command for command in bounds if "-ignore_clock_latency" not in command]
        uncut = []
        for command in bounds:
            ends = re.sub(r"^set_max_delay\s+\S+\s+(-ignore_clock_latency\s+)?", "", command)
            if f"set_false_path -hold {ends}" not in exceptions:
                uncut.append(command)
        results.check("block sdc bounds ignore clock latency and cut hold", bounds and not counting and not uncut,
                      f"{len(bounds)} bounds; counting latency {counting[:1]}; hold not cut {uncut[:1]}")

    # Compare the crossing and reset ends with the functional constraints'
    # The timer lists every end of a crossing, a reset and a scan port under
    # each file on the final layout. The block SDC must bound the same ends,
    # each by a bound that counts no clock latency, with no hold check.
    block_paths = load("sdc paths block", paths["sdc paths block"], read_sdc_paths)
    func_paths = load("sdc paths func", paths["sdc paths func"], read_sdc_paths)
    if block_paths is not None and func_paths is not None:
        differing = [query for query in SDC_PATH_QUERIES if block_paths[query] != func_paths[query]]
        summary = ", ".join(f"{query} {len(block_paths[query]['ends'])}/{len(func_paths[query]['ends'])}"
                            for query in SDC_PATH_QUERIES if block_paths[query]["ends"] or func_paths[query]["ends"])
        results.check("block sdc ends equal the functional constraints'", not differing,
                      f"ends block/func: {summary}; differing {differing}")
        loose = [query for query in SDC_PATH_QUERIES if block_paths[query]["missing"]
                 or block_paths[query]["hold"] != 0
                 or any(kind != "bound" or launch != 0 or capture != 0
                        for _, kind, launch, capture in block_paths[query]["ends"])]
        ends = sum(len(block_paths[query]["ends"]) for query in SDC_PATH_QUERIES)
        results.check("block sdc crossings bounded without latency or hold", ends and not loose,
                      f"{ends} ends; otherwise {loose}")

    # Read the SPEF of each corner
    for corner in args.corners:
        spef = load(f"spef {corner}", paths[f"spef {corner}"], read_spef, design)
        if spef is not None:
            results.check(f"spef {corner}", True, f"{spef} nets in {Path(paths[f'spef {corner}']).name}")


def read_gds(path, results):
    try:
        import klayout.db as db
    except ImportError as error:
        results.check("gds read", False, f"klayout module missing: {error}")
        return None
    if not Path(path).is_file():
        results.check("gds read", False, f"{path} is missing")
        return None
    gds = db.Layout()
    gds.read(str(path))
    return gds


def check_gds(gds, design, layout, results):
    import klayout.db as db
    tops = [cell.name for cell in gds.top_cells()]
    results.check("gds top cell", tops == [design], f"top cells {tops}")
    if tops != [design]:
        return
    top = gds.cell(design)
    scale = layout["scale"] * gds.dbu
    boxes = {}
    for name, pin in layout["pins"].items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            box = db.Box(round(x0 / scale), round(y0 / scale), round(x1 / scale), round(y1 / scale))
            boxes.setdefault(layer, []).append((name, box))
    uncovered = []
    for layer, named in boxes.items():
        if layer not in METAL_GDS:
            uncovered.append(f"layer {layer} has no GDS number")
            continue
        for datatype in (PIN_DATATYPE, DRAWING_DATATYPE):
            index = gds.find_layer(METAL_GDS[layer], datatype)
            drawn = db.Region(top.shapes(index)) if index is not None else db.Region()
            pins = db.Region()
            for _, box in named:
                pins.insert(box)
            missing = pins - drawn
            if not missing.is_empty():
                uncovered += [f"{name} {layer}/{datatype}" for name, box in named
                              if not missing.interacting(db.Region(box)).is_empty()]
    results.check("gds pins", not uncovered,
                  f"every DEF pin shape is drawn on datatypes {PIN_DATATYPE} and {DRAWING_DATATYPE}; "
                  f"uncovered {uncovered[:5]}")

    # Look for metal in the pin channels of the abstract
    channels = pin_channels(layout)
    filled = []
    for name, layer, (x0, y0, x1, y1) in channels:
        box = db.Region(db.Box(round(x0 / scale), round(y0 / scale), round(x1 / scale), round(y1 / scale)))
        for datatype in (PIN_DATATYPE, DRAWING_DATATYPE):
            index = gds.find_layer(METAL_GDS[layer], datatype) if layer in METAL_GDS else None
            if layer not in METAL_GDS or index is not None and not (box & db.Region(top.shapes(index))).is_empty():
                filled.append(f"{name} {layer}/{datatype}")
    results.check("gds pin channels", not filled,
                  f"{len(channels)} channels of the abstract hold no metal of the layout; filled {filled[:5]}")


def strip_pin_copies(gds, design, layout):
    """Remove the drawing-datatype shapes that equal a signal pin, as an unpatched GDS would lack them."""
    import klayout.db as db
    top = gds.cell(design)
    scale = layout["scale"] * gds.dbu
    removed = 0
    for pin in layout["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            box = db.Box(round(x0 / scale), round(y0 / scale), round(x1 / scale), round(y1 / scale))
            index = gds.find_layer(METAL_GDS[layer], DRAWING_DATATYPE)
            if index is None:
                continue
            for shape in list(top.shapes(index).each_overlapping(box)):
                if shape.is_box() and shape.box == box:
                    top.shapes(index).erase(shape)
                    removed += 1
    return removed


# Damaged copies, each of which must fail
def damages(corners, layout, old_sdc_paths=None):
    slow = f"lib {corners[0]}"
    closed = {}
    channels = pin_channels(layout) if isinstance(layout, dict) else []
    if channels:
        name, layer, box = channels[0]
        rect = " ".join(f"{value / layout['scale']:g}" for value in box)
        closed[f"LEF channel of {name} closed"] = ("lef", lambda text: re.sub(
            rf"(^  OBS\n.*?^    LAYER {layer} ;\n)", lambda match: match.group(1) + f"      RECT {rect} ;\n", text,
            count=1, flags=re.S | re.M))
    return closed | {
        "LEF pin stave_valid removed": ("lef", lambda text: re.sub(
            r"^  PIN stave_valid\n.*?^  END stave_valid\n", "", text, flags=re.S | re.M)),
        "LEF obstruction over the notch": ("lef", lambda text: re.sub(
            r"(^  OBS\n.*?LAYER met3 ;\n)", r"\1      RECT 0 0 10 2257.6 ;\n", text, flags=re.S | re.M)),
        "Liberty arcs of clk_fe_out removed": (slow, lambda text: re.sub(
            r'pin\("clk_fe_out"\) \{.*?\n    (?=pin\(|bus\()', lambda match: match.group(0).replace(
                'related_pin : "clk_bp"', 'related_pin : "HCLK"'), text, count=1, flags=re.S)),
        "Liberty direction turned": (slow, lambda text: re.sub(
            r'(pin\("stave_valid"\) \{\s*direction : )input', r"\1output", text)),
        "Liberty line unparsed": (slow, lambda text: text.replace("\n  cell (", "\n  cell  = broken\n  cell (", 1)),
        "Liberty cut short": (slow, lambda text: text[:len(text) // 2]),
        "pin order pins swapped": ("pins", lambda text: re.sub(
            r"^(  1 \S+ .*)\n(  2 \S+ .*)$", lambda match: f"{match.group(2)}\n{match.group(1)}", text,
            count=1, flags=re.M)),
        "pin order edge missing": ("pins", lambda text: re.sub(r"^edge notch_south .*\n", "", text, flags=re.M)),
        "block SDC with HCLK asynchronous": ("sdc", lambda text: text
                                             + "set_clock_groups -asynchronous -group HCLK -group clk_bp\n"),
        "block SDC reset bound counting latency": ("sdc", lambda text: text.replace(
            "set_max_delay 12.121 -ignore_clock_latency -from [get_ports {rst_bp_n HRESETn}]",
            "set_max_delay 12.121 -from [get_ports {rst_bp_n HRESETn}]")),
        "block SDC crossing bound on clocks alone": ("sdc", lambda text: re.sub(
            r"^(set_max_delay .*-from \[get_clocks HCLK\]) -to \S+$", r"\1 -to [get_clocks {clk_bp clk_mem}]", text,
            count=1, flags=re.M)),
        "block SDC ends of release 3.0": ("sdc paths block", lambda text: read_text(old_sdc_paths)
                                          if old_sdc_paths else text),
    }


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of a block")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--placed", action="store_true", help="accept views estimated from a placed layout")
    parser.add_argument("--self-test", action="store_true", help="also check that damaged copies fail")
    parser.add_argument("--no-gds", action="store_true")
    parser.add_argument("--sdc-paths", required=True, help="folder of the timer's crossing ends of each SDC")
    parser.add_argument("--sdc-paths-old", help="crossing ends of a block SDC that must fail the comparison")
    args = parser.parse_args()

    views = Path(args.views)
    paths = {"netlist": views / f"{args.design}.v", "def": Path(args.def_file), "lef": views / f"{args.design}.lef",
             "pins": views / f"{args.design}_pins.txt", "sdc": views / f"{args.design}.sdc",
             "sdc paths block": Path(args.sdc_paths) / "block.tsv", "sdc paths func": Path(args.sdc_paths) / "func.tsv"}
    for corner in args.corners:
        paths[f"lib {corner}"] = views / f"{args.design}_{corner}.lib"
        paths[f"spef {corner}"] = views / f"{args.design}_{corner}.spef"
    print(f"check_handoff: reading the views in {views} against {args.def_file}", flush=True)

    results = Results()
    cache = {}
    check_views(paths, args, results, cache)
    layout = cache.get(("def", str(paths["def"])))
    gds = None
    if args.no_gds:
        results.check("gds", False, "not read (--no-gds)")
    elif isinstance(layout, dict):
        gds = read_gds(views / f"{args.design}.gds", results)
        if gds is not None:
            check_gds(gds, args.design, layout, results)

    # Damage one view at a time and see the check fail
    # A damage counts as caught only by a check that passes on the views as
    # they are.
    if args.self_test:
        baseline = set(results.failed())
        print("check_handoff: damaging one view at a time", flush=True)
        with tempfile.TemporaryDirectory() as scratch:
            for number, (label, (key, damage)) in enumerate(damages(args.corners, layout, args.sdc_paths_old).items()):
                try:
                    text = read_text(paths[key])
                except Unreadable as error:
                    results.check(f"damaged: {label}", False, f"no view to damage: {error}")
                    continue
                damaged = damage(text)
                copy = Path(scratch) / f"{number}_{Path(paths[key]).name}"
                copy.write_text(damaged)
                trial = Results(quiet=True)
                check_views({**paths, key: copy}, args, trial, cache)
                caught = [name for name in trial.failed() if name not in baseline]
                results.check(f"damaged: {label}", damaged != text and caught,
                              f"caught by {', '.join(caught)}" if caught else "not caught")
                copy.unlink()

            # Draw metal into a pin channel of the GDS
            channels = pin_channels(layout) if gds is not None else []
            if channels:
                import klayout.db as db
                pin_name, layer, (x0, y0, x1, y1) = channels[0]
                scale = layout["scale"] * gds.dbu
                index = gds.layer(METAL_GDS[layer], DRAWING_DATATYPE)
                shape = gds.cell(args.design).shapes(index).insert(
                    db.Box(round(x0 / scale), round(y0 / scale), round(x1 / scale), round(y1 / scale)))
                trial = Results(quiet=True)
                check_gds(gds, args.design, layout, trial)
                caught = [name for name in trial.failed() if name not in baseline]
                results.check(f"damaged: GDS metal in the channel of {pin_name}", caught,
                              f"caught by {', '.join(caught)}" if caught else "not caught")
                gds.cell(args.design).shapes(index).erase(shape)

            # Take the pin copies off the drawing datatype of the GDS
            if gds is not None:
                removed = strip_pin_copies(gds, args.design, layout)
                trial = Results(quiet=True)
                check_gds(gds, args.design, layout, trial)
                caught = [name for name in trial.failed() if name not in baseline]
                results.check("damaged: GDS pin copies removed", removed and caught,
                              f"{removed} shapes removed, caught by {', '.join(caught)}" if caught else "not caught")

    failed = results.failed()
    print(f"check_handoff: {len(results.items) - len(failed)} of {len(results.items)} checks passed", flush=True)
    if failed:
        print(f"check_handoff: FAILED: {', '.join(failed)}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
