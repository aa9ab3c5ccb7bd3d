#!/usr/bin/env python3
# Floorplan and scan targets of swath_bp

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

EDGE_CHANNEL = 25.0
MACRO_GAP = 60.0
UTILIZATION = (0.44, 0.52)
TOP_GRID = 6.9
TOP_OFFSET = 0.8
MIN_TAPPED_ROW = 14.0
CLOCK_PIN_REACH = 100.0
SIGNAL_PIN_LAYERS = {"met2", "met3"}
GRID_LAYERS = {"met1", "met4", "met5"}
HISTORY = "sky130_sram_2kbyte_1rw1r_32x512_8"
SECTOR = "sky130_sram_1kbyte_1rw1r_32x256_8"
ROLES = {"history": (r"history_(\d)", HISTORY, 4), "sector": (r"sector_(\d)", SECTOR, 4),
         "coefficients": (r"coefficients()", HISTORY, 1), "merge": (r"merge()", HISTORY, 1)}
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)\w*_\d+$")
LOCKUP = re.compile(r"sky130_fd_sc_hd__dlx\w+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
CLOCK_MUX = re.compile(r"u_(hclk|bp|mem|fe)_mux")

results = []


def check(name, ok, detail):
    ok = bool(ok)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.split(r"^MACRO\s+", text, flags=re.M)[1:]:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block, re.M)
            if size:
                sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / scale, int(y) / scale)
           for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count_x) * int(step_x)) / scale))

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s+\+[^;]*?)*);", section(text, "COMPONENTS"), re.M):
        name, master, attributes = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", attributes)
        if place:
            components[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        else:
            components[name] = (master, None, None, None)

    pins = {}
    for block in re.findall(r"^\s*- (.*?);\s*$", section(text, "PINS"), re.S | re.M):
        name = block.split()[0]
        if re.search(r"\+ (SPECIAL|USE (POWER|GROUND))", block):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
        net = re.search(r"\+ NET (\S+)", block).group(1).replace("\\", "")
        if layer and place:
            x = int(place.group(1)) / scale
            y = int(place.group(2)) / scale
            x0, y0, x1, y1 = (int(v) / scale for v in layer.groups()[1:])
            pins[name] = (net, layer.group(1), x + (x0 + x1) / 2, y + (y0 + y1) / 2)
        else:
            pins[name] = (net, None, None, None)

    nets = {}
    wire_layers = {}
    for block in re.findall(r"^\s*- (.*?);\s*$", section(text, "NETS"), re.S | re.M):
        # A routed DEF escapes brackets in net names, which the pins' NET fields don't
        name = block.split()[0].replace("\\", "")
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", block))

    special_layers = set()
    special_boxes = []
    special = section(text, "SPECIALNETS") if re.search(r"^SPECIALNETS", text, re.M) else ""
    wire = r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN|RING|COREWIRE) \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
    for layer, x0, y0, x1, y1 in re.findall(wire, special):
        special_layers.add(layer)
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        special_boxes.append((layer, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))

    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for kind, box in re.findall(r"- (PLACEMENT[^;]*?|LAYER[^;]*?) RECT (\([^;)]*\) \([^;)]*\))", section(text, "BLOCKAGES")):
            values = [int(v) / scale for v in re.findall(r"-?\d+", box)]
            blockages.append((kind.strip(), values))
    return die, rows, components, pins, nets, wire_layers, special_layers, special_boxes, blockages


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, blocks):
    """Share of a box covered by a set of boxes, sampled on a 40 by 40 grid."""
    x0, y0, x1, y1 = box
    hits = total = 0
    step_x = max((x1 - x0) / 40, 0.5)
    step_y = max((y1 - y0) / 40, 0.5)
    y = y0 + step_y / 2
    while y < y1:
        x = x0 + step_x / 2
        while x < x1:
            total += 1
            hits += any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocks)
            x += step_x
        y += step_y
    return hits / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=8, help="scan chains expected")
    parser.add_argument("--unstitched", action="store_true", help="accept scan data tied low before stitching")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}", flush=True)
    lefs = [os.environ.get("SC_LEF", "")] + os.environ.get("MACRO_LEFS", "").split()
    if not all(lefs) or not all(Path(p).is_file() for p in lefs):
        print("FAIL setup: SC_LEF and MACRO_LEFS must name readable LEF files")
        print("0 passed, 1 failed")
        return 1
    sizes = read_lef_sizes(lefs)
    die, rows, components, pins, nets, wire_layers, special_layers, special_boxes, blockages = read_def(args.def_file)

    # Check the L outline
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    is_l = len(die) == 6 and len(xs) == 3 and len(ys) == 3
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    notch_x, notch_y = (xs[1], ys[1]) if is_l else (None, None)
    notch_ok = is_l and (notch_x, ys[-1]) in die and (xs[0], notch_y) in die and (notch_x, notch_y) in die \
        and (xs[0], ys[-1]) not in die
    check("outline", notch_ok and abs(notch_x - width / 2) < 1 and abs(notch_y - height / 2) < 1,
          f"die {width:.2f} x {height:.2f} um, points {die}")
    if not notch_ok:
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1

    # Find the core of the L from the rows
    core_x0 = min(r[0] for r in rows)
    core_y0 = min(r[1] for r in rows)
    core_x1 = max(r[2] for r in rows)
    core_y1 = max(r[1] for r in rows) + 2.72
    margin_x, margin_y = core_x0, core_y0
    inner_x, inner_y = notch_x + margin_x, notch_y - margin_y
    core_area = (core_x1 - core_x0) * (inner_y - core_y0) + (core_x1 - inner_x) * (core_y1 - inner_y)
    core_boxes = [(core_x0, core_y0, core_x1, inner_y), (inner_x, inner_y, core_x1, core_y1)]

    def inside_core(box):
        return any(b[0] <= box[0] + 1e-6 and box[2] <= b[2] + 1e-6 and b[1] <= box[1] + 1e-6
                   and box[3] <= b[3] + 1e-6 for b in core_boxes)

    def edge_distance(box):
        """Least distance from a box to the core edges of the L."""
        x0, y0, x1, y1 = box
        distances = [x0 - core_x0, core_x1 - x1, y0 - core_y0]
        distances.append(core_y1 - y1 if x0 >= inner_x else inner_y - y1)
        if y1 > inner_y:
            distances.append(x0 - inner_x)
        return min(distances)

    # Check the notch
    notch = (0.0, notch_y, notch_x, ys[-1])
    rows_in_notch = [r for r in rows if r[1] + 2.72 > notch_y + 1e-6 and r[0] < notch_x - 1e-6]
    grid_in_notch = [b for b in special_boxes if overlap((min(b[1], b[3]), min(b[2], b[4]), max(b[1], b[3]) + 1e-3,
                                                          max(b[2], b[4]) + 1e-3), notch)]
    check("notch", not rows_in_notch and not grid_in_notch,
          f"{len(rows_in_notch)} rows and {len(grid_in_notch)} supply shapes in the notch")
    routed_layers = {"li1", "met1", "met2", "met3", "met4", "met5"}
    obstructed = {kind.split()[1] for kind, box in blockages if kind.startswith("LAYER")
                  and box[0] <= notch[0] + 1e-6 and box[2] >= notch[2] - 1e-6 and box[1] <= notch[1] + 0.5
                  and box[3] >= notch[3] - 1e-6}
    check("notch routing", routed_layers <= obstructed,
          f"layers obstructed over the notch: {sorted(obstructed)}")

    # Check utilization of the L
    missing = sorted({m for m, *_ in components.values() if m not in sizes})
    used = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values()
               if m in sizes and not re.search(r"__(fill|decap)_", m))
    utilization = used / core_area
    check("utilization", not missing and UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{utilization:.1%} of the L core ({core_area / 1e6:.3f} mm2), band {UTILIZATION[0]:.0%} to "
          f"{UTILIZATION[1]:.0%}" + (f", masters without a LEF size: {missing}" if missing else ""))

    # Check placement
    unplaced = [n for n, c in components.items() if c[1] is None]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[:3]}" if unplaced else ""))

    # Name the macros by role
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master in (HISTORY, SECTOR):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros[name] = (master, orient, (x, y, x + w, y + h))
    roles = {}
    for name, (master, orient, box) in macros.items():
        found = [(role, re.search(p, name)) for role, (p, _, _) in ROLES.items()]
        found = [(role, m) for role, m in found if m]
        if len(found) == 1 and master == ROLES[found[0][0]][1]:
            roles[(found[0][0], int(found[0][1].group(1) or 0))] = name
    expected = {(role, i) for role, (_, _, count) in ROLES.items() for i in range(count)}
    check("macro roles", set(roles) == expected and len(macros) == 10,
          f"{len(macros)} macros, roles found {len(roles)} of {len(expected)}")
    if set(roles) != expected:
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1

    # Check macro regions and orientations
    def quadrant(box):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return ("south" if cy < notch_y else "north") + ("west" if cx < notch_x else "east")

    wanted_quadrant = {"history": "southwest", "sector": "northeast", "merge": "northeast",
                       "coefficients": "southeast"}
    for role in ROLES:
        names = [roles[k] for k in sorted(roles) if k[0] == role]
        quadrants = {quadrant(macros[n][2]) for n in names}
        check(f"{role} region", quadrants == {wanted_quadrant[role]}, f"in {sorted(quadrants)}")

    for role in ("history", "sector"):
        names = [roles[(role, i)] for i in range(4)]
        bottoms = sorted({round(macros[n][2][1], 3) for n in names})
        lefts = sorted({round(macros[n][2][0], 3) for n in names})
        grid_ok = len(bottoms) == 2 and len(lefts) == 2
        wrong = [f"{n} {macros[n][1]}" for n in names
                 if macros[n][1] != ("N" if round(macros[n][2][1], 3) == bottoms[0] else "FS")]
        check(f"{role} block", grid_ok and not wrong,
              "2 x 2, lower row R0, upper row MX" if grid_ok and not wrong else f"rows {bottoms}, columns {lefts}, "
              f"wrong orientation: {wrong}")
    check("merge orientation", macros[roles[("merge", 0)]][1] == "FS", f"{macros[roles[('merge', 0)]][1]}, MX wanted")
    check("coefficients orientation", macros[roles[("coefficients", 0)]][1] == "N",
          f"{macros[roles[('coefficients', 0)]][1]}, R0 wanted")

    # Check keep-outs and channels
    for name, (_, _, box) in sorted(macros.items()):
        distance = edge_distance(box)
        check(f"keep-out {name}", inside_core(box) and distance >= EDGE_CHANNEL - 1e-6,
              f"{distance:.2f} um to the core edge, {EDGE_CHANNEL:g} wanted")
    names = sorted(macros)
    closest = []
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            box_a, box_b = macros[a][2], macros[b][2]
            gap_x = max(box_b[0] - box_a[2], box_a[0] - box_b[2])
            gap_y = max(box_b[1] - box_a[3], box_a[1] - box_b[3])
            closest.append((max(gap_x, gap_y), a, b))
    gap, a, b = min(closest)
    check("macro spacing", gap >= MACRO_GAP - 1e-6, f"closest pair {a} and {b} at {gap:.2f} um, {MACRO_GAP:g} wanted")
    off_grid = [n for n, (_, _, box) in macros.items()
                if min((box[3] - TOP_OFFSET) % TOP_GRID, TOP_GRID - (box[3] - TOP_OFFSET) % TOP_GRID) > 0.01]
    check("macro tops", not off_grid, f"tops {TOP_OFFSET:g} um above a multiple of {TOP_GRID:g} um"
          + (f", except {off_grid}" if off_grid else ""))

    # Check soft blockages over the block channels
    soft = [box for kind, box in blockages if kind.startswith("PLACEMENT") and "SOFT" in kind]
    for role in ("history", "sector"):
        boxes = [macros[roles[(role, i)]][2] for i in range(4)]
        column_gap = (boxes[0][2], min(b[1] for b in boxes), boxes[1][0], max(b[3] for b in boxes))
        middle = (boxes[0][0], boxes[0][3], boxes[1][2], boxes[2][1])
        mouth_w = (middle[0], middle[1], middle[0] + 30, middle[3])
        mouth_e = (middle[2] - 30, middle[1], middle[2], middle[3])
        shares = [covered(box, soft) for box in (column_gap, mouth_w, mouth_e)]
        check(f"{role} channel blockages", min(shares) >= 0.9,
              f"soft blockage over column gap {shares[0]:.0%}, middle channel mouths {shares[1]:.0%} and {shares[2]:.0%}")

    # Check that rows too short for a tap hold no cells
    row_cells = {}
    for name, (master, x, y, _) in components.items():
        if x is None or master in sizes and sizes[master][1] != 2.72:
            continue
        row_cells.setdefault(round(y, 3), []).append(x)
    slivers = 0
    for x0, y, x1 in rows:
        if x1 - x0 < MIN_TAPPED_ROW and any(x0 - 1e-6 <= x < x1 for x in row_cells.get(round(y, 3), [])):
            slivers += 1
    check("row slivers", slivers == 0, f"{slivers} rows under {MIN_TAPPED_ROW:g} um hold cells")

    # Check pin sides
    def side(name):
        _, layer, x, y = pins[name]
        if x is None:
            return "unplaced"
        if abs(y - notch_y) < 1.0 and x < notch_x:
            return "notch_south"
        if abs(x - xs[-1]) < 1.0:
            return "east" if y >= notch_y else "east_lower"
        if abs(y - ys[0]) < 1.0:
            return "south_east" if x >= notch_x else "south_west"
        return "other"

    groups = {"notch_south": [], "east": [], "south_east": []}
    for name in pins:
        if re.match(r"(stave_|clk_fe_out)", name):
            groups["notch_south"].append(name)
        elif name.startswith("beam_"):
            groups["east"].append(name)
        else:
            groups["south_east"].append(name)
    for wanted, members in groups.items():
        wrong = [n for n in members if side(n) != wanted]
        check(f"pins {wanted}", not wrong and members, f"{len(members)} pins" + (f", off side: {wrong[:5]}" if wrong else ""))
    stave_x = sorted(pins[n][2] for n in groups["notch_south"] if n != "clk_fe_out")
    if "clk_fe_out" in pins and stave_x:
        below = sum(x < pins["clk_fe_out"][2] for x in stave_x)
        check("clk_fe_out", abs(2 * below - len(stave_x)) <= 1, f"{below} of {len(stave_x)} stave pins to its west")
    layers = {pins[n][1] for n in pins}
    check("pin layers", layers <= SIGNAL_PIN_LAYERS, f"{sorted(str(v) for v in layers)}")

    clock_cells = [c for n, c in components.items() if n.startswith("u_clock_reset") and c[1] is not None]
    if clock_cells:
        clock_x = sum(c[1] for c in clock_cells) / len(clock_cells)
        clock_y = sum(c[2] for c in clock_cells) / len(clock_cells)
        reach = max(abs(pins[n][2] - clock_x) for n in ("clk_bp", "scan_clk"))
        check("clock pins", reach <= CLOCK_PIN_REACH,
              f"clk_bp and scan_clk within {reach:.1f} um of the clock unit's x ({clock_x:.1f}); "
              f"unit {abs(clock_x - notch_x):.0f} um east and {abs(notch_y - clock_y):.0f} um south of the inner corner")
    else:
        check("clock pins", False, "no clock unit cells (u_clock_reset*)")

    # Check routing and grid layers
    signal_layers = set().union(*wire_layers.values()) if wire_layers else set()
    check("signal wires", signal_layers <= {"li1", "met1", "met2", "met3", "met4"},
          f"routed layers {sorted(signal_layers) or 'none yet'}")
    check("grid layers", special_layers and special_layers <= GRID_LAYERS, f"supply wires on {sorted(special_layers)}")
    settings = {path: (ROOT / path).read_text() for path in ("flow/place.tcl", "flow/route_check.tcl", "flow/pdn.tcl")}
    layer_ranges = re.findall(r"set_routing_layers -signal (\S+) -clock (\S+)", settings["flow/place.tcl"]
                              + settings["flow/route_check.tcl"])
    check("routing layer settings", len(layer_ranges) == 2 and all(s == "met1-met4" and c.endswith("-met4")
                                                                    for s, c in layer_ranges),
          f"signal and clock ranges {layer_ranges}")
    stripes = set(re.findall(r"add_pdn_stripe .*?-layer (\w+)", settings["flow/pdn.tcl"]))
    grid_pins = re.findall(r"define_pdn_grid .*?-pins (\w+)", settings["flow/pdn.tcl"])
    check("grid settings", stripes == GRID_LAYERS and grid_pins == ["met5"],
          f"stripes on {sorted(stripes)}, supply pins on {grid_pins}")

    # Check scan flip-flops
    pin_net = {}
    for net, members in nets.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
    port_net = {name: pins[name][0] for name in pins}
    driver = {}
    loads = {}
    for net, members in nets.items():
        for instance, pin in members:
            if instance == "PIN":
                continue
            master = components.get(instance, ("",))[0]
            if pin in ("X", "Y", "Q", "LO", "HI", "GCLK"):
                driver[net] = (instance, master)
            else:
                loads.setdefault(net, []).append((instance, pin))
    # Follow the scan_en tree through buffers and inverters, keeping the polarity
    polarity = {port_net.get("scan_en"): 0}
    frontier = list(polarity)
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            master = components[instance][0]
            if pin != "A":
                continue
            if PASS_THROUGH.match(master):
                out, flip = pin_net.get((instance, "X")), 0
            elif INVERTER.match(master):
                out, flip = pin_net.get((instance, "Y")), 1
            else:
                continue
            if out and out not in polarity:
                polarity[out] = polarity[net] ^ flip
                frontier.append(out)
    scan_en_nets = {net for net, inverted in polarity.items() if not inverted}
    # After the clock tree the port reaches the dividers through buffers
    port_clocks = {port_net.get("clk_bp")}
    frontier = list(port_clocks)
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            if pin == "A" and (PASS_THROUGH.match(components[instance][0]) or INVERTER.match(components[instance][0])):
                out = pin_net.get((instance, "X")) or pin_net.get((instance, "Y"))
                if out and out not in port_clocks:
                    port_clocks.add(out)
                    frontier.append(out)
    plain, off_enable, scan_flops, port_clocked = [], [], [], []
    for name, (master, *_) in components.items():
        if re.search(r"__s(e)?df\w+$", master):
            scan_flops.append(name)
            if pin_net.get((name, "SCE")) not in scan_en_nets:
                off_enable.append(name)
        elif re.search(r"__e?df\w+$", master):
            if pin_net.get((name, "CLK")) in port_clocks:
                port_clocked.append(name)
            else:
                plain.append(name)
    check("scan flops", scan_flops and not plain,
          f"{len(scan_flops)} scan flops, {len(plain)} plain flops off the port clock"
          + (f" such as {plain[:3]}" if plain else "") + f", {len(port_clocked)} on the clk_bp port")
    check("scan enable", scan_flops and not off_enable,
          f"{len(off_enable)} scan flops with SCE off the scan_en tree" + (f" such as {off_enable[:3]}" if off_enable else ""))

    # Check scan chains
    tied = [n for n in scan_flops if driver.get(pin_net.get((n, "SCD")), ("", ""))[1].endswith("conb_1")]
    if tied and len(tied) == len(scan_flops):
        check("scan chains", args.unstitched, f"scan data of all {len(tied)} scan flops tied low, chains not stitched")
    else:
        scd_of = {}
        for name in scan_flops:
            scd_of.setdefault(pin_net.get((name, "SCD")), []).append(name)
        lengths = []
        seen = set()
        broken = []
        def next_hop(net, index):
            """Follow buffers, inverter pairs and lockup latches from a net to the next scan input or the
            scan output, counting the latches passed. A stage reached through an odd number of
            inverters is not a next stage."""
            frontier, visited, found = [(net, 0, 0)], {net}, []
            while frontier:
                current, latches, inverted = frontier.pop()
                if inverted % 2 == 0:
                    if current == port_net.get(f"scan_out[{index}]"):
                        found.append(("out", None, latches))
                    found += [("flop", flop, latches) for flop in scd_of.get(current, [])]
                for instance, pin in loads.get(current, []):
                    master = components[instance][0]
                    if (PASS_THROUGH.match(master) and pin == "A") or (LOCKUP.match(master) and pin == "D") \
                            or (INVERTER.match(master) and pin == "A"):
                        out = pin_net.get((instance, "X")) or pin_net.get((instance, "Q")) or pin_net.get((instance, "Y"))
                        if out and out not in visited:
                            visited.add(out)
                            frontier.append((out, latches + (pin == "D"), inverted + bool(INVERTER.match(master))))
            return found

        def clock_root(flop):
            """The test mux at the root of a flop's clock, through clock gates and buffers."""
            net = pin_net.get((flop, "CLK"))
            for _ in range(100):
                instance, master = driver.get(net, (None, ""))
                mux = CLOCK_MUX.search(instance or "")
                if mux and "mux2" in master:
                    return mux.group(1)
                if CLOCK_GATE.match(master):
                    net = pin_net.get((instance, "CLK"))
                elif PASS_THROUGH.match(master) or INVERTER.match(master):
                    net = pin_net.get((instance, "A"))
                else:
                    return None
            return None

        # Check lockup latches and chain ends
        lockup_faults = []
        end_faults = []

        for index in range(args.chains):
            net = port_net.get(f"scan_in[{index}]")
            length = 0
            previous = None
            while True:
                found = next_hop(net, index) if net else []
                if len(found) != 1:
                    broken.append(f"chain {index} has {len(found)} next stages after net {net}")
                    break
                kind, flop, latches = found[0]
                trees = {clock_root(previous), clock_root(flop)} if previous and flop else set()
                if None in trees:
                    lockup_faults.append(f"no test mux on the clock of {previous} or {flop}")
                elif latches != (len(trees) == 2):
                    lockup_faults.append(f"chain {index}: {latches} lockup latches after {previous or 'scan_in'}")
                elif "hclk" in trees and len(trees) == 2 and "bp" not in trees:
                    lockup_faults.append(f"chain {index} passes between the {' and '.join(sorted(trees))} trees")
                if kind == "out":
                    if previous and "first_stage" in previous:
                        end_faults.append(f"chain {index} ends on {previous}")
                    break
                previous = flop
                if flop in seen:
                    broken.append(f"chain {index} revisits {flop}")
                    break
                seen.add(flop)
                length += 1
                net = pin_net.get((flop, "Q")) or pin_net.get((flop, "Q_N"))
            lengths.append(length)
        missing_flops = len(scan_flops) - len(seen)
        spread = max(lengths) - min(lengths) if lengths else 0
        check("scan chains", not broken and missing_flops == 0 and spread <= max(1, 0.01 * sum(lengths) / len(lengths)),
              f"lengths {lengths}, {missing_flops} scan flops on no chain" + (f", {broken[:3]}" if broken else ""))
        lockups = sum(1 for master, *_ in components.values() if LOCKUP.match(master))
        check("scan lockups", not broken and not lockup_faults,
              f"{lockups} lockup latches, {len(lockup_faults)} faults" + (f": {lockup_faults[:3]}" if lockup_faults else ""))
        check("scan chain ends", not broken and not end_faults,
              "no chain ends on a synchronizer's first stage" if not end_faults else f"{end_faults[:3]}")

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        results.append(False)
        print(f"FAIL check_floorplan: cannot read the design: {error!r}")
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        sys.exit(1)
