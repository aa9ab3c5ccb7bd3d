#!/usr/bin/env python3
# Spare cell readiness of swath_bp

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

KIT = "sky130_fd_sc_hd__"
SPARE = re.compile(r"spare_([a-z]+(?:\d+)?)_(.+)_(\d+)$")
GRID_GROUP = re.compile(r"g\d{2}$")
FLOP_CELL = "sdfrtp_2"
TIE_CELL = "conb_1"
GROUP_BUFFER = "buf_4"
REGISTER = re.compile(r"__\w*df\w*_\d+$")
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)")
BUFINV = re.compile(r"sky130_fd_sc_hd__bufinv_\d+$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "LO", "HI", "GCLK")
NET_NAME = re.compile(r"[^\s/]+")
BASE_COLUMNS = ("instance", "cell", "x_um", "y_um", "orient", "clock_leaf", "domain", "chain", "position")
CLOCK_MUXES = {"u_bp_mux": "clk_bp", "u_mem_mux": "clk_mem", "u_fe_mux": "clk_fe", "u_hclk_mux": "HCLK"}
CHECKED_LAYERS = ("met2", "met3", "met4")
ROUTING_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
MCON_LAYERS = {"li1", "mcon", "met1"}
REACH_RANK = {"flop": {"clk_bp": 18, "HCLK": 4}, "gate": 16}
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class Checks:
    def __init__(self):
        self.results = []
        self.figures = []

    def check(self, name, ok, detail):
        ok = bool(ok)
        self.results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        return ok

    def figure(self, item, value, bound, ok):
        self.figures.append((item, value, bound, "-" if ok is None else "PASS" if ok else "FAIL"))

    def close(self):
        passed = sum(self.results)
        print(f"{passed} passed, {len(self.results) - passed} failed", flush=True)
        return 0 if self.results and all(self.results) else 1


def progress(text):
    print(f"check_spares: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def transform(orient, x, y):
    a, b, c, d = ORIENTS[orient]
    return a * x + b * y, c * x + d * y


def moved(rect, orient, x, y):
    corners = [transform(orient, rect[0], rect[1]), transform(orient, rect[2], rect[3])]
    xs = [p[0] for p in corners]
    ys = [p[1] for p in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


# LEF views
class Lef:
    """Cell sizes and pin directions, routing layers and fixed vias, in microns."""

    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        self.layers = {}
        self.vias = {}
        for path in paths:
            text = re.sub(r"#[^\n]*", "", Path(path).read_text())
            self._read_layers(text)
            self._read_vias(text)
            self._read_macros(text)
        if not self.sizes:
            raise ValueError(f"no MACRO with a SIZE in {paths}")

    def _read_layers(self, text):
        for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            kind = re.search(r"\bTYPE (\w+) ;", body)
            if not kind or kind.group(1) != "ROUTING":
                continue
            direction = re.search(r"\bDIRECTION (\w+) ;", body).group(1)
            width = float(re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M).group(1))
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+?((?:WIDTH [\d.\s]+)+);", body)
            if table:
                rows = [tuple(map(float, row.split()[:2]))
                        for row in re.findall(r"WIDTH ([\d.]+\s+[\d.]+)", table.group(1))]
            else:
                rows = [(0.0, float(v)) for v in re.findall(r"^\s*SPACING ([\d.]+) ;", body, re.M)[:1]]
            if not rows:
                raise ValueError(f"no spacing of layer {name}")
            self.layers[name] = {"direction": direction, "width": width, "spacing": rows}

    def _read_vias(self, text):
        for name, body in re.findall(r"^VIA (\S+)(?: DEFAULT)?\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            shapes = []
            for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", body):
                for rect in re.findall(r"RECT ([-\d.\s]+);", rects):
                    shapes.append((layer, tuple(float(v) for v in rect.split())))
            self.vias[name] = shapes

    def _read_macros(self, text):
        for block in re.split(r"^MACRO\s+", text, flags=re.M)[1:]:
            name = block.split()[0]
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block, re.M)
            if size:
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins = {}
            for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", block, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", body)
                use = re.search(r"USE (\w+)", body)
                pins[pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            self.pins[name] = pins

    def spacing(self, layer, width):
        value = self.layers[layer]["spacing"][0][1]
        for threshold, spacing in self.layers[layer]["spacing"]:
            if width > threshold + 1e-9:
                value = spacing
        return value

    def inputs(self, master):
        return [pin for pin, (direction, use) in self.pins.get(master, {}).items()
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]

    def outputs(self, master):
        return [pin for pin, (direction, use) in self.pins.get(master, {}).items()
                if direction == "OUTPUT" and use in ("SIGNAL", "CLOCK")]


# DEF wiring
def read_def_vias(text, scale):
    """Vias of the DEF's VIAS section, as shapes relative to the via point in database units."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for block in re.findall(r"^\s*- (.*?);\s*$", match.group(1) if match else "", re.S | re.M):
        name = block.split()[0]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            shapes.append((layer, (int(x0), int(y0), int(x1), int(y1))))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", block)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
            rows, columns = map(int, rowcol.groups()) if rowcol else (1, 1)
            width = columns * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", block)
            ox, oy = map(int, origin.groups()) if origin else (0, 0)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", block)
            bottom_dx, bottom_dy, top_dx, top_dy = map(int, offset.groups()) if offset else (0, 0, 0, 0)
            shapes.append((bottom, (ox + bottom_dx - width / 2 - int(bx), oy + bottom_dy - height / 2 - int(by),
                                    ox + bottom_dx + width / 2 + int(bx), oy + bottom_dy + height / 2 + int(by))))
            shapes.append((cut, (ox - width / 2, oy - height / 2, ox + width / 2, oy + height / 2)))
            shapes.append((top, (ox + top_dx - width / 2 - int(tx), oy + top_dy - height / 2 - int(ty),
                                 ox + top_dx + width / 2 + int(tx), oy + top_dy + height / 2 + int(ty))))
        if not shapes:
            raise ValueError(f"cannot read via {name} of the VIAS section")
        vias[name] = shapes
    return vias


def read_tracks(text, scale):
    tracks = {}
    for axis, start, count, step, layers in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);",
                                                       text, re.M):
        for layer in layers.split():
            tracks.setdefault(layer, {})[axis] = (int(start), int(count), int(step))
    return tracks


class Wiring:
    """Routed shapes of the NETS and SPECIALNETS sections, for the windows and nets asked for."""

    POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
    STATEMENT = re.compile(r"(?:^|\s)(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s")

    def __init__(self, text, scale, lef, windows, nets):
        self.scale = scale
        self.lef = lef
        self.vias = {name: [(layer, tuple(v * scale for v in rect)) for layer, rect in shapes]
                     for name, shapes in lef.vias.items()}
        self.vias.update(read_def_vias(text, scale))
        self.via_layers = {name: {layer for layer, _ in shapes} for name, shapes in self.vias.items()}
        self.ndr = {}
        match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
        for block in re.findall(r"^\s*- (.*?);\s*$", match.group(1) if match else "", re.S | re.M):
            self.ndr[block.split()[0]] = {layer: int(width) for layer, width
                                          in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
        self.windows = windows
        self.bin = 50 * scale
        self.window_bins = {}
        for index, (x0, y0, x1, y1) in enumerate(windows):
            for bx in range(int(x0 // self.bin), int(x1 // self.bin) + 1):
                for by in range(int(y0 // self.bin), int(y1 // self.bin) + 1):
                    self.window_bins.setdefault((bx, by), []).append(index)
        self.window_shapes = [{layer: [] for layer in CHECKED_LAYERS} for _ in windows]
        self.watched = set(nets)
        self.net_li1 = {net: [] for net in nets}
        self.net_mcon = {net: [] for net in nets}
        self.net_shapes = {net: 0 for net in nets}
        self.statements = 0

        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            if not re.search(rf"^{section} ", text, re.M):
                if special:
                    continue
                raise ValueError("no NETS section")
            for block in re.findall(r"^\s*- (.*?);\s*$", floorplan.section(text, section), re.S | re.M):
                self._read_net(block, special)

    def _read_net(self, block, special):
        name = plain(block.split(None, 1)[0])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        widths = self.ndr.get(rule.group(1), {}) if rule else {}
        parts = self.STATEMENT.split(block)
        for statement in parts[1:]:
            self.statements += 1
            if not special:
                statement = statement.split(" + ", 1)[0]
            self._read_statement(name, statement, widths, special)

    def _add(self, net, layer, rect, width):
        if net in self.watched:
            self.net_shapes[net] += 1
        if layer not in CHECKED_LAYERS:
            return
        x0, y0, x1, y1 = rect
        seen = set()
        for bx in range(int(x0 // self.bin), int(x1 // self.bin) + 1):
            for by in range(int(y0 // self.bin), int(y1 // self.bin) + 1):
                for index in self.window_bins.get((bx, by), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    wx0, wy0, wx1, wy1 = self.windows[index]
                    if x0 < wx1 and wx0 < x1 and y0 < wy1 and wy0 < y1:
                        self.window_shapes[index][layer].append(rect)

    def _read_statement(self, net, statement, widths, special):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            raise ValueError(f"empty routing statement on net {net}")
        layer = tokens[0]
        position = 1
        taper = False
        if special:
            width = int(tokens[1])
            position = 2
            while position < len(tokens) and tokens[position] == "+":
                if tokens[position + 1] not in ("SHAPE", "STYLE", "MASK"):
                    raise ValueError(f"cannot read special wiring of {net}: {statement.strip()[:80]}")
                position += 3
        else:
            while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                taper = taper or tokens[position].startswith("TAPER")
                position += 1 if tokens[position] == "TAPER" else 2
            if layer not in self.lef.layers:
                raise ValueError(f"unknown routing layer {layer} on net {net}")
            default = round(self.lef.layers[layer]["width"] * self.scale)
            width = default if taper else widths.get(layer, default)
        previous = None
        virtual = False
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3):
                    raise ValueError(f"cannot read a point of net {net}: {values}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else (0 if special else width // 2)
                point = (x, y, extension)
                if previous is not None and not virtual:
                    self._segment(net, layer, previous, point, width)
                previous = point
                virtual = False
                position = end + 1
            elif token == "RECT":
                end = tokens.index(")", position)
                values = [int(v) for v in tokens[position + 1:end] if v != "("]
                if len(values) != 4 or previous is None:
                    raise ValueError(f"cannot read a patch of net {net}")
                x, y = previous[:2]
                rect = (x + values[0], y + values[1], x + values[2], y + values[3])
                self._shape(net, layer, rect, "patch")
                position = end + 1
            elif token == "VIRTUAL":
                virtual = True
                position += 1
            elif token == "MASK":
                position += 2
            elif token in self.vias:
                if previous is None:
                    raise ValueError(f"via {token} without a point on net {net}")
                orient = "N"
                if position + 1 < len(tokens) and tokens[position + 1] in ORIENTS:
                    orient = tokens[position + 1]
                    position += 1
                copies = [(0, 0)]
                if position + 1 < len(tokens) and tokens[position + 1] == "DO":
                    columns, rows, step_x, step_y = (int(tokens[position + i]) for i in (2, 4, 6, 7))
                    copies = [(i * step_x, j * step_y) for i in range(columns) for j in range(rows)]
                    position += 7
                for dx, dy in copies:
                    self._via(net, token, orient, previous[0] + dx, previous[1] + dy)
                if not special:
                    routing = [name for name in ROUTING_LAYERS if name in self.via_layers[token]]
                    others = [name for name in routing if name != layer]
                    if len(others) != 1:
                        raise ValueError(f"via {token} does not leave layer {layer} on net {net}")
                    layer = others[0]
                position += 1
            else:
                raise ValueError(f"cannot read routing of net {net} at '{token}': {statement.strip()[:80]}")

    def _segment(self, net, layer, start, end, width):
        half = width / 2
        if start[1] == end[1]:
            left, right = sorted((start, end))
            rect = (left[0] - left[2], start[1] - half, right[0] + right[2], start[1] + half)
        elif start[0] == end[0]:
            low, high = sorted((start, end), key=lambda p: p[1])
            rect = (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
        else:
            raise ValueError(f"diagonal wire on net {net}")
        self._shape(net, layer, rect, "wire")

    def _shape(self, net, layer, rect, kind):
        if layer == "li1" and net in self.watched:
            self.net_li1[net].append((kind, rect))
        self._add(net, layer, rect, min(rect[2] - rect[0], rect[3] - rect[1]))

    def _via(self, net, name, orient, x, y):
        layers = self.via_layers[name]
        if "li1" in layers and net in self.watched:
            if layers <= MCON_LAYERS:
                self.net_mcon[net].append((name, x, y))
            else:
                self.net_li1[net].append((f"via {name}", (x, y, x, y)))
        for layer, rect in self.vias[name]:
            if layer in ROUTING_LAYERS:
                self._add(net, layer, moved(rect, orient, x, y), 0)


def free_fraction(lef, tracks, layer, window, shapes, scale):
    """Share of track length in a window where a minimum-width wire keeps its spacing to every shape."""
    direction = lef.layers[layer]["direction"]
    axis = "X" if direction == "VERTICAL" else "Y"
    if layer not in tracks or axis not in tracks[layer]:
        raise ValueError(f"no TRACKS {axis} for {layer}")
    start, count, step = tracks[layer][axis]
    x0, y0, x1, y1 = window
    across = (x0, x1) if axis == "X" else (y0, y1)
    along = (y0, y1) if axis == "X" else (x0, x1)
    first = max(0, int(np.ceil((across[0] - start) / step)))
    last = min(count - 1, int(np.floor((across[1] - start) / step)))
    if last < first:
        raise ValueError(f"no {layer} track inside window {window}")
    positions = start + step * np.arange(first, last + 1)
    half_width = lef.layers[layer]["width"] * scale / 2
    covered = [[] for _ in positions]
    for rect in shapes:
        margin = lef.spacing(layer, min(rect[2] - rect[0], rect[3] - rect[1]) / scale) * scale + half_width
        low, high = (rect[0], rect[2]) if axis == "X" else (rect[1], rect[3])
        begin, finish = (rect[1], rect[3]) if axis == "X" else (rect[0], rect[2])
        hit = np.nonzero((positions > low - margin) & (positions < high + margin))[0]
        span = (max(along[0], begin - margin), min(along[1], finish + margin))
        if span[1] <= span[0]:
            continue
        for index in hit:
            covered[index].append(span)
    length = along[1] - along[0]
    blocked = 0.0
    for spans in covered:
        end = along[0]
        for begin, finish in sorted(spans):
            if finish > end:
                blocked += finish - max(begin, end)
                end = finish
    return 1.0 - blocked / (length * len(positions))


# Netlist and placement
class Layout:
    def __init__(self, def_file, lef=None):
        self.lef = lef
        self.text = Path(def_file).read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        parsed = floorplan.read_def(def_file)
        self.die, self.rows, self.components, self.pins, self.nets = parsed[:5]
        self.wire_layers = parsed[5]
        self.port_net = {name: pin[0] for name, pin in self.pins.items()}
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, members in self.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    continue
                self.pin_net[(instance, pin)] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self._traces = {}
        missing = sorted({c[0] for c in self.components.values() if lef and c[0] not in lef.sizes})
        if missing:
            raise ValueError(f"masters without a LEF size: {missing[:5]}")
        unplaced = [name for name, c in self.components.items() if c[1] is None]
        if unplaced:
            raise ValueError(f"{len(unplaced)} unplaced instances such as {unplaced[:3]}")

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.lef.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def trace(self, net):
        """First clock gate and test mux behind a clock net, through clock buffers and inverters."""
        if net in self._traces:
            return self._traces[net]
        gate = None
        current = net
        result = (None, None)
        for _ in range(200):
            instance, _ = self.driver.get(current, (None, None))
            if instance is None:
                break
            master = self.components[instance][0]
            mux = [domain for key, domain in CLOCK_MUXES.items() if key in instance]
            if mux and "__mux2_" in master:
                result = (gate, mux[0])
                break
            if floorplan.CLOCK_GATE.match(master):
                gate = gate or instance
                current = self.pin_net.get((instance, "CLK"))
            elif floorplan.PASS_THROUGH.match(master) or floorplan.INVERTER.match(master) or BUFINV.match(master):
                current = self.pin_net.get((instance, "A"))
            else:
                break
        self._traces[net] = result
        return result

    def registers(self):
        return [name for name, c in self.components.items() if REGISTER.search(c[0])]

    def chains(self):
        """Each chain from its scan_in port: the flops in order, each with the lockup latches ahead of it."""
        scd_of = {}
        for (instance, pin), net in self.pin_net.items():
            if pin == "SCD":
                scd_of.setdefault(net, []).append(instance)
        count = len([p for p in self.pins if re.fullmatch(r"scan_in\[\d+\]", p)])
        chains = []
        for index in range(count):
            net = self.port_net.get(f"scan_in[{index}]")
            members = []
            seen = set()
            while net:
                found = self._next_stage(net, scd_of, self.port_net.get(f"scan_out[{index}]"))
                if len(found) != 1:
                    raise ValueError(f"chain {index} has {len(found)} next stages after net {net}")
                kind, flop, latches = found[0]
                if kind == "out":
                    break
                if flop in seen:
                    raise ValueError(f"chain {index} revisits {flop}")
                seen.add(flop)
                members.append((flop, latches))
                net = self.pin_net.get((flop, "Q")) or self.pin_net.get((flop, "Q_N"))
            chains.append(members)
        return chains

    def _next_stage(self, net, scd_of, scan_out):
        frontier, visited, found = [(net, (), 0)], {net}, []
        while frontier:
            current, latches, inverted = frontier.pop()
            if inverted % 2 == 0:
                if current == scan_out:
                    found.append(("out", None, latches))
                found += [("flop", flop, latches) for flop in scd_of.get(current, [])]
            for instance, pin in self.loads.get(current, []):
                master = self.components[instance][0]
                through = floorplan.PASS_THROUGH.match(master) and pin == "A"
                latch = floorplan.LOCKUP.match(master) and pin == "D"
                inverter = (floorplan.INVERTER.match(master) or BUFINV.match(master)) and pin == "A"
                if through or latch or inverter:
                    out = (self.pin_net.get((instance, "X")) or self.pin_net.get((instance, "Q"))
                           or self.pin_net.get((instance, "Y")))
                    if out and out not in visited:
                        visited.add(out)
                        frontier.append((out, latches + ((instance,) if latch else ()), inverted + bool(inverter)))
        return found


# Spares and the plan
def spare_cells(layout):
    """Every instance named spare_*, with its group and cell from the name."""
    spares = {}
    for name, (master, x, y, orient) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        spares[name] = {"name": name, "master": master, "x": x, "y": y, "orient": orient,
                        "group": match.group(1) if match else None, "cell": match.group(2) if match else None,
                        "index": int(match.group(3)) if match else None}
    return spares


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def planned_groups(plan):
    """Group kinds and cells of the plan: kind, cells and clock of each cluster and divided group."""
    groups = {}
    for name, cluster in plan["cluster"].items():
        groups[name] = {"kind": name, "cells": dict(map(tuple, cluster["cells"])), "clock": cluster["clock"]}
    for name, divided in plan["divided"].items():
        for index in range(divided["clusters"]):
            group = f"{name}{index}" if divided["clusters"] > 1 else name
            groups[group] = {"kind": name, "cells": dict(map(tuple, divided["cells"])), "clock": divided["clock"]}
    return groups


def kind_of(group, planned):
    if GRID_GROUP.match(group or ""):
        return "grid"
    return planned[group]["kind"] if group in planned else None


def flop_clock(layout, name):
    net = layout.pin_net.get((name, "CLK"))
    gate, domain = layout.trace(net) if net else (None, None)
    return net, gate, domain


def read_cell_map(path):
    """Used spares of an ECO's cell map by instance, and its joins, with the map's faults."""
    try:
        data = tomllib.loads(Path(path).read_text())
    except tomllib.TOMLDecodeError as error:
        return {}, [], [f"cannot read {path}: {error}"]
    used = {}
    faults = []
    entries = data.get("cell", [])
    if not isinstance(entries, list) or not entries:
        faults.append(f"{path} has no [[cell]] table")
        entries = []
    for number, entry in enumerate(entries, 1):
        name = entry.get("instance")
        function = entry.get("function")
        pins = entry.get("pins")
        register = entry.get("register")
        if not isinstance(name, str) or not SPARE.match(name):
            faults.append(f"cell {number} has no spare instance name: {name!r}")
            continue
        if name in used:
            faults.append(f"{name} is mapped twice")
        if not isinstance(function, str) or not function.strip() or function.strip() == "-":
            faults.append(f"{name} has no function")
            function = ""
        if not isinstance(pins, dict) or not pins or not all(isinstance(v, str) and v.strip()
                                                            for v in pins.values()):
            faults.append(f"{name} has no pins table of nets")
            pins = {}
        if register is not None and not isinstance(register, str):
            faults.append(f"{name} has a register that is not a name")
            register = None
        cell = SPARE.match(name).group(2)
        if cell == FLOP_CELL and not register:
            faults.append(f"{name} is a flip-flop without its register")
        used[name] = {"function": function.strip(), "pins": pins, "register": register, "cell": cell}
    joins = []
    for number, entry in enumerate(data.get("join", []), 1):
        pin, net = entry.get("pin"), entry.get("net")
        if not isinstance(pin, str) or "/" not in pin or not isinstance(net, str) or not net:
            faults.append(f"join {number} is not a pin and a net")
            continue
        joins.append((pin, net))
    return used, joins, faults


checks = Checks()


def ordinal(number):
    suffix = "th" if number % 100 in (11, 12, 13) else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


def bound_text(value, unit=" um"):
    return "no bound" if value is None else f"{value:g}{unit}"


class Readiness:
    """The spares of one layout against the plan and its [check] bounds."""

    def __init__(self, layout, lef, plan, used=None, joins=()):
        self.layout = layout
        self.lef = lef
        self.plan = plan
        self.eco = used is not None
        self.used = used or {}
        self.joins = list(joins)
        self.layout_name = {plain(name): name for name in layout.components} if self.eco else {}
        self.bounds = plan.get("check", {})
        self.planned = planned_groups(plan)
        self.spares = spare_cells(layout)
        self.groups = {}
        for spare in self.spares.values():
            self.groups.setdefault(spare["group"], []).append(spare)
        self.flops = [s for s in self.spares.values() if s["cell"] == FLOP_CELL]
        for spare in self.flops:
            spare["leaf"], spare["gate"], spare["domain"] = flop_clock(layout, spare["name"])
        self.kinds = {}
        for spare in self.flops:
            kind = kind_of(spare["group"], self.planned)
            if kind == "grid":
                kind = "grid lane" if spare["gate"] else "grid ungated"
            self.kinds.setdefault(kind, []).append(spare)
        self.flop_kinds = ["grid ungated", "grid lane"] + [
            kind for kind in list(plan["cluster"]) + list(plan["divided"])
            if any(info["cells"].get(FLOP_CELL) for info in self.planned.values() if info["kind"] == kind)]
        self.required = {"grid lane": "clk_bp", "grid ungated": "clk_bp"}
        self.required.update({info["kind"]: info["clock"] for info in self.planned.values()})

    def bound(self, key, table=None):
        source = self.bounds.get(table, {}) if table else self.bounds
        value = source.get(key) if isinstance(source, dict) else None
        return value if isinstance(value, (int, float)) else None

    def centre_distance(self, name, x, y):
        cx, cy = self.layout.centre(name)
        return abs(cx - x) + abs(cy - y)

    def group_faults(self, group, wanted, flops_optional=False):
        have = {}
        for spare in self.groups.get(group, []):
            have.setdefault(spare["cell"], []).append(spare["index"])
        faults = []
        for cell, count in wanted.items():
            indices = sorted(have.get(cell, []))
            if cell == FLOP_CELL and flops_optional and not indices:
                continue
            if indices != list(range(count)):
                faults.append(f"{group} {cell} {indices if len(indices) < 6 else len(indices)} for {count}")
        return faults + [f"{group} {cell} not planned" for cell in have if cell not in wanted]

    def cell_map(self, path, faults):
        faults = list(faults)
        for name, entry in sorted(self.used.items(), key=lambda item: natural_key(item[0])):
            spare = self.spares.get(name)
            if spare is None:
                faults.append(f"{name} is not a spare of the layout")
            elif spare["cell"] in (TIE_CELL, None):
                faults.append(f"{name} is a {spare['cell'] or 'stranger'}, which an ECO cannot use")
        cells = {}
        for name in self.used:
            cells[SPARE.match(name).group(2)] = cells.get(SPARE.match(name).group(2), 0) + 1
        ok = checks.check("cell map", self.used and not faults,
                          f"{len(self.used)} used spares in {path} ("
                          + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())) + ")"
                          + (f"; {len(faults)} faults: {faults[:3]}" if faults else ""))
        checks.figure("used spares", str(len(self.used)), "-", ok)

    def base_list(self, path):
        """Every spare where the base layout's spare list has it, and each flop on its leaf and chain place."""
        columns = None
        rows = {}
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if fields[1:3] == ["instance", "cell"]:
                    columns = fields[1:]
                continue
            if columns is None or len(fields) != len(columns):
                checks.check("base places", False, f"cannot read line {number} of {path}")
                return
            rows[fields[0]] = dict(zip(columns, fields))
        missing = [c for c in BASE_COLUMNS if c not in (columns or [])]
        if not rows or missing:
            checks.check("base places", False, f"{path} lists {len(rows)} spares, lacks columns {missing}")
            return
        place = {}
        try:
            for index, members in enumerate(self.layout.chains()):
                for position, (flop, _) in enumerate(members):
                    place[flop] = (str(index), str(position))
        except ValueError as error:
            checks.check("base places", False, f"cannot walk the scan chains: {error}")
            return
        faults = [f"{name} lost" for name in sorted(set(rows) - set(self.spares), key=natural_key)]
        faults += [f"{name} not in the base list" for name in sorted(set(self.spares) - set(rows), key=natural_key)]
        for name, row in sorted(rows.items(), key=lambda item: natural_key(item[0])):
            spare = self.spares.get(name)
            if spare is None:
                continue
            now = {"cell": spare["cell"], "x_um": f"{spare['x']:.3f}", "y_um": f"{spare['y']:.3f}",
                   "orient": spare["orient"]}
            if spare["cell"] == FLOP_CELL:
                now.update(clock_leaf=plain(spare["leaf"] or "-"), domain=spare["domain"] or "-")
                now["chain"], now["position"] = place.get(name, ("-", "-"))
            faults += [f"{name} {key} {value}, was {row[key]}" for key, value in now.items() if row[key] != value]
        ok = checks.check("base places", not faults,
                          f"{len(rows)} spares of {path} in their places, {len(self.flops)} flops on their leaves "
                          "and chain places" + (f"; {len(faults)} faults: {faults[:3]}" if faults else ""))
        checks.figure("spares off the base list", str(len(faults)), "0", ok)

    def counts(self):
        strangers = [s["name"] for s in self.spares.values() if s["group"] is None
                     or kind_of(s["group"], self.planned) is None or s["master"] != KIT + s["cell"]]
        checks.check("names", not strangers, f"{len(self.spares)} spares named spare_<group>_<cell>_<n>"
                     + (f", {len(strangers)} off the pattern or the plan: {strangers[:3]}" if strangers else ""))

        grid = sorted(g for g in self.groups if GRID_GROUP.match(g or ""))
        faults = []
        expected = [f"g{i:02d}" for i in range(len(grid))]
        if grid != expected:
            faults.append(f"indices not g00 to g{len(grid) - 1:02d}, missing {sorted(set(expected) - set(grid))[:5]}")
        for group in grid:
            faults += self.group_faults(group, dict(map(tuple, self.plan["group"]["cells"])), flops_optional=True)
        with_flops = [g for g in grid if any(s["cell"] == FLOP_CELL for s in self.groups[g])]
        cells = sum(len(self.groups[g]) for g in grid)
        used = sum(1 for g in grid for s in self.groups[g] if s["name"] in self.used)
        ok = checks.check("counts grid", grid and not faults,
                          f"{len(grid)} grid groups, {len(with_flops)} with flip-flops, {len(grid) - len(with_flops)} "
                          "without" + (f", {cells - used} unused cells of {cells}, {used} used" if self.eco else "")
                          + (f"; {faults[:4]}" if faults else ""))
        checks.figure("grid groups", f"{len(grid)} ({len(with_flops)} with flip-flops)", "-", ok)
        if self.eco:
            checks.figure("grid cells unused", f"{cells - used} of {cells} ({used} used)", "plan less used", ok)

        for kind in list(self.plan["cluster"]) + list(self.plan["divided"]):
            names = [g for g, info in self.planned.items() if info["kind"] == kind]
            faults = []
            for group in names:
                faults += self.group_faults(group, self.planned[group]["cells"]) if group in self.groups \
                    else [f"{group} missing"]
            cells = sum(len(self.groups.get(g, [])) for g in names)
            wanted = sum(sum(self.planned[g]["cells"].values()) for g in names)
            used = sum(1 for g in names for s in self.groups.get(g, []) if s["name"] in self.used)
            ok = checks.check(f"counts {kind}", not faults, f"{len(names)} groups ({', '.join(names)}), {cells} cells "
                              f"of {wanted}" + (f", {cells - used} unused, {used} used" if self.eco else "")
                              + (f"; {faults[:4]}" if faults else ""))
            if self.eco:
                checks.figure(f"{kind} cells unused", f"{cells - used} of {wanted} ({used} used)", "plan less used", ok)
            else:
                checks.figure(f"{kind} cells", f"{cells} of {wanted}", "plan", ok)

    def reach(self):
        for name, cluster in self.plan["cluster"].items():
            unit = cluster["unit"]
            cells = [n for n, c in self.layout.components.items()
                     if n.startswith(unit) and c[0].startswith(KIT) and not PHYSICAL.search(c[0])]
            if not checks.check(f"unit {name}", cells, f"{len(cells)} standard cells named {unit}*"):
                continue
            ux, uy = np.array([self.layout.centre(n) for n in cells]).mean(axis=0)
            progress(f"{unit.rstrip('.')} centroid at ({ux:.1f}, {uy:.1f})")
            for cell, count in dict(map(tuple, cluster["cells"])).items():
                if cell == TIE_CELL:
                    continue
                # Take the cluster's own count where it is below the rank of the type
                if cell == FLOP_CELL:
                    rank = min(REACH_RANK["flop"].get(cluster["clock"], count), count)
                    pool = [s for s in self.flops if s["domain"] == cluster["clock"]]
                    what = f"{cluster['clock']} {cell}"
                else:
                    rank = min(REACH_RANK["gate"], count)
                    pool = [s for s in self.spares.values() if s["cell"] == cell]
                    what = cell
                limit = self.bound(cell, "reach_um")

                # Lower the rank by the used spares of the pool, and measure the unused ones
                # Only used spares within the bound count, as the item counts its spares, so
                # that cells an ECO took far away leave a cluster's own rank as it was.
                used = [s for s in pool if s["name"] in self.used
                        and limit is not None and self.centre_distance(s["name"], ux, uy) <= limit]
                if self.eco:
                    pool = [s for s in pool if s["name"] not in self.used]
                    if rank <= len(used):
                        checks.check(f"reach {name} {cell}", True, f"{len(used)} used spares of {what} within the "
                                     f"bound cover the rank of {rank}, no unused one asked")
                        checks.figure(f"reach {name} {cell} (n=0)", f"{len(used)} used", bound_text(limit), True)
                        continue
                    rank -= len(used)
                    what = f"unused {what}"
                distances = sorted(self.centre_distance(s["name"], ux, uy) for s in pool)
                if len(distances) < rank:
                    checks.check(f"reach {name} {cell}", False, f"{len(distances)} spares of {what}, {rank} wanted")
                    checks.figure(f"reach {name} {cell}", f"{len(distances)} spares", bound_text(limit), False)
                    continue
                reach = distances[rank - 1]
                ok = checks.check(f"reach {name} {cell}", limit is not None and reach <= limit,
                                  f"{ordinal(rank)} nearest {what} {reach:.1f} um from the {unit.rstrip('.')} "
                                  "centroid, " + (f"{len(used)} used within the bound, " if self.eco else "")
                                  + (f"bound {limit:g} um" if limit is not None else f"no [check.reach_um] {cell}"))
                checks.figure(f"reach {name} {cell} (n={rank})", f"{reach:.1f} um", bound_text(limit), ok)

    def group_distance(self):
        buffers = np.array([self.layout.centre(s["name"]) for s in self.spares.values()
                            if s["cell"] == GROUP_BUFFER and GRID_GROUP.match(s["group"] or "")
                            and s["name"] not in self.used])
        cells = [n for n, c in self.layout.components.items()
                 if c[0].startswith(KIT) and not PHYSICAL.search(c[0]) and not n.startswith("spare_")]
        if not len(buffers) or not cells:
            checks.check("group distance", False,
                         f"{len(buffers)} unused grid {GROUP_BUFFER} spares, {len(cells)} cells")
            return
        limit = self.bound("group_distance_um")
        points = np.array([self.layout.centre(n) for n in cells])
        nearest = np.empty(len(points))
        for begin in range(0, len(points), 4096):
            chunk = points[begin:begin + 4096]
            nearest[begin:begin + 4096] = (np.abs(chunk[:, None, 0] - buffers[None, :, 0])
                                           + np.abs(chunk[:, None, 1] - buffers[None, :, 1])).min(axis=1)
        worst = int(nearest.argmax())
        p99 = float(np.percentile(nearest, 99))
        x, y = points[worst]
        ok = checks.check("group distance", limit is not None and nearest[worst] <= limit,
                          f"{len(cells)} cells, {len(buffers)} {'unused ' if self.eco else ''}grid {GROUP_BUFFER}, "
                          f"max {nearest[worst]:.1f} um ({plain(cells[worst])} at ({x:.1f}, "
                          f"{y:.1f})), 99th percentile {p99:.1f} um, "
                          + (f"bound {limit:g} um" if limit is not None else "no [check] group_distance_um"))
        checks.figure("cell to grid buf_4, max", f"{nearest[worst]:.1f} um", bound_text(limit), ok)
        checks.figure("cell to grid buf_4, 99th percentile", f"{p99:.1f} um", "-", None)

    def read_wiring(self):
        margin = self.bound("window_margin_um") or 0.0
        self.window_groups = sorted((g for g in self.groups if g), key=natural_key)
        self.windows = []
        for group in self.window_groups:
            boxes = np.array([self.layout.box(s["name"]) for s in self.groups[group]])
            box = (boxes[:, 0].min() - margin, boxes[:, 1].min() - margin,
                   boxes[:, 2].max() + margin, boxes[:, 3].max() + margin)
            self.windows.append(tuple(v * self.layout.scale for v in box))
        self.spare_nets = {}
        for (instance, pin), net in self.layout.pin_net.items():
            if instance in self.spares:
                self.spare_nets.setdefault(net, []).append((instance, pin))
        progress(f"reading the wiring of {len(self.layout.nets)} nets for {len(self.windows)} windows "
                 f"and {len(self.spare_nets)} spare nets")
        self.wiring = Wiring(self.layout.text, int(self.layout.scale), self.lef, self.windows, self.spare_nets)
        progress(f"{self.wiring.statements} routing statements read")

    def free_tracks(self):
        tracks = read_tracks(self.layout.text, self.layout.scale)
        margin = self.bound("window_margin_um")
        table = self.bounds.get("free_track_fraction")
        for layer in CHECKED_LAYERS:
            limit = table.get(layer) if isinstance(table, dict) else table
            limit = limit if isinstance(limit, (int, float)) else None
            fractions = [free_fraction(self.lef, tracks, layer, window, self.wiring.window_shapes[i][layer],
                                       self.layout.scale) for i, window in enumerate(self.windows)]
            worst = int(np.argmin(fractions))
            missing = [key for key, value in (("window_margin_um", margin), ("free_track_fraction", limit))
                       if value is None]
            ok = checks.check(f"free tracks {layer}", not missing and fractions[worst] >= limit,
                              f"minimum {fractions[worst]:.1%} over {self.window_groups[worst]}, median "
                              f"{float(np.median(fractions)):.1%} of {len(fractions)} groups, "
                              + (f"bound {limit:.0%}" if not missing else f"no [check] {' and '.join(missing)}"))
            checks.figure(f"free {layer} track, minimum", f"{fractions[worst]:.1%} ({self.window_groups[worst]})",
                          "no bound" if limit is None else f"{limit:.0%}", ok)

    def ties(self):
        ties = {s["name"] for s in self.spares.values() if s["cell"] == TIE_CELL}
        faults = []
        used_faults = []
        tie_nets = set()
        for spare in sorted(self.spares.values(), key=lambda s: natural_key(s["name"])):
            if spare["cell"] == TIE_CELL or spare["group"] is None:
                continue
            name = spare["name"]
            if spare["cell"] == FLOP_CELL:
                wanted = {"D": "LO", "RESET_B": "HI"}
                outputs = []
            else:
                wanted = {pin: "LO" for pin in self.lef.inputs(spare["master"])}
                outputs = self.lef.outputs(spare["master"])
            if not wanted:
                faults.append(f"{name} has no input pins in the LEF")

            # Hold a used spare's pins outside the map to the rules of an unused one
            mapped = self.used[name]["pins"] if name in self.used else {}
            found = used_faults if name in self.used else faults
            found += [f"{name} {pin} not open" for pin in outputs
                      if pin not in mapped and (name, pin) in self.layout.pin_net]
            for pin, level in wanted.items():
                if pin in mapped:
                    continue
                net = self.layout.pin_net.get((name, pin))
                tie, tie_pin = self.layout.driver.get(net, (None, None))
                if net is None:
                    found.append(f"{name} {pin} open")
                elif tie not in ties or tie_pin != level or SPARE.match(tie).group(1) != spare["group"]:
                    found.append(f"{name} {pin} on {net} from {plain(tie or 'no driver')} {tie_pin or ''}")
                else:
                    tie_nets.add(net)
            if name in self.used:
                used_faults += self.mapped_pin_faults(spare, mapped, ties)
        unused = sum(1 for s in self.spares.values() if s["cell"] != TIE_CELL and s["name"] not in self.used)
        checks.check("tie nets", not faults, f"{len(tie_nets)} tie nets drive the gates' inputs and the flip-flops' "
                     "D and RESET_B, gate outputs open" + (f", {unused} unused spares" if self.eco else "")
                     + (f"; {len(faults)} faults: {faults[:3]}" if faults else ""))

        # Check the used spares and the joins against the map
        if self.eco:
            for pin, net in self.joins:
                instance, pin_name = pin.rsplit("/", 1)
                instance = self.layout_name.get(instance)
                current = self.layout.pin_net.get((instance, pin_name))
                if instance is None:
                    used_faults.append(f"join {pin}: no such instance")
                elif current != net:
                    used_faults.append(f"join {pin} on {current or 'no net'}, mapped to {net}")
            ok = checks.check("used pins", self.used and not used_faults,
                              f"{len(self.used)} used spares on their mapped pins, other inputs on their ties, "
                              f"{len(self.joins)} joins" + (f"; {len(used_faults)} faults: {used_faults[:3]}"
                                                             if used_faults else ""))
            checks.figure("used pin faults", str(len(used_faults)), "0", ok)

        unrouted = sorted(n for n in tie_nets if not self.wiring.net_shapes.get(n))
        routed = len(tie_nets) - len(unrouted)
        ok = checks.check("tie wiring", tie_nets and not unrouted, f"{routed} of {len(tie_nets)} tie nets routed"
                          + (f", unrouted: {unrouted[:4]}" if unrouted else ""))
        checks.figure("tie nets routed", f"{routed} of {len(tie_nets)}", "all", ok)

        # Find li1 shapes, and mcon vias away from the net's own cells
        faults = []
        scale = self.layout.scale
        for net in sorted(self.spare_nets):
            for kind, rect in self.wiring.net_li1.get(net, []):
                faults.append(f"{net} li1 {kind} at ({rect[0] / scale:.2f}, {rect[1] / scale:.2f})")
            vias = self.wiring.net_mcon.get(net, [])
            if not vias:
                continue
            cells = np.array([self.layout.box(i) for i, _ in self.layout.nets.get(net, []) if i != "PIN"])
            cells = cells.reshape(-1, 4)
            points = np.array([(x, y) for _, x, y in vias]) / scale
            for begin in range(0, len(points), 1024):
                x = points[begin:begin + 1024, None, 0]
                y = points[begin:begin + 1024, None, 1]
                inside = ((cells[None, :, 0] <= x) & (x <= cells[None, :, 2])
                          & (cells[None, :, 1] <= y) & (y <= cells[None, :, 3])).any(axis=1)
                for offset in np.nonzero(~inside)[0]:
                    via, vx, vy = vias[begin + offset]
                    faults.append(f"{net} {via} at ({vx / scale:.2f}, {vy / scale:.2f}) outside its cells")
        vias = sum(len(v) for v in self.wiring.net_mcon.values())
        ok = checks.check("li1", not faults, f"{len(self.spare_nets)} nets on spare pins, {vias} mcon vias on them"
                          + (f"; {len(faults)} li1 shapes: {faults[:3]}" if faults else ", no li1 wire or patch"))
        checks.figure("li1 shapes on spare nets", str(len(faults)), "0", ok)

    def mapped_pin_faults(self, spare, mapped, ties):
        """Faults of a used spare's mapped pins: open, still tied, off a named net or alone on one."""
        name = spare["name"]
        faults = []
        known = set(self.lef.pins.get(spare["master"], {}))
        for pin, target in sorted(mapped.items()):
            net = self.layout.pin_net.get((name, pin))
            if pin not in known:
                faults.append(f"{name} has no pin {pin}")
            elif net is None:
                faults.append(f"{name} {pin} open, mapped to {target}")
            elif self.layout.driver.get(net, (None, None))[0] in ties:
                faults.append(f"{name} {pin} still on the tie net {net}")
            elif NET_NAME.fullmatch(target) and net != target:
                faults.append(f"{name} {pin} on {net}, mapped to {target}")
            elif len(self.layout.nets.get(net, [])) < 2:
                faults.append(f"{name} {pin} alone on {net}")
        return faults

    def dont_touch(self, path):
        dump = {}
        faults = []
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                faults.append(f"cannot read '{line}'")
                continue
            dump[fields[0]] = (fields[1], fields[2] == "1")
        faults += [f"{n} not in the dump" for n in sorted(set(self.spares) - set(dump))]
        faults += [f"{n} not in the DEF" for n in sorted(set(dump) - set(self.spares))]
        for name, (master, flag) in sorted(dump.items()):
            spare = self.spares.get(name)
            if spare and master != spare["master"]:
                faults.append(f"{name} is {master} in the dump")
            elif spare and flag != (spare["cell"] != FLOP_CELL):
                faults.append(f"{name} dont_touch {int(flag)}")
        fixed = sum(1 for _, flag in dump.values() if flag)
        used = sum(1 for name in dump if name in self.used)
        ok = checks.check("dont_touch", dump and not faults, f"{len(dump)} spares in the dump, {fixed} dont_touch, "
                          f"{len(dump) - fixed} free" + (f", {used} used by the ECO" if self.eco else "")
                          + (f"; {len(faults)} faults: {faults[:4]}" if faults else ""))
        checks.figure("dont_touch faults", str(len(faults)), "0", ok)

    def clocks(self):
        progress(f"tracing the clocks of {len(self.flops)} spare flip-flops and of the design's registers")
        limit = self.bound("leaf_reach_um")
        on_gate = {}
        on_leaf = {}
        for register in self.layout.registers():
            net = self.layout.pin_net.get((register, "CLK"))
            if register in self.spares or net is None:
                continue
            gate, _ = self.layout.trace(net)
            if gate:
                on_gate.setdefault(gate, []).append(register)
            on_leaf.setdefault(net, []).append(register)

        for kind in self.flop_kinds:
            members = self.kinds.get(kind, [])
            faults = []
            reaches = []
            for spare in members:
                if spare["domain"] != self.required[kind]:
                    faults.append(f"{spare['name']} on {spare['domain'] or 'no test mux'}")
                    continue
                if kind == "grid lane":
                    registers = on_gate.get(spare["gate"], [])
                else:
                    registers = on_leaf.get(spare["leaf"], [])
                    if spare["gate"]:
                        faults.append(f"{spare['name']} behind {plain(spare['gate'])}")
                if not registers:
                    faults.append(f"{spare['name']} without registers on its {'gate' if spare['gate'] else 'leaf'}")
                    continue
                reach = min(self.centre_distance(r, *self.layout.centre(spare["name"])) for r in registers)
                reaches.append(reach)
                if limit is not None and reach > limit:
                    faults.append(f"{spare['name']} {reach:.1f} um from its nearest register")
            planned = sum(info["cells"].get(FLOP_CELL, 0) for info in self.planned.values() if info["kind"] == kind)
            if not kind.startswith("grid") and len(members) != planned:
                faults.append(f"{len(members)} flops, {planned} planned")
            gates = sorted({plain(s["gate"]) for s in members if s["gate"]})
            if members:
                detail = (f"{len(members)} flops on {self.required[kind]}, {len({s['leaf'] for s in members})} leaves"
                          + (f", gates {', '.join(gates[:2])}{' ...' if len(gates) > 2 else ''}" if gates
                             else ", no gate")
                          + (f", nearest register of the {'gate' if kind == 'grid lane' else 'leaf'} at most "
                             f"{max(reaches):.1f} um" if reaches else "")
                          + (", no [check] leaf_reach_um" if limit is None else f", bound {limit:g} um"))
            else:
                detail = "no flip-flops"
            ok = checks.check(f"clock {kind}", not faults and (limit is not None or not reaches),
                              detail + (f"; {faults[:3]}" if faults else ""))
            checks.figure(f"clock {kind}, register reach max", f"{max(reaches):.1f} um" if reaches else "-",
                          bound_text(limit), ok)

    def chains(self):
        progress("walking the scan chains")
        try:
            chains = self.layout.chains()
        except ValueError as error:
            checks.check("chains", False, f"cannot walk the scan chains: {error}")
            return
        place = {}
        for index, members in enumerate(chains):
            run = []
            for flop, latches in members:
                if latches and run:
                    run = []
                run.append(flop)
                place[flop] = (index, run)
        for kind in self.flop_kinds:
            members = self.kinds.get(kind, [])
            if not members:
                checks.check(f"chain {kind}", kind.startswith("grid"), "no flip-flops")
                continue
            faults = []
            used = set()
            for spare in members:
                if spare["name"] not in place:
                    faults.append(f"{spare['name']} on no chain")
                    continue
                chain, run = place[spare["name"]]
                used.add(chain)
                trees = {flop_clock(self.layout, flop)[2] for flop in run}
                if trees != {self.required[kind]}:
                    faults.append(f"{spare['name']} in a run of {sorted(str(t) for t in trees)} on chain {chain}")
            checks.check(f"chain {kind}", not faults, f"{len(members) - len(faults)} of {len(members)} flops in "
                         f"{self.required[kind]} runs, chains {sorted(used)}" + (f"; {faults[:3]}" if faults else ""))
        checks.figure("scan chain lengths", " ".join(str(len(m)) for m in chains), "-", None)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of the final layout against the plan")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the final layout")
    parser.add_argument("--dump", required=True, help="spare list of flow/spare_dump.tcl")
    parser.add_argument("--plan", required=True, help="flow/spares.toml")
    parser.add_argument("--lef", nargs="+", help="tech, cell and macro LEFs (TECH_LEF, SC_LEF, MACRO_LEFS)")
    parser.add_argument("--used", metavar="MAP", help="cell map of the ECO that the layout carries")
    parser.add_argument("--base", metavar="LIST", help="spare list of the layout before the ECO")
    args = parser.parse_args()

    lefs = args.lef or [os.environ.get("TECH_LEF", ""), os.environ.get("SC_LEF", "")] + \
        os.environ.get("MACRO_LEFS", "").split()
    if not all(lefs) or not all(Path(p).is_file() for p in lefs):
        checks.check("setup", False, f"LEF files missing or unreadable: {lefs}")
        return checks.close()
    progress(f"reading {len(lefs)} LEF files")
    lef = Lef(lefs)
    if not set(CHECKED_LAYERS) <= set(lef.layers):
        checks.check("setup", False, f"routing layers {sorted(lef.layers)} lack {CHECKED_LAYERS}; give the tech LEF")
        return checks.close()
    plan = tomllib.loads(Path(args.plan).read_text())
    if args.used and not args.base:
        checks.check("setup", False, "an ECO's cell map needs --base, the spare list of the layout before the ECO")
        return checks.close()
    used, joins, map_faults = read_cell_map(args.used) if args.used else (None, [], [])
    progress(f"reading {args.def_file}")
    layout = Layout(args.def_file, lef)
    readiness = Readiness(layout, lef, plan, used, joins)
    progress(f"{len(layout.components)} instances, {len(layout.nets)} nets, {len(readiness.spares)} spares")
    if not checks.check("spares present", readiness.spares, f"{len(readiness.spares)} instances named spare_*"):
        return checks.close()

    # Check each item
    if args.used:
        readiness.cell_map(args.used, map_faults)
    if args.base:
        readiness.base_list(args.base)
    readiness.counts()
    readiness.reach()
    readiness.group_distance()
    readiness.read_wiring()
    readiness.free_tracks()
    readiness.ties()
    readiness.dont_touch(args.dump)
    readiness.clocks()
    readiness.chains()

    # Write the summary table
    print("\nSummary of the spare cells")
    table = [("item", "figure", "bound", "result")] + checks.figures
    widths = [max(len(str(row[i])) for row in table) + 2 for i in range(3)]
    for row in table:
        print("".join(f"{str(value):<{widths[i]}}" for i, value in enumerate(row[:3])) + row[3])
    print()
    return checks.close()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, KeyError, IndexError, TypeError, tomllib.TOMLDecodeError) as error:
        checks.check("check_spares", False, f"cannot read the design or the plan: {error!r}")
        sys.exit(checks.close())
