#!/usr/bin/env python3
# Floorplan of swath_bp

import argparse
import re
import sys

# Site and row grid
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = 2 * ROW_HEIGHT

# Channels around macros
EDGE_CHANNEL = 25.0
MACRO_GAP = 60.0
SW_WEST = 33.0
SW_SOUTH = 40.0
HISTORY_MIDDLE = 150.0
NE_WEST = 33.0
NE_NORTH = 40.0
NE_EAST = 33.0
SECTOR_SOUTH = 40.0
SECTOR_MIDDLE = 160.0
SECTOR_COLUMN_GAP = 100.0
SECTOR_EAST_BAND = 60.0
SE_SOUTH = 200.0
INGEST_STRIP = 60.0

# Utilization of the L, with the cell area after scan and room for the tree
# The half height of the outline was sized at this utilization from the
# first synthesis at five lanes, and is frozen since the RTL freeze.
UTILIZATION = 0.46
FROZEN_HALF_HEIGHT = 1128.80
CELL_AREA_PLAN = 0.6e6
TREE_AND_REPAIR = 0.05

# Macro edges sit just inside the router's 6.9 um grid cells, so the cells
# along a macro edge stay mostly free; tops 0.8 um above a grid line routed
GCELL = 6.9
TOP_OFFSET = 0.8

# Pin pitches on met2 and met3 tracks
MET2_PITCH = 0.46
MET2_OFFSET = 0.23
MET3_PITCH = 0.68
MET3_OFFSET = 0.34
PIN_STEP_MET2 = 20 * MET2_PITCH
PIN_STEP_MET3 = 14 * MET3_PITCH
MET2_PIN = (0.28, 1.0)
NOTCH_PIN_INSET = 0.28
MET3_PIN = (1.0, 0.3)

CLOCK_UNIT_SIZE = 120.0

HISTORY_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SECTOR_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"


def snap_up(value, step):
    return step * -(-round(value / step, 6) // 1)


def top_on_grid(bottom, height):
    """Raise a macro until its top edge lies on the routing grid."""
    top = bottom + height
    grid_top = GCELL * -(-(top - TOP_OFFSET) // GCELL) + TOP_OFFSET
    return round(grid_top - height, 3)


def left_on_grid(left, width):
    """Move a macro right until both side edges sit just inside grid cells."""
    remainder = round(width * 1000) % round(GCELL * 1000) / 1000
    inset = snap_up((remainder + SITE_WIDTH) / 2, SITE_WIDTH)
    return round(GCELL * -(-(left + inset) // GCELL) - inset, 3)


def read_objects(path):
    macros, ports, cell_area = [], [], None
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "macro":
                macros.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif fields[0] == "port":
                ports.append((fields[1], fields[2]))
            elif fields[0] == "cells":
                cell_area = float(fields[1])
            else:
                sys.exit(f"floorplan: unreadable line: {line.strip()}")
    if cell_area is None:
        sys.exit("floorplan: no cell area in the listing")
    return macros, ports, cell_area


def find_roles(macros):
    """Name each macro by its role; wrappers may add levels to the path."""
    patterns = {
        "history": (r"history_(\d)", HISTORY_MASTER, 4),
        "sector": (r"sector_(\d)", SECTOR_MASTER, 4),
        "coefficients": (r"coefficients()", HISTORY_MASTER, 1),
        "merge": (r"merge()", HISTORY_MASTER, 1),
    }
    roles = {}
    sizes = {}
    for name, master, width, height in macros:
        sizes[master] = (width, height)
        found = [(role, re.search(pattern, name)) for role, (pattern, _, _) in patterns.items()]
        found = [(role, match) for role, match in found if match]
        if len(found) != 1:
            sys.exit(f"floorplan: no single role for macro {name}")
        role, match = found[0]
        if master != patterns[role][1]:
            sys.exit(f"floorplan: macro {name} is {master}, expected {patterns[role][1]}")
        key = (role, int(match.group(1)) if match.group(1) else 0)
        if key in roles:
            sys.exit(f"floorplan: macros {roles[key]} and {name} share role {key}")
        roles[key] = name
    for role, (_, _, count) in patterns.items():
        for index in range(count):
            if (role, index) not in roles:
                sys.exit(f"floorplan: no macro for {role} {index}")
    if len(roles) != len(macros):
        sys.exit("floorplan: macros without a role")
    return roles, sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("objects")
    parser.add_argument("plan")
    args = parser.parse_args()

    macros, ports, netlist_area = read_objects(args.objects)
    cell_area = netlist_area * (1 + TREE_AND_REPAIR)
    roles, sizes = find_roles(macros)
    big_w, big_h = sizes[HISTORY_MASTER]
    small_w, small_h = sizes[SECTOR_MASTER]
    macro_area = sum(w * h for _, _, w, h in macros)

    # Size the half width from the widest quadrant
    history_x0 = left_on_grid(MARGIN_X + SW_WEST, big_w)
    history_x1 = left_on_grid(history_x0 + big_w + MACRO_GAP, big_w)
    half_width = snap_up(history_x1 + big_w + EDGE_CHANNEL, SITE_WIDTH)
    while True:
        sector_x0 = left_on_grid(half_width + MARGIN_X + NE_WEST, small_w)
        sector_x1 = left_on_grid(sector_x0 + small_w + SECTOR_COLUMN_GAP, small_w)
        merge_x = left_on_grid(sector_x1 + small_w + MACRO_GAP, big_w)
        if merge_x + big_w + NE_EAST + MARGIN_X <= 2 * half_width:
            break
        half_width = round(half_width + SITE_WIDTH, 3)
    width = round(2 * half_width, 3)
    sums = {
        "southwest": [MARGIN_X, history_x0 - MARGIN_X, big_w, history_x1 - history_x0 - big_w, big_w,
                      half_width - history_x1 - big_w],
        "northeast": [MARGIN_X, sector_x0 - half_width - MARGIN_X, small_w, sector_x1 - sector_x0 - small_w, small_w,
                      merge_x - sector_x1 - small_w, big_w, width - MARGIN_X - merge_x - big_w, MARGIN_X],
    }

    # Size the height from the utilization of the L, unless a quadrant needs more
    core_area = (macro_area + cell_area) / UTILIZATION
    half_height = (core_area + 2 * MARGIN_Y * (width - 2 * MARGIN_X)) / (1.5 * width - 4 * MARGIN_X)
    stacks = {
        "southwest": 2 * MARGIN_Y + SW_SOUTH + 2 * big_h + HISTORY_MIDDLE + INGEST_STRIP + 2 * GCELL,
        "northeast": MARGIN_Y + SECTOR_SOUTH + 2 * small_h + SECTOR_MIDDLE + EDGE_CHANNEL + 2 * GCELL,
    }
    if max(stacks.values()) > half_height:
        print(f"floorplan: the {max(stacks, key=stacks.get)} stack sets the height, not the utilization")
        half_height = max(stacks.values())
    rows = -(-(half_height - 2 * MARGIN_Y) // ROW_HEIGHT)
    sized_height = round(2 * (rows * ROW_HEIGHT + 2 * MARGIN_Y), 3)

    # Keep the outline of the RTL freeze
    # The sizing above gave this height from the first synthesis, and the
    # outline then became a limit. Later netlists keep it, so the utilization
    # moves a little instead, within the floorplan check's band.
    if max(stacks.values()) > FROZEN_HALF_HEIGHT:
        sys.exit(f"floorplan: the {max(stacks, key=stacks.get)} stack needs {max(stacks.values()):.2f} um, over the "
                 f"frozen half height {FROZEN_HALF_HEIGHT:.2f} um")
    half_height = FROZEN_HALF_HEIGHT
    height = round(2 * half_height, 3)
    print(f"floorplan: frozen height {height:.2f} um, against {sized_height:.2f} um at "
          f"{UTILIZATION:.0%} for this netlist")

    die = [(0, 0), (width, 0), (width, height), (half_width, height), (half_width, half_height), (0, half_height)]
    core = [(MARGIN_X, MARGIN_Y), (width - MARGIN_X, MARGIN_Y), (width - MARGIN_X, height - MARGIN_Y),
            (half_width + MARGIN_X, height - MARGIN_Y), (half_width + MARGIN_X, half_height - MARGIN_Y),
            (MARGIN_X, half_height - MARGIN_Y)]
    core_area = ((width - 2 * MARGIN_X) * (half_height - 2 * MARGIN_Y)
                 + (half_width - 2 * MARGIN_X) * half_height)

    places = []

    # Place the history banks, read edges facing the middle channel
    history_y0 = top_on_grid(MARGIN_Y + SW_SOUTH, big_h)
    history_y1 = top_on_grid(history_y0 + big_h + HISTORY_MIDDLE, big_h)
    places += [(roles[("history", 0)], history_x0, history_y0, "R0"),
               (roles[("history", 1)], history_x1, history_y0, "R0"),
               (roles[("history", 2)], history_x0, history_y1, "MX"),
               (roles[("history", 3)], history_x1, history_y1, "MX")]
    ingest_strip = half_height - MARGIN_Y - (history_y1 + big_h)

    # Place the sector banks above the inner corner, crossbar channel between the rows
    sector_y0 = top_on_grid(half_height + SECTOR_SOUTH, small_h)
    sector_y1 = top_on_grid(sector_y0 + small_h + SECTOR_MIDDLE, small_h)
    places += [(roles[("sector", 0)], sector_x0, sector_y0, "R0"),
               (roles[("sector", 1)], sector_x1, sector_y0, "R0"),
               (roles[("sector", 2)], sector_x0, sector_y1, "MX"),
               (roles[("sector", 3)], sector_x1, sector_y1, "MX")]

    # Place the merge buffer in the northeast corner, read port facing the output registers below
    merge_y = top_on_grid(height - MARGIN_Y - NE_NORTH - big_h - GCELL, big_h)
    places.append((roles[("merge", 0)], merge_x, merge_y, "MX"))

    # Place the coefficient macro in the middle of the filter quadrant
    coefficients_x = left_on_grid(half_width + (half_width - MARGIN_X - big_w) / 2, big_w)
    coefficients_y = top_on_grid(MARGIN_Y + SE_SOUTH, big_h)
    places.append((roles[("coefficients", 0)], coefficients_x, coefficients_y, "R0"))

    master_of = {name: master for name, master, _, _ in macros}
    boxes = {name: (x, y, x + sizes[master_of[name]][0], y + sizes[master_of[name]][1])
             for name, x, y, _ in places}

    # Soft blockages over channel mouths and side channels
    history_top = history_y1 + big_h
    history_right = history_x1 + big_w
    sector_top = sector_y1 + small_h
    sector_right = sector_x1 + small_w
    soft = [
        # history column gap, full height
        (history_x0 + big_w, history_y0, history_x1, history_top),
        # history middle channel, west mouth
        (MARGIN_X, history_y0 + big_h, history_x0 + HISTORY_MIDDLE / 2, history_y1),
        # history middle channel, east mouth
        (history_right - HISTORY_MIDDLE / 2, history_y0 + big_h, history_right + EDGE_CHANNEL, history_y1),
        # history west and south channels
        (MARGIN_X, MARGIN_Y, history_x0, history_top),
        (MARGIN_X, MARGIN_Y, history_right + EDGE_CHANNEL, history_y0),
        # sector column gap, full height
        (sector_x0 + small_w, sector_y0, sector_x1, sector_top),
        # sector middle channel, west and east mouths
        (half_width + MARGIN_X, sector_y0 + small_h, sector_x0 + SECTOR_MIDDLE / 2, sector_y1),
        (sector_right - SECTOR_MIDDLE / 2, sector_y0 + small_h, sector_right + EDGE_CHANNEL, sector_y1),
        # sector west channel along the notch
        (half_width + MARGIN_X, sector_y0, sector_x0, sector_top),
        # merge east and north channels
        (merge_x + big_w, merge_y, width - MARGIN_X, height - MARGIN_Y),
        (merge_x, merge_y + big_h, width - MARGIN_X, height - MARGIN_Y),
    ]

    # Keep a pin-access band clear of cells on every macro side
    core_boxes = [(MARGIN_X, MARGIN_Y, width - MARGIN_X, half_height - MARGIN_Y),
                  (half_width + MARGIN_X, half_height - MARGIN_Y, width - MARGIN_X, height - MARGIN_Y)]
    # The sector block's east side gets a wider band, since the upper row's
    # writes pass it going north while the crossbar fans out to the lanes.
    sector_names = {roles[("sector", i)] for i in range(4)}
    for name, (x0, y0, x1, y1) in boxes.items():
        east = SECTOR_EAST_BAND if name in sector_names else EDGE_CHANNEL
        bands = [(x0 - EDGE_CHANNEL, y0 - EDGE_CHANNEL, x0, y1 + EDGE_CHANNEL),
                 (x1, y0 - EDGE_CHANNEL, x1 + east, y1 + EDGE_CHANNEL),
                 (x0, y0 - EDGE_CHANNEL, x1, y0), (x0, y1, x1, y1 + EDGE_CHANNEL)]
        for band in bands:
            for core_box in core_boxes:
                piece = (max(band[0], core_box[0]), max(band[1], core_box[1]),
                         min(band[2], core_box[2]), min(band[3], core_box[3]))
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    soft.append(piece)
    soft = [tuple(round(v, 3) for v in box) for box in soft]

    # Place the clock unit near the inner corner, at the centroid of the free area
    moment_x = moment_y = total = 0.0
    for sign, group in ((1, core_boxes), (-1, list(boxes.values()))):
        for x0, y0, x1, y1 in group:
            area = (x1 - x0) * (y1 - y0)
            total += sign * area
            moment_x += sign * area * (x0 + x1) / 2
            moment_y += sign * area * (y0 + y1) / 2
    centroid = (moment_x / total, moment_y / total)
    clock_x = max(centroid[0], half_width + MARGIN_X + CLOCK_UNIT_SIZE / 2)
    clock_y = min(centroid[1], half_height - MARGIN_Y - CLOCK_UNIT_SIZE / 2)
    clock_box = tuple(round(v, 3) for v in (clock_x - CLOCK_UNIT_SIZE / 2, clock_y - CLOCK_UNIT_SIZE / 2,
                                            clock_x + CLOCK_UNIT_SIZE / 2, clock_y + CLOCK_UNIT_SIZE / 2))
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 < clock_box[2] and clock_box[0] < x1 and y0 < clock_box[3] and clock_box[1] < y1:
            sys.exit(f"floorplan: clock unit box overlaps {name}")

    # Sort the ports into groups
    names = [name for name, _ in ports]

    def bus(base):
        members = [n for n in names if n == base or re.fullmatch(re.escape(base) + r"\[\d+\]", n)]
        return sorted(members, key=lambda n: int(re.search(r"\[(\d+)\]", n).group(1)) if "[" in n else 0)

    stave = bus("stave_valid") + bus("stave_ready") + bus("stave_period") + bus("stave_index") + bus("stave_data")
    half = len(stave) // 2
    ingest_pins = stave[:half] + ["clk_fe_out"] + stave[half:]
    beam_pins = (bus("beam_valid") + bus("beam_ready") + bus("beam_index") + bus("beam_ping") + bus("beam_data"))
    clock_pins = ["clk_bp", "scan_clk"]
    south_pins = (bus("rst_bp_n") + bus("test_mode") + bus("scan_en") + bus("scan_in") + bus("scan_out")
                  + bus("HCLK") + bus("HRESETn") + bus("HSEL") + bus("HTRANS") + bus("HWRITE") + bus("HSIZE")
                  + bus("HREADY") + bus("HADDR") + bus("HWDATA") + bus("HREADYOUT") + bus("HRESP")
                  + bus("HRDATA") + bus("irq"))
    grouped = ingest_pins + beam_pins + clock_pins + south_pins
    missing = sorted(set(names) - set(grouped))
    extra = sorted(set(grouped) - set(names))
    if missing or extra or len(grouped) != len(set(grouped)):
        sys.exit(f"floorplan: ports without a side {missing}, unknown {extra}")

    pins = []

    def row_of_pins(group, start, step, offset, pitch, edge, layer, fixed):
        """Spread a group along one edge, each pin on a track."""
        for index, name in enumerate(group):
            along = round(offset + pitch * round((start + index * step - offset) / pitch), 3)
            pins.append((name, layer, along, fixed, edge))

    # Place the ingest pins on the notch's south edge, above the history banks
    ingest_centre = (history_x0 + history_right) / 2
    row_of_pins(ingest_pins, ingest_centre - PIN_STEP_MET2 * (len(ingest_pins) - 1) / 2, PIN_STEP_MET2,
                MET2_OFFSET, MET2_PITCH, "notch_south", "met2", half_height)

    # Place the beam pins on the east edge, just below the merge buffer
    beam_top = merge_y - 30.0
    row_of_pins(beam_pins, beam_top - PIN_STEP_MET3 * (len(beam_pins) - 1), PIN_STEP_MET3,
                MET3_OFFSET, MET3_PITCH, "east", "met3", width)

    # Place the clock pins below the clock unit, the rest east of them
    row_of_pins(clock_pins, clock_x - PIN_STEP_MET2 / 2, PIN_STEP_MET2, MET2_OFFSET, MET2_PITCH,
                "south", "met2", 0.0)
    row_of_pins(south_pins, clock_x + 8 * PIN_STEP_MET2, PIN_STEP_MET2, MET2_OFFSET, MET2_PITCH,
                "south", "met2", 0.0)

    # Report the sums
    print(f"floorplan: die {width:.2f} x {height:.2f} um, notch {half_width:.2f} x {half_height:.2f} um")
    for quadrant, parts in sums.items():
        print(f"floorplan: {quadrant} width sum " + " + ".join(f"{p:.2f}" for p in parts) + f" = {sum(parts):.2f}")
    print(f"floorplan: southwest height sum {MARGIN_Y:g} + {history_y0 - MARGIN_Y:.2f} + {big_h:g} + "
          f"{history_y1 - history_y0 - big_h:.2f} + {big_h:g} + {ingest_strip:.2f} + {MARGIN_Y:g} = {half_height:.2f}")
    print(f"floorplan: northeast height sum {sector_y0 - half_height:.2f} + {small_h:g} + "
          f"{sector_y1 - sector_y0 - small_h:.2f} + {small_h:g} + {height - MARGIN_Y - sector_top:.2f} + "
          f"{MARGIN_Y:g} = {half_height:.2f}")
    print(f"floorplan: core {core_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, cells after scan "
          f"{netlist_area / 1e6:.3f} mm2 and {cell_area / 1e6:.3f} mm2 with the tree (plan "
          f"{CELL_AREA_PLAN / 1e6:.3f}), utilization {(macro_area + cell_area) / core_area:.1%}")
    print(f"floorplan: clock unit at {clock_x:.1f} {clock_y:.1f}, free-area centroid "
          f"{centroid[0]:.1f} {centroid[1]:.1f}, inner corner {half_width:.1f} {half_height:.1f}")
    for name, x, y, orient in places:
        print(f"floorplan: {name} at {x:.3f} {y:.3f} {orient}")

    # Write the plan as Tcl data
    def points(polygon):
        return " ".join(f"{x:g} {y:g}" for x, y in polygon)

    with open(args.plan, "w") as plan:
        plan.write("# Floorplan data, written by flow/floorplan.py\n")
        plan.write(f"set die_polygon {{{points(die)}}}\n")
        plan.write(f"set core_polygon {{{points(core)}}}\n")
        plan.write("set macro_places {\n")
        for name, x, y, orient in places:
            plan.write(f"  {{{{{name}}} {x:.3f} {y:.3f} {orient}}}\n")
        plan.write("}\n")
        plan.write("set soft_blockages {\n")
        for box in soft:
            plan.write(f"  {{{' '.join(f'{v:g}' for v in box)}}}\n")
        plan.write("}\n")
        plan.write(f"set clock_unit_box {{{' '.join(f'{v:g}' for v in clock_box)}}}\n")
        plan.write("set pin_places {\n")
        for name, layer, along, fixed, edge in pins:
            # Centre each pin half its length inside the edge
            # The router counts the notch as metal wider than 3 um, which met2
            # must clear by 0.28 um, so the notch pins stand that far inside
            # its edge. The front end's wires reach them across that gap.
            if edge == "east":
                size, x, y = MET3_PIN, fixed - MET3_PIN[0] / 2, along
            elif edge == "south":
                size, x, y = MET2_PIN, along, fixed + MET2_PIN[1] / 2
            else:
                size, x, y = MET2_PIN, along, fixed - MET2_PIN[1] / 2 - NOTCH_PIN_INSET
            plan.write(f"  {{{{{name}}} {layer} {x:g} {y:g} {size[0]:g} {size[1]:g} {edge}}}\n")
        plan.write("}\n")
    print(f"floorplan: wrote {args.plan}")


if __name__ == "__main__":
    main()
