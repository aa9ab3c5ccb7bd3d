#!/usr/bin/env python3
"""Spare cell reach"""

import argparse
import os
import re
import sys
import tomllib

PREFIX = "sky130_fd_sc_hd__"
DRIVES = ["inv_2", "nand2_2", "nor2_2", "and2_2", "or2_2", "a21oi_2", "o21ai_2", "mux2_2", "xor2_2", "buf_4",
          "sdfrtp_2"]
TIE = "conb_1"
REACH_LAYERS = ["met3", "met4"]
EDGES = {"clear": ["fall_transition"], "preset": ["rise_transition"]}
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
DEFAULT_RULES = f"{PDK_ROOT}/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"
DEFAULT_TECH_LEF = f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
DEFAULT_CELL_LEF = f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"


def fail(message):
    print(f"spare reach: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Liberty

def parse_groups(tokens, position, end_token):
    """Statements up to end_token, as a group dictionary."""
    group = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(tokens) and tokens[position] != end_token:
        name = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ";"
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            group["attributes"][name] = " ".join(value)
            position += 1
        elif following == "(":
            arguments = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_groups(tokens, position + 1, "}")
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
                position += 1
            else:
                group["complex"].setdefault(name, []).append(arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            fail(f"cannot parse Liberty near '{name} {following}'")
    return group, position


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def numbers(argument):
    return [float(value) for value in argument.replace(",", " ").split()]


def read_liberty(path, cells):
    print(f"spare reach: reading {path}")
    text = read(path)

    # Check the units
    if not re.search(r'time_unit\s*:\s*"1ns"', text):
        fail(f"{path} has no time_unit of 1ns")
    if not re.search(r'capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"?pf"?\s*\)', text):
        fail(f"{path} has no capacitive_load_unit of 1 pf")

    # Read the table templates
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r'(variable_\d)\s*:\s*"?(\w+)"?\s*;', body))
        indexes = {key: numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[match.group(1)] = {"variables": variables, "indexes": indexes}

    # Cut out and parse each spare cell
    library = {}
    for cell in cells:
        start = re.search(r'cell\s*\(\s*"?' + re.escape(PREFIX + cell) + r'"?\s*\)\s*\{', text)
        if not start:
            fail(f"{path} has no cell {PREFIX + cell}")
        depth = 0
        for end in range(start.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        if depth:
            fail(f"cell {cell} in {path} has no closing brace")
        body, _ = parse_groups(tokenize(text[start.end():end]), 0, None)
        library[cell] = body
    return library, templates


def table(group, templates, cell, pin, arc):
    """Input transition index, load index and values of a transition table."""
    template = templates.get(group["arguments"][0] if group["arguments"] else "", {"variables": {}, "indexes": {}})
    indexes = dict(template["indexes"])
    for key in ("index_1", "index_2"):
        if key in group["complex"]:
            indexes[key] = numbers(group["complex"][key][0][0])
    if "values" not in group["complex"] or "index_1" not in indexes or "index_2" not in indexes:
        fail(f"{cell} {pin} {arc} {group['type']} has no indexes or values")
    rows = [numbers(row) for row in group["complex"]["values"][0]]
    variables = template["variables"]
    first = variables.get("variable_1", "input_net_transition")
    if first == "total_output_net_capacitance":
        slews, loads = indexes["index_2"], indexes["index_1"]
        rows = [list(column) for column in zip(*rows)]
    elif first == "input_net_transition":
        slews, loads = indexes["index_1"], indexes["index_2"]
    else:
        fail(f"{cell} {pin} {arc} {group['type']} has a template with variable_1 {first}")
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        fail(f"{cell} {pin} {arc} {group['type']} has values that do not fit its indexes")
    return slews, loads, rows


def bracket(index, value):
    """Lower point of the segment of index that holds value, extrapolating at both ends."""
    for lower in range(len(index) - 1):
        if value <= index[lower + 1]:
            return lower
    return len(index) - 2


def at_slew(slews, rows, slew):
    lower = bracket(slews, slew)
    weight = (slew - slews[lower]) / (slews[lower + 1] - slews[lower])
    return [low + weight * (high - low) for low, high in zip(rows[lower], rows[lower + 1])]


def transition(slews, loads, rows, slew, load):
    curve = at_slew(slews, rows, slew)
    lower = bracket(loads, load)
    weight = (load - loads[lower]) / (loads[lower + 1] - loads[lower])
    return curve[lower] + weight * (curve[lower + 1] - curve[lower])


def largest_load(slews, loads, rows, slew, limit):
    """Largest load whose transition stays at or under limit, and whether the table had to be extrapolated."""
    curve = at_slew(slews, rows, slew)
    if curve[0] > limit:
        return 0.0, False
    for lower in range(len(loads) - 1):
        if curve[lower + 1] > limit:
            break
    if curve[lower + 1] <= curve[lower]:
        fail("a transition table falls with load")
    load = loads[lower] + (limit - curve[lower]) * (loads[lower + 1] - loads[lower]) / (curve[lower + 1] - curve[lower])
    return load, curve[lower + 1] < limit


def pins(cell_group):
    return {group["arguments"][0]: group for group in cell_group["groups"] if group["type"] == "pin"}


def input_capacitance(pin_group):
    values = [float(pin_group["attributes"][key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
              if key in pin_group["attributes"]]
    return max(values) if values else None


def drive(cell, cell_group, templates, slew, limit):
    """Largest load of every output of a cell, from its transition tables and its max_capacitance."""
    outputs = {}
    for name, pin_group in pins(cell_group).items():
        if pin_group["attributes"].get("direction") != "output":
            continue
        arcs = [group for group in pin_group["groups"] if group["type"] == "timing"]
        if not arcs:
            fail(f"{cell} {name} has no timing arcs")
        worst = None
        for arc in arcs:
            attributes = arc["attributes"]
            label = f"{attributes.get('related_pin', '?')} {attributes.get('timing_type', 'combinational')}"
            tables = [group for group in arc["groups"] if group["type"] in ("rise_transition", "fall_transition")]
            expected = EDGES.get(arc["attributes"].get("timing_type"), ["rise_transition", "fall_transition"])
            for missing in set(expected) - {group["type"] for group in tables}:
                fail(f"{cell} {name} arc {label} has no {missing} table")
            for group in tables:
                slews, loads, rows = table(group, templates, cell, name, label)
                load, extrapolated = largest_load(slews, loads, rows, slew, limit)
                if worst is None or load < worst["load"]:
                    worst = {"load": load, "arc": f"{label} {group['type'].split('_')[0]}",
                             "extrapolated": extrapolated}
        limit_attribute = pin_group["attributes"].get("max_capacitance")
        if limit_attribute is None:
            fail(f"{cell} {name} has no max_capacitance")
        worst["max_capacitance"] = float(limit_attribute)
        outputs[name] = worst
    if not outputs:
        fail(f"{cell} has no output pin")
    return outputs


# Wire capacitance

def read_tech_lef(path):
    print(f"spare reach: reading {path}")
    layers = []
    for match in re.finditer(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1", read(path), re.S | re.M):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        fields = {}
        for key, pattern in (("width", r"^\s*WIDTH\s+([\d.eE+-]+)\s*;"),
                             ("area", r"^\s*CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)\s*;"),
                             ("edge", r"^\s*EDGECAPACITANCE\s+([\d.eE+-]+)\s*;"),
                             ("sheet", r"^\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)\s*;")):
            value = re.search(pattern, body, re.M)
            if not value:
                fail(f"routing layer {match.group(1)} in {path} has no {key}")
            fields[key] = float(value.group(1))
        layers.append((match.group(1), fields))
    if not layers:
        fail(f"{path} has no routing layers")
    return layers


def read_rules(path, layer_names):
    """Total capacitance at the closest spacing of every pattern of every layer, in pF/um."""
    print(f"spare reach: reading {path}")
    patterns = {}
    lines = read(path).splitlines()
    count = re.search(r"^LayerCount\s+(\d+)", "\n".join(lines), re.M)
    if not count or int(count.group(1)) != len(layer_names):
        fail(f"{path} does not have the {len(layer_names)} routing layers of the tech LEF")
    header = None
    position = 0
    while position < len(lines):
        line = lines[position].strip()
        if line.startswith("Metal "):
            header = line
        table_head = re.match(r"DIST count (\d+) width ([\d.]+)", line)
        if table_head and header and re.match(r"Metal \d+ (OVER|UNDER) \d", header):
            rows = []
            for row in lines[position + 1:position + 1 + int(table_head.group(1))]:
                fields = row.split()
                if len(fields) != 4:
                    fail(f"cannot read line '{row}' of {path}")
                rows.append([float(value) for value in fields])
            # Count the coupling twice
            # A row gives the coupling to one neighbour and the capacitance to
            # the layers, and the wire has a neighbour on each side.
            closest = min((row for row in rows if row[1] > 0), key=lambda row: row[0], default=None)
            if closest:
                index = int(header.split()[1])
                patterns.setdefault(index, []).append({
                    "pattern": header, "width": float(table_head.group(2)), "spacing": closest[0],
                    "coupling": closest[1], "fringe": closest[2], "total": 2 * closest[1] + closest[2]})
            position += int(table_head.group(1))
        position += 1
    return patterns


def describe(pattern, layer_names):
    def name(index):
        return layer_names[int(index) - 1] if int(index) > 0 else "substrate"
    over = re.search(r"OVER (\d+)", pattern)
    under = re.search(r"UNDER (\d+)", pattern)
    parts = []
    if over:
        parts.append(f"over {name(over.group(1))}")
    if under:
        parts.append(f"under {name(under.group(1))}")
    return " and ".join(parts)


# Cell sizes

def read_cell_lef(path, cells):
    print(f"spare reach: reading {path}")
    text = read(path)
    sizes = {}
    for cell in cells:
        match = re.search(r"^MACRO\s+" + re.escape(PREFIX + cell) + r"\s*\n(.*?)^END\s+" + re.escape(PREFIX + cell),
                          text, re.S | re.M)
        size = match and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(1), re.M)
        if not size:
            fail(f"{path} has no SIZE for {PREFIX + cell}")
        sizes[cell] = (float(size.group(1)), float(size.group(2)))
    return sizes


def worst_transition(library, templates, cell, slew, load):
    """Slowest output transition of a cell over every arc and edge."""
    values = [transition(*table(group, templates, cell, name, "check"), slew, load)
              for name, pin_group in pins(library[cell]).items() if pin_group["attributes"].get("direction") == "output"
              for arc in pin_group["groups"] if arc["type"] == "timing"
              for group in arc["groups"] if group["type"] in ("rise_transition", "fall_transition")]
    return max(values)


def main():
    parser = argparse.ArgumentParser(description="Largest load and wire reach of each spare cell type at the "
                                     "transition limit.")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--rules", default=DEFAULT_RULES, help="maximum-corner extraction rules")
    parser.add_argument("--tech-lef", default=DEFAULT_TECH_LEF)
    parser.add_argument("--cell-lef", default=DEFAULT_CELL_LEF)
    parser.add_argument("--spares", default="flow/spares.toml")
    parser.add_argument("--limit", type=float, default=0.5, help="maximum transition, ns")
    parser.add_argument("--input-transition", type=float, default=0.5, help="transition at every input, ns")
    parser.add_argument("--group-span", type=float, default=40.0, help="wire from a gate to a buf_4 of its group, um")
    args = parser.parse_args()

    # Read the plan
    print(f"spare reach: reading {args.spares}")
    try:
        plan = tomllib.loads(read(args.spares))
        groups = {"group": plan["group"]["cells"], "group without flip-flops":
                  [entry for entry in plan["group"]["cells"] if not entry[0].startswith("sdf")],
                  "sequencer cluster": plan["cluster"]["seq"]["cells"], "bus cluster": plan["cluster"]["bus"]["cells"],
                  "clk_mem cluster": plan["divided"]["mem"]["cells"], "clk_fe cluster": plan["divided"]["fe"]["cells"]}
        mem_clusters = plan["divided"]["mem"]["clusters"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read the spare plan {args.spares}: {error}")
    planned = sorted({entry[0] for cells in groups.values() for entry in cells})
    for cell in planned:
        if cell not in DRIVES and cell != TIE:
            fail(f"the plan names {cell}, which this script has no reach for")

    # Find the largest load of each drive
    library, templates = read_liberty(args.liberty, DRIVES + [TIE])
    print(f"spare reach: {len(templates)} table templates, {len(library)} cells, input transition "
          f"{args.input_transition} ns, limit {args.limit} ns")
    loads = {}
    for cell in DRIVES:
        loads[cell] = drive(cell, library[cell], templates, args.input_transition, args.limit)
        for name, worst in loads[cell].items():
            print(f"spare reach: {cell} {name} {worst['load'] * 1000:.2f} fF at arc {worst['arc']}"
                  f"{' (table extrapolated)' if worst['extrapolated'] else ''}, max_capacitance "
                  f"{worst['max_capacitance'] * 1000:.2f} fF")

    # Take the largest input pin of the spares as the load at the far end
    inputs = {}
    for cell in DRIVES:
        for name, pin_group in pins(library[cell]).items():
            if pin_group["attributes"].get("direction") == "input":
                capacitance = input_capacitance(pin_group)
                if capacitance is None:
                    fail(f"{cell} {name} has no capacitance")
                inputs[f"{cell} {name}"] = capacitance
    load_pin = max(inputs, key=inputs.get)
    pin_load = inputs[load_pin]
    print(f"spare reach: far-end load {load_pin} {pin_load * 1000:.2f} fF (sdfrtp_2 D "
          f"{inputs['sdfrtp_2 D'] * 1000:.2f} fF)")

    # Find the wire capacitance of met3 and met4
    layers = read_tech_lef(args.tech_lef)
    layer_names = [name for name, _ in layers]
    rules = read_rules(args.rules, layer_names)
    wires = {}
    for layer in REACH_LAYERS:
        if layer not in layer_names:
            fail(f"{args.tech_lef} has no routing layer {layer}")
        index = layer_names.index(layer) + 1
        fields = dict(layers)[layer]
        candidates = rules.get(index)
        if not candidates:
            fail(f"{args.rules} has no capacitance tables for {layer} (Metal {index})")
        if abs(candidates[0]["width"] - fields["width"]) > 1e-6:
            fail(f"{args.rules} gives Metal {index} a width of {candidates[0]['width']} um, {layer} has "
                 f"{fields['width']} um")
        worst = max(candidates, key=lambda candidate: candidate["total"])
        isolated = fields["width"] * fields["area"] + 2 * fields["edge"]
        wires[layer] = {"capacitance": worst["total"], "resistance": fields["sheet"] / fields["width"]}
        print(f"spare reach: {layer} {describe(worst['pattern'], layer_names)}, neighbours at {worst['spacing']} um: "
              f"2 x {worst['coupling'] * 1000:.4f} + {worst['fringe'] * 1000:.4f} = {worst['total'] * 1000:.4f} fF/um "
              f"(largest of {len(candidates)} patterns; tech LEF isolated wire {isolated * 1000:.4f} fF/um)")

    # Convert the loads to reach
    print()
    print(f"Reach at {args.limit} ns transition, ss_100C_1v60, {args.input_transition} ns at the inputs, "
          f"one {load_pin} pin at the end")
    print()
    header = f"{'Type':<12}{'Output':<8}{'Table fF':>10}{'Max cap fF':>12}{'Max load fF':>13}" + \
        "".join(f"{'Reach ' + layer + ' um':>16}" for layer in REACH_LAYERS) + "  Worst arc"
    print(header)
    print("-" * len(header))
    reach = {}
    for cell in DRIVES:
        for name, worst in loads[cell].items():
            usable = min(worst["load"], worst["max_capacitance"])
            lengths = [max(0.0, (usable - pin_load) / wires[layer]["capacitance"]) for layer in REACH_LAYERS]
            reach[cell] = min(lengths)
            print(f"{cell:<12}{name:<8}{worst['load'] * 1000:>10.2f}{worst['max_capacitance'] * 1000:>12.2f}"
                  f"{usable * 1000:>13.2f}" + "".join(f"{length:>16.0f}" for length in lengths) + f"  {worst['arc']}")
    print()

    # Show that the wire's delay is small
    buffer_reach = reach["buf_4"]
    wire = wires["met3"]
    delay = wire["resistance"] * buffer_reach * (wire["capacitance"] * 1000 * buffer_reach / 2 + pin_load * 1000)
    print(f"spare reach: met3 wire delay over the buf_4 reach of {buffer_reach:.0f} um at {wire['resistance']:.3f} "
          f"ohm/um: {delay / 1000:.1f} ps (Elmore)")

    # Check the figure of 250 um of met3 at 0.216 fF/um with a D pin
    review_load = 0.054 + inputs["sdfrtp_2 D"]
    own_load = 250 * wires["met3"]["capacitance"] + inputs["sdfrtp_2 D"]
    print(f"spare reach: xor2_2 driving 54.0 fF and a D pin ({review_load * 1000:.1f} fF): "
          f"{worst_transition(library, templates, 'xor2_2', args.input_transition, review_load):.3f} ns; driving "
          f"250 um of met3 at {wires['met3']['capacitance'] * 1000:.4f} fF/um and a D pin ({own_load * 1000:.1f} fF): "
          f"{worst_transition(library, templates, 'xor2_2', args.input_transition, own_load):.3f} ns")

    # Find the buf_4 reach behind the weakest gate of its group
    weakest = min((cell for cell in DRIVES if cell in dict(plan["group"]["cells"])), key=reach.get)
    feed_load = args.group_span * wires["met3"]["capacitance"] + inputs["buf_4 A"]
    feed = worst_transition(library, templates, weakest, args.input_transition, feed_load)
    fed = drive("buf_4", library["buf_4"], templates, feed, args.limit)["X"]
    fed_reach = (min(fed["load"], fed["max_capacitance"]) - pin_load) / wires["met3"]["capacitance"]
    print(f"spare reach: buf_4 behind {weakest} over {args.group_span:.0f} um of met3: input {feed:.3f} ns, "
          f"max load {fed['load'] * 1000:.2f} fF, reach on met3 {fed_reach:.0f} um")
    print()

    # Count the cells of each group and cluster
    sizes = read_cell_lef(args.cell_lef, planned)
    print()
    print(f"{'Set':<28}{'Cells':>7}{'Area um2':>11}  Contents")
    for label, cells in groups.items():
        count = sum(number for _, number in cells)
        area = sum(number * sizes[cell][0] * sizes[cell][1] for cell, number in cells)
        contents = ", ".join(f"{number} {cell}" for cell, number in cells)
        if label == "clk_mem cluster":
            label = f"clk_mem cluster (each of {mem_clusters})"
        print(f"{label:<28}{count:>7}{area:>11.2f}  {contents}")
    print()
    print(f"{'Type':<12}{'Width um':>10}{'Height um':>11}{'Area um2':>10}")
    for cell in planned:
        width, height = sizes[cell]
        print(f"{cell:<12}{width:>10.2f}{height:>11.2f}{width * height:>10.3f}")
    print()
    print("spare reach: PASS")


if __name__ == "__main__":
    main()
