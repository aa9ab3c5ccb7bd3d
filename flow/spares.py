#!/usr/bin/env python3
# Spare cell plan of swath_bp

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
SAMPLE_STEP = 5.0
CELL_GAP = 2 * SITE_WIDTH
GROUP_WIDTH = 30.0
CLUSTER_WIDTH = 60.0


def read_objects(path):
    objects = {"row": [], "blockage": [], "macro": [], "register": [], "unit_cell": [], "cell": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        if kind == "row":
            objects["row"].append((*map(float, fields[1:5]), fields[5]))
        elif kind in ("blockage", "macro"):
            objects[kind].append(tuple(map(float, fields[1:5])))
        elif kind == "register":
            objects["register"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif kind == "clock_unit":
            objects["clock_unit"] = (float(fields[1]), float(fields[2]))
        elif kind == "unit_cell":
            objects["unit_cell"].append((fields[1], float(fields[2]), float(fields[3])))
        elif kind == "cell":
            objects["cell"].append((float(fields[1]), float(fields[2])))
        else:
            raise ValueError(f"unknown object line: {line}")
    for kind in ("row", "register", "unit_cell", "cell"):
        if not objects[kind]:
            raise ValueError(f"no {kind} in {path}")
    return objects


def read_widths(lef):
    widths = {}
    text = Path(lef).read_text()
    for block in re.split(r"^MACRO\s+", text, flags=re.M)[1:]:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", block, re.M)
        if size:
            widths[block.split()[0].removeprefix("sky130_fd_sc_hd__")] = float(size.group(1))
    return widths


class RowMap:
    """Free row area: inside a row, outside every placement blockage and macro."""

    def __init__(self, objects):
        self.rows = {}
        for x0, y0, x1, y1, orient in objects["row"]:
            self.rows.setdefault(round(y0, 3), []).append((x0, x1, orient))
        self.row_ys = sorted(self.rows)
        self.macros = objects["macro"]
        self.keepouts = objects["blockage"] + objects["macro"]
        self.x_min = min(row[0] for row in objects["row"])
        self.y_min = min(row[1] for row in objects["row"])
        self.x_max = max(row[2] for row in objects["row"])
        self.y_max = max(row[3] for row in objects["row"])

    def row_at(self, x, y):
        index = int((y - self.y_min) // ROW_HEIGHT)
        if index < 0 or index >= len(self.row_ys):
            return None
        row_y = self.row_ys[index]
        if not row_y <= y < row_y + ROW_HEIGHT:
            return None
        for x0, x1, orient in self.rows[row_y]:
            if x0 <= x < x1:
                return row_y, x0, x1, orient
        return None

    def free(self, x, y, width=0.0, ignore_blockages=False):
        row = self.row_at(x, y)
        if row is None or x + width > row[2]:
            return False
        keepouts = self.macros if ignore_blockages else self.keepouts
        return not any(bx0 < x + width and x < bx1 and by0 <= y < by1 for bx0, by0, bx1, by1 in keepouts)

    def samples(self, x0, y0, x1, y1, step=SAMPLE_STEP, ignore_blockages=False):
        y = y0 + step / 2
        while y < y1:
            x = x0 + step / 2
            while x < x1:
                yield x, y, self.free(x, y, ignore_blockages=ignore_blockages)
                x += step
            y += step


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def kmeans(points, count):
    ordered = sorted(points)
    seeds = [ordered[int((i + 0.5) * len(ordered) / count)] for i in range(count)]
    for _ in range(20):
        groups = [[] for _ in seeds]
        for point in ordered:
            best = min(range(len(seeds)), key=lambda i: manhattan(point, seeds[i]))
            groups[best].append(point)
        seeds = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) if g else s
                 for g, s in zip(groups, seeds)]
    return [(seed, len(group)) for seed, group in zip(seeds, groups) if group]


def nearest_free(rows, point, avoid=None, ignore_blockages=False):
    """Nearest free sample to a point, on rings of growing radius."""
    for radius in range(0, 400, int(SAMPLE_STEP)):
        best = None
        steps = max(1, int(2 * radius / SAMPLE_STEP))
        for i in range(-steps, steps + 1):
            for j in range(-steps, steps + 1):
                if max(abs(i), abs(j)) != steps and radius:
                    continue
                x = point[0] + i * SAMPLE_STEP / 2
                y = point[1] + j * SAMPLE_STEP / 2
                if rows.free(x, y, ignore_blockages=ignore_blockages) and (avoid is None or avoid(x, y)):
                    distance = manhattan(point, (x, y))
                    if best is None or distance < best[0]:
                        best = (distance, x, y)
        if best:
            return best[1], best[2]
    raise ValueError(f"no free row near ({point[0]:.0f}, {point[1]:.0f})")


def lay_out(rows, widths, point, cells, block_width, ignore_blockages=False):
    """Place cells side by side in rows around a point, skipping keep-outs."""
    row = rows.row_at(*point)
    placed = []
    offsets = [0]
    for step in range(1, 200):
        offsets += [step, -step]
    queue = list(cells)
    for offset in offsets:
        if not queue:
            break
        y = row[0] + offset * ROW_HEIGHT
        found = rows.row_at(point[0], y + ROW_HEIGHT / 2)
        if found is None:
            continue
        orient = found[3]
        x = point[0] - block_width / 2
        x = found[1] + round((x - found[1]) / SITE_WIDTH) * SITE_WIDTH
        end = x + block_width
        while queue and x < end:
            width = widths[queue[0][1]]
            if rows.free(x, y + ROW_HEIGHT / 2, width, ignore_blockages):
                name, master = queue.pop(0)
                placed.append((name, master, round(x, 3), round(y, 3), orient))
                x += width + CELL_GAP
            else:
                x += SITE_WIDTH
    if queue:
        raise ValueError(f"no room for {len(queue)} spares near ({point[0]:.0f}, {point[1]:.0f})")
    return placed


def group_cells(group, cells, tie_count=1):
    """Names of a group's cells, its ties first."""
    names = []
    counters = {}
    for master, count in sorted(cells, key=lambda cell: cell[0] != "conb_1"):
        for _ in range(count):
            index = counters.get(master, 0)
            counters[master] = index + 1
            names.append((f"spare_{group}_{master}_{index}", master))
    return names


def main():
    parser = argparse.ArgumentParser(description="Plan the spare cells from the placed objects")
    parser.add_argument("--objects", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = tomllib.loads(Path(args.plan).read_text())
    objects = read_objects(args.objects)
    widths = read_widths(args.lef)
    rows = RowMap(objects)
    unit_x, unit_y = objects["clock_unit"]
    entries = []
    report = []

    # Choose the grid tiles with enough free rows
    pitch = plan["group"]["pitch_um"]
    clear = plan["group"]["clear_of_clock_unit_um"]
    radius = plan["group"]["clock"]["radius_um"]
    needed = plan["group"]["clock"]["min_registers"]
    registers = objects["register"]
    ungated_bp = [(x, y) for clock, gate, x, y in registers if clock == "clk_bp" and gate == "root"]
    lanes = {}
    for clock, gate, x, y in registers:
        if clock == "clk_bp" and gate != "root":
            lanes.setdefault(gate, []).append((x, y))

    # Bound each lane's field by the middle of its registers
    # A spare flip-flop outside it would widen the lane's tree, whose latest
    # registers set the clk_bp insertion delay.
    share = plan["group"]["clock"]["lane_field_share"]
    fields = {}
    for gate, points in lanes.items():
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        low = int(len(points) * (1 - share) / 2)
        high = len(points) - 1 - low
        fields[gate] = (xs[low], ys[low], xs[high], ys[high])
    print(f"spares: {len(ungated_bp)} ungated clk_bp registers, {len(lanes)} lane gates", flush=True)

    def off_clock_unit(x, y):
        return abs(x - unit_x) >= clear and abs(y - unit_y) >= clear

    tiles_x = math.ceil((rows.x_max - rows.x_min) / pitch)
    tiles_y = math.ceil((rows.y_max - rows.y_min) / pitch)
    group_index = 0
    group_points = []
    kinds = {"ungated": 0, "lane": 0, "none": 0}
    for tile_y in range(tiles_y):
        for tile_x in range(tiles_x):
            x0 = rows.x_min + tile_x * pitch
            y0 = rows.y_min + tile_y * pitch
            samples = list(rows.samples(x0, y0, x0 + pitch, y0 + pitch))
            free = [(x, y) for x, y, ok in samples if ok]
            if len(free) < plan["group"]["min_row_fraction"] * len(samples):
                continue
            centre = (sum(x for x, _ in free) / len(free), sum(y for _, y in free) / len(free))
            point = nearest_free(rows, centre, off_clock_unit)
            name = f"g{group_index:02d}"
            group_index += 1

            # Choose the flip-flops' clock
            near = sum(1 for register in ungated_bp if manhattan(register, point) <= radius)
            lane_counts = {gate: sum(1 for register in points if manhattan(register, point) <= radius)
                           for gate, points in lanes.items()
                           if fields[gate][0] <= point[0] <= fields[gate][2]
                           and fields[gate][1] <= point[1] <= fields[gate][3]}
            best_lane = max(lane_counts, key=lane_counts.get) if lane_counts else None
            cells = [list(cell) for cell in plan["group"]["cells"]]
            if near >= needed:
                clock = ("root", "clk_bp")
                kind = "ungated"
            elif best_lane is not None and lane_counts[best_lane] >= needed:
                clock = ("gate", best_lane)
                kind = "lane"
            else:
                clock = None
                kind = "none"
                cells = [cell for cell in cells if cell[0] != "sdfrtp_2"]
            kinds[kind] += 1
            names = group_cells(name, cells)
            tie = names[0][0]
            for cell in lay_out(rows, widths, point, names, GROUP_WIDTH):
                entries.append((*cell, tie, clock if cell[1] == "sdfrtp_2" else None))
            group_points.append(point)
            report.append(f"group {name} at ({point[0]:.1f}, {point[1]:.1f}) flip-flops {kind}"
                          f" ungated {near} lane {lane_counts.get(best_lane, 0) if best_lane else 0}")
    # Fill the gaps between groups
    # Cells in channels and strips beside the macros can lie farther from
    # every tile's group than a buf_4 reaches, and the later stages put clock
    # gates and repair buffers there. The row point or cell farthest from any
    # group gets a group of its own at the nearest row, channels included,
    # with no flip-flops, until every one lies within the gap distance.
    gap = plan["group"]["gap_distance_um"]
    gate_cells = [list(cell) for cell in plan["group"]["cells"] if cell[0] != "sdfrtp_2"]
    points = [cell for cell in objects["cell"]] + [(x, y) for _, x, y in objects["unit_cell"]]
    points += [(x, y) for x, y, ok in rows.samples(rows.x_min, rows.y_min, rows.x_max, rows.y_max, 25.0, True) if ok]
    nearest = [min(manhattan(point, group) for group in group_points) for point in points]
    gaps = 0
    while max(nearest) > gap:
        far = points[max(range(len(points)), key=nearest.__getitem__)]
        point = nearest_free(rows, far, None, ignore_blockages=True)
        name = f"g{group_index:02d}"
        group_index += 1
        gaps += 1
        names = group_cells(name, gate_cells)
        for cell in lay_out(rows, widths, point, names, GROUP_WIDTH, ignore_blockages=True):
            entries.append((*cell, names[0][0], None))
        group_points.append(point)
        nearest = [min(old, manhattan(p, point)) for p, old in zip(points, nearest)]
        report.append(f"group {name} at ({point[0]:.1f}, {point[1]:.1f}) flip-flops none, in a gap")
    print(f"spares: {gaps} groups in gaps wider than {gap:.0f} um", flush=True)
    print(f"spares: {group_index} grid groups, flip-flops ungated {kinds['ungated']}, "
          f"lane {kinds['lane']}, none {kinds['none']}", flush=True)

    # Place the control clusters beside their units
    for name, cluster in plan["cluster"].items():
        members = [(x, y) for cell, x, y in objects["unit_cell"] if cell.startswith(cluster["unit"])]
        if not members:
            raise ValueError(f"no cell of {cluster['unit']}")
        centroid = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))

        # Name the unit's cell nearest the centroid
        # The cluster joins that cell's placement region, if it has one, or
        # detailed placement would push the cluster out of the region.
        member = min((cell for cell in objects["unit_cell"] if cell[0].startswith(cluster["unit"])),
                     key=lambda cell: manhattan(cell[1:], centroid))[0]
        point = nearest_free(rows, centroid)
        names = group_cells(name, cluster["cells"])
        ties = [cell for cell in names if cell[1] == "conb_1"]
        placed = lay_out(rows, widths, point, names, CLUSTER_WIDTH)
        others = [cell for cell in placed if cell[1] != "conb_1"]
        share = math.ceil(len(others) / len(ties))
        for cell in placed:
            if cell[1] == "conb_1":
                entries.append((*cell, cell[0], None, member))
        for index, cell in enumerate(others):
            clock = ("root", cluster["clock"]) if cell[1] == "sdfrtp_2" else None
            entries.append((*cell, ties[index // share][0], clock, member))
        report.append(f"cluster {name} at ({point[0]:.1f}, {point[1]:.1f}) beside {cluster['unit']}, "
                      f"{len(placed)} cells")

    # Place flip-flops at the divided clocks' register clusters
    for name, divided in plan["divided"].items():
        points = [(x, y) for clock, gate, x, y in registers if clock == divided["clock"] and gate == "root"]
        if not points:
            raise ValueError(f"no ungated {divided['clock']} register")
        for index, (centre, size) in enumerate(kmeans(points, divided["clusters"])):
            group = f"{name}{index}" if divided["clusters"] > 1 else name
            point = nearest_free(rows, centre, off_clock_unit)
            names = group_cells(group, divided["cells"])
            for cell in lay_out(rows, widths, point, names, GROUP_WIDTH):
                clock = ("root", divided["clock"]) if cell[1] == "sdfrtp_2" else None
                entries.append((*cell, names[0][0], clock))
            report.append(f"divided {group} at ({point[0]:.1f}, {point[1]:.1f}) among {size} {divided['clock']} registers")

    # Write the plan
    with open(args.out, "w") as out:
        out.write("# Spare cells planned by flow/spares.py\n")
        out.write("set spare_cells {\n")
        for name, master, x, y, orient, tie, clock, *member in entries:
            clock_text = "{" + " ".join(map(str, clock)) + "}" if clock else "{}"
            member_text = "{" + member[0] + "}" if member else "{}"
            out.write(f"  {{{name} {master} {x} {y} {orient} {tie} {clock_text} {member_text}}}\n")
        out.write("}\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"spares: {len(entries)} cells planned", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError) as error:
        print(f"spares: {error}", file=sys.stderr)
        sys.exit(1)
