#!/usr/bin/env python3
# Power split of the sign-off run

import argparse
import bisect
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

MACRO_OUTPUT_PINS = {"dout0", "dout1"}
MACRO_CLOCK_PINS = {"clk0", "clk1"}
REGISTER_CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
PORT = "<port>"

CLASSES = ["flip-flops", "clock tree", "clock gates", "combinational", "data buffers, layout",
           "data buffers, synthesis", "hold buffers", "macros", "spare cells", "physical cells"]
PHYSICAL_ONLY = re.compile(r"^(tapvpwrvgnd|fill|decap)")
PHYSICAL = re.compile(r"^(tapvpwrvgnd|fill|decap|diode|conb)")
CLOCK_GATE = re.compile(r"^s?dlclkp")
FLOP = re.compile(r"^(s?e?df|dl[xr])")
BUFFER = re.compile(r"^(buf(?!inv)|clkbuf|bufbuf|dlygate|clkdlybuf|dlymetal)")
INVERTER = re.compile(r"^(inv|clkinv|bufinv)")
LOGIC = re.compile(r"^([ao]\d[0-9b]*(o|a|oi|ai)|n?and\d[b]*|n?or\d[b]*|xn?or\d|mux2i?|mux4|maj3|fa|ha)$")
MUX = re.compile(r"^mux2i?$")

# Names that the layout flow gives its cells
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|max_cap|input|output|antbuf|antload)\d+$")
FAMILIES = [
    ("synthesis (_N_)", re.compile(r"^_\d+_$")),
    ("synthesis (hierarchical)", re.compile(r"\.")),
    ("spares (spare_*)", re.compile(r"^spare_")),
    ("antenna diodes (ANTENNA_*)", re.compile(r"^ANTENNA_\d+$")),
    ("repair: hold", re.compile(r"^hold\d+$")),
    ("repair: rebuffer", re.compile(r"^rebuffer\d+$")),
    ("repair: load_slew", re.compile(r"^load_slew\d+$")),
    ("repair: max_cap", re.compile(r"^max_cap\d+$")),
    ("repair: remap", re.compile(r"^remap\d+$")),
    ("port buffers (input, output)", re.compile(r"^(input|output)\d+$")),
    ("antenna buffers (antbuf, antload)", re.compile(r"^(antbuf|antload)\d+$")),
    ("tree builder (clkbuf_*)", re.compile(r"^clkbuf_")),
    ("pads (*_pad*)", re.compile(r"_pad\d*$")),
    ("clock_tree_buffer", re.compile(r"^clock_tree_buffer\d*$")),
    ("trunks, roots, port clock buffers", re.compile(
        r"^(clk_bp|clk_mem|clk_fe|HCLK)_\w*_\d+$|_root\d*$|_pin_buffer\d*$|^clk_fe_out_(buffer|repeater)\d*$")),
    ("lockup latches", re.compile(r"^scan_chain_\d+_lockup_\d+$")),
    ("scan-out buffers", re.compile(r"^scan_out_buffer_\d+$")),
]


def fail(message):
    sys.exit(f"power_split: FAIL {message}")


def say(message):
    print(f"power_split: {message}", flush=True)


def base(cell):
    return re.sub(r"_\d+$", "", cell.removeprefix("sky130_fd_sc_hd__"))


def family(name):
    return next((label for label, pattern in FAMILIES if pattern.search(name)), "other")


def majority(votes):
    votes.pop(None, None)
    return min(votes, key=lambda name: (-votes[name], name)) if votes else None


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Read the netlist
def unescape(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    ports, cells, pins = {}, {}, {}
    for statement in read_text(path).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "endmodule")):
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
        if match:
            kind, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            ports.update((bit, kind) for bit in bits)
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"{path}: unreadable statement {statement[:80]!r}")
        cell, name, body = match.groups()
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body)
        if len(re.findall(r"\.\w+\s*\(", body)) != len(connections):
            fail(f"{path}: unreadable pins of {name}")
        name = unescape(name)
        if name in cells:
            fail(f"{path}: instance {name} twice")
        cells[name] = cell
        pins[name] = {pin: [unescape(t) for t in value.strip("{}").split(",") if t.strip()]
                      for pin, value in connections}
    if not cells:
        fail(f"{path}: no instances")
    return ports, cells, pins


# Read the power table
def read_table(path):
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4 or not all(map(math.isfinite, values)):
            fail(f"{path}:{number}: unreadable line {line[:100]!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
            fail(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in table:
            fail(f"{path}:{number}: instance {fields[0]} twice")
        table[fields[0]] = (fields[1], *values)
    if not table:
        fail(f"{path}: no rows")
    return table


# Read the activity
def read_activity(path):
    activity = {}
    record = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = record.fullmatch(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                fail(f"{path}:{number}: unreadable values {line[:100]!r}")
        elif line.startswith("foreach {objects setter}"):
            break
        else:
            fail(f"{path}:{number}: unreadable line {line[:100]!r}")
    else:
        fail(f"{path}: the closing foreach that applies the activity is missing")
    if not activity:
        fail(f"{path}: no activity records")
    return activity


# Read the report figures
def read_report(path):
    try:
        report = json.loads(read_text(path))
        figures = report["checks"]["power"]["figures"]
        return {name: float(figures[name]["value"]) for name in (
            "power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")}
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no power section with its figures ({error!r})")


# Read the cells of the Liberty
# Each output pin gives its function, and each clock pin the energy of a rise
# and a fall, taken at 0.1 ns of slew, near the tree's slew at the typical
# corner. The clock pin tables are almost flat over slew.
def read_liberty(path):
    text = read_text(path)
    if not (re.search(r'voltage_unit : "1V";', text) and re.search(r'capacitive_load_unit\(1\.0+, "pf"\)', text)):
        fail(f"{path}: units are not 1V and 1pf")
    functions, clock_energy = {}, {}
    starts = [(match.start(), match[1]) for match in re.finditer(r'^\s*cell \("([^"]+)"\)', text, re.M)]
    for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
        functions[cell] = {}
        body = text[start:end]
        pin_starts = [(match.start(), match[1]) for match in re.finditer(r'^\s*pin \("([^"]+)"\)', body, re.M)]
        for (pin_start, pin), (pin_end, _) in zip(pin_starts, pin_starts[1:] + [(len(body), "")]):
            group = body[pin_start:pin_end]
            if re.search(r'direction : "output"', group):
                function = re.search(r'^\s*function : "([^"]*)"', group, re.M)
                functions[cell][pin] = function[1] if function else None
            tables = re.findall(r'(rise|fall)_power \("\w+"\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);',
                                group)
            if pin == "CLK" and sorted({kind for kind, *_ in tables}) == ["fall", "rise"]:
                total = 0.0
                for _, index, values in tables:
                    slews = [float(value) for value in index.split(",")]
                    powers = [float(value) for value in values.split(",")]
                    at = min(max(bisect.bisect_left(slews, 0.1), 1), len(slews) - 1)
                    share = (0.1 - slews[at - 1]) / (slews[at] - slews[at - 1])
                    total += powers[at - 1] + share * (powers[at] - powers[at - 1])
                clock_energy[cell] = total / (len(tables) / 2) * 1e-12
    if not functions:
        fail(f"{path}: no cells")
    return functions, clock_energy


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power by class and unit")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--limits", required=True, help="limits of the specification (TOML)")
    parser.add_argument("--liberty", required=True, help="typical-corner Liberty of the standard cells")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--gate-uw", type=float, default=17.0, help="cost of one added clock gate, uW")
    args = parser.parse_args()
    signoff = Path(args.signoff)
    out = Path(args.out)

    # Read the inputs
    say(f"reading {args.netlist}")
    ports, cells, pins = read_netlist(args.netlist)
    say(f"{len(cells)} instances, {len(ports)} port bits")
    say(f"reading {signoff / 'power/instances.tsv'}")
    table = read_table(signoff / "power/instances.tsv")
    say(f"reading {signoff / 'activity/activity.tcl'}")
    activity = read_activity(signoff / "activity/activity.tcl")
    report = read_report(signoff / "report.json")
    say(f"reading {args.liberty}")
    functions, clock_energy = read_liberty(args.liberty)
    try:
        limits = tomllib.loads(read_text(args.limits))
        macro_mw = {name: float(value) for name, value in limits["power"]["macro_mw"].items()}
        clock_names = {name for clock in limits["timing"]["clock"] for name in clock["name"]}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{args.limits}: no power.macro_mw or timing.clock ({error!r})")

    # Match the netlist and the table
    for name, cell in cells.items():
        if name not in table:
            fail(f"{name} ({cell}) is in the netlist but not in the power table")
        if table[name][0] != cell:
            fail(f"{name} is {cell} in the netlist but {table[name][0]} in the power table")
        if cell not in functions and not cell.startswith("sky130_sram_"):
            fail(f"{cell} of {name} is not in {args.liberty}")
    extra = [name for name in table if name not in cells]
    odd = [name for name in extra if not PHYSICAL_ONLY.match(base(table[name][0]))]
    if odd:
        fail(f"{len(odd)} instances of the power table are not in the netlist, such as {odd[0]}")
    say(f"{len(extra)} physical-only instances of the table are not in the netlist")

    # Connect drivers and loads
    driver, loads, outputs = {}, defaultdict(list), defaultdict(list)
    for inst, connections in pins.items():
        output_pins = functions.get(cells[inst], dict.fromkeys(MACRO_OUTPUT_PINS))
        for pin, nets in connections.items():
            for net in nets:
                if pin in output_pins:
                    if net in driver:
                        fail(f"net {net} has two drivers, {driver[net][0]} and {inst}")
                    driver[net] = (inst, pin)
                    outputs[inst].append(net)
                else:
                    loads[net].append((inst, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = (PORT, port)
        else:
            loads[port].append((PORT, port))
    undriven = [net for net in loads if net not in driver]
    if undriven:
        fail(f"{len(undriven)} nets with loads have no driver, such as {undriven[0]}")

    def kind(inst):
        return PORT if inst == PORT else base(cells[inst])

    # Find the clock nets
    # A clock net reaches a clock pin of a register, latch, gate or macro, or
    # a clock output port, through buffers, inverters and muxes only.
    say("tracing the clock nets")

    def is_clock_pin(inst, pin):
        if CLOCK_GATE.match(kind(inst)):
            return pin == "CLK"
        if FLOP.match(kind(inst)):
            return pin in REGISTER_CLOCK_PINS
        return cells[inst].startswith("sky130_sram_") and pin in MACRO_CLOCK_PINS

    clock_nets = {nets[0] for inst, connections in pins.items() for pin, nets in connections.items()
                  if is_clock_pin(inst, pin)}
    clock_nets |= {port for port, direction in ports.items() if direction == "output" and port in clock_names}
    clock_cells, logic_on_clock = set(), set()
    pending = list(clock_nets)
    while pending:
        inst, pin = driver[pending.pop()]
        if inst == PORT or inst in clock_cells:
            continue
        cell = kind(inst)
        if BUFFER.match(cell) or INVERTER.match(cell) or MUX.match(cell):
            clock_cells.add(inst)
            for input_pin in (["A0", "A1"] if MUX.match(cell) else ["A"]):
                net = pins[inst][input_pin][0]
                if net not in clock_nets:
                    clock_nets.add(net)
                    pending.append(net)
        elif not (FLOP.match(cell) or CLOCK_GATE.match(cell)):
            clock_cells.add(inst)
            logic_on_clock.add(inst)
    say(f"{len(clock_nets)} clock nets, {len(clock_cells)} cells drive them")

    # Classify every instance
    def classify(name, cell):
        short = base(cell)
        if cell.startswith("sky130_sram_"):
            return "macros"
        if name.startswith("spare_"):
            return "spare cells"
        if PHYSICAL.match(short):
            return "physical cells"
        if CLOCK_GATE.match(short):
            return "clock gates"
        if FLOP.match(short):
            return "flip-flops"
        if name in clock_cells:
            return "clock tree"
        if BUFFER.match(short) or (INVERTER.match(short) and REPAIR_BUFFER.match(name)):
            if re.fullmatch(r"hold\d+", name):
                return "hold buffers"
            return "data buffers, synthesis" if family(name).startswith("synthesis") else "data buffers, layout"
        if INVERTER.match(short) or LOGIC.match(short):
            return "combinational"
        fail(f"cannot classify {name} ({cell})")

    klass = {name: classify(name, row[0]) for name, row in table.items()}
    macro_fixed = {}
    for name, cell in cells.items():
        if cell.startswith("sky130_sram_"):
            if cell not in macro_mw:
                fail(f"{args.limits} gives no power.macro_mw for {cell}")
            macro_fixed[name] = macro_mw[cell]

    # Assign units
    # A hierarchical name gives its first component. A cell without one takes
    # the unit of most of its load pins, following flat loads down to the
    # next named cell, and failing that the unit of most of its drivers.
    def named_unit(name):
        if name == PORT:
            return "(ports)"
        if name.startswith("spare_"):
            return "(spares)"
        if name not in cells:
            return "(physical-only)"
        return name.split(".")[0] if "." in name else None

    say("assigning units")
    unit, opened = {}, set()
    for start in cells:
        stack = [start]
        while stack:
            inst = stack[-1]
            if inst in unit:
                stack.pop()
                continue
            if named_unit(inst):
                unit[inst] = named_unit(inst)
                stack.pop()
                continue
            sinks = [load for net in outputs[inst] for load, _ in loads[net]]
            waiting = [load for load in sinks if load not in unit and not named_unit(load) and load not in opened]
            if waiting and inst not in opened:
                opened.add(inst)
                stack.extend(waiting)
                continue
            unit[inst] = majority(Counter(named_unit(load) or unit.get(load) for load in sinks))
            stack.pop()
    by_loads = {inst for inst in cells if not named_unit(inst)}
    for inst in sorted(inst for inst in cells if unit[inst] is None):
        unit[inst] = majority(Counter(named_unit(driver[net][0]) or unit.get(driver[net][0])
                                      for nets in pins[inst].values() for net in nets)) or "(top)"
    unit.update((name, "(physical-only)") for name in extra)

    # Sum the split
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(Counter)
    unit_by_loads = Counter()
    families = defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in table.items():
        row = rows[klass[name]]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3
        units[unit[name]][klass[name]] += total * 1e3
        if name in by_loads:
            unit_by_loads[unit[name]] += total * 1e3
        if name in cells:
            entry = families[(klass[name], family(name))]
            entry[0] += 1
            entry[1] += total * 1e3
    rows["macros"][4] = sum(macro_fixed.values())
    for name, fixed in macro_fixed.items():
        units[unit[name]]["macros"] += fixed
    split_mw = sum(sum(row[1:]) for row in rows.values())

    # Print and write the class table
    out.mkdir(parents=True, exist_ok=True)
    class_header = ["class", "cells", "mW", "internal_mW", "switching_mW", "leakage_mW", "fixed_mW"]
    class_rows = []
    for name in CLASSES:
        count, internal, switching, leakage, fixed = rows[name]
        class_rows.append([name, count, internal + switching + leakage + fixed, internal, switching, leakage, fixed])
    class_rows.append(["total", *[sum(row[i] for row in class_rows) for i in range(1, 7)]])
    write_tsv(out / "classes.tsv", class_header, class_rows)
    print_table("Power by class (fixed_mW: power.macro_mw of the limits)", class_header, class_rows)

    # Print how the clock nets were found
    roots = sorted(net for net in clock_nets if ports.get(net) == "input")
    ends = sorted(net for net in clock_nets if ports.get(net) == "output")
    clock_rule = (f"The clock tree holds the buffers, inverters and muxes on the {len(clock_nets)} clock nets, "
                  f"which reach a clock pin of a flip-flop, latch, clock gate or macro, or a clock output port of "
                  f"the limits ({', '.join(ends)}), through buffers, inverters and muxes alone. They start at the "
                  f"ports {', '.join(roots)}.")
    print(clock_rule)
    muxes = sorted(inst for inst in clock_cells if MUX.match(kind(inst)))
    print(f"Muxes on clock nets, counted in the clock tree: {', '.join(muxes)}")
    if logic_on_clock:
        print(f"Other logic on clock nets, counted in the clock tree: {', '.join(sorted(logic_on_clock))}")
    spare_flops = [name for name in cells if name.startswith("spare_") and FLOP.match(kind(name))
                   and pins[name].get("CLK", [""])[0] in clock_nets]
    print(f"Spare flip-flops on clock nets: {len(spare_flops)}, "
          f"{sum(table[name][4] for name in spare_flops) * 1e3:.3f} mW, counted as spare cells")

    # Print and write the name families
    family_header = ["class", "name family", "cells", "mW"]
    family_rows = [[name, label, count, mw] for (name, label), (count, mw) in
                   sorted(families.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1][1]))]
    write_tsv(out / "families.tsv", family_header, family_rows)
    print_table("Netlist cells by class and name family", family_header, family_rows)

    # Print and write the unit table
    unit_header = ["unit", *CLASSES, "total", "by_loads"]
    unit_rows = [[name, *[units[name][c] for c in CLASSES], sum(units[name].values()), unit_by_loads[name]]
                 for name in sorted(units, key=lambda name: -sum(units[name].values()))]
    unit_rows.append(["total", *[sum(row[i] for row in unit_rows) for i in range(1, len(unit_header))]])
    write_tsv(out / "units.tsv", unit_header, unit_rows)
    unit_rule = ("A cell with a hierarchical name belongs to the first component of its name. A cell without one "
                 "(synthesis' flat _N_ cells, the clock tree and the repair buffers) belongs to the unit of most of "
                 "its load pins, where a flat load counts with its own unit in turn and an output port counts as "
                 "(ports). Where its loads give no unit, it takes the unit of most of its input drivers. Spare cells "
                 "form (spares), and the table's fill, decap and tap cells (physical-only). The by_loads column "
                 "holds the power that the load rule assigned.")
    print_table("Power by unit and class, mW", unit_header, unit_rows)
    print(unit_rule)

    # Find the enable flip-flops
    # The cone of a flip-flop's D, through buffers and inverters and up to
    # two levels of logic, is evaluated as a truth table. Each net of the cone
    # is tried as a free input in turn, nearest to D first, so that the first
    # one found is the whole hold condition: held at one value, it makes D
    # equal to the flop's own Q. That net is the enable, and the flop loads
    # at its other value. Synthesis builds enables from a22o, or from o21ai
    # and nand2 around the select, as well as from mux2.
    say("finding the enable flip-flops")

    def cone(net, levels, leaves, cut, seen):
        inst, pin = driver[net]
        transparent = inst != PORT and (BUFFER.match(kind(inst)) or INVERTER.match(kind(inst)))
        output = net if inst == PORT else pins[inst][pin][0]
        if not transparent:
            seen[output] = max(seen.get(output, 0), levels)
        if output == cut or not (transparent or (levels > 0 and LOGIC.match(kind(inst)))):
            leaves.setdefault(output, len(leaves))
            return output
        function = functions[cells[inst]][pin]
        inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
        return function, {name: cone(pins[inst][name][0], levels - (not transparent), leaves, cut, seen)
                          for name in inputs}

    def evaluate(node, patterns, mask):
        if isinstance(node, str):
            return patterns[node]
        function, inputs = node
        values = {name: evaluate(child, patterns, mask) for name, child in inputs.items()}
        expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"values[{match[0]!r}]", function.replace("!", "~"))
        return eval(expression, {"values": values}) & mask

    def enable(flop):
        d, q = pins[flop]["D"][0], pins[flop]["Q"][0]
        seen = {}
        cone(d, 2, {}, None, seen)
        if q not in seen:
            return None
        for candidate in sorted(set(seen) - {q}, key=lambda net: (-seen[net], net)):
            leaves = {}
            tree = cone(d, 2, leaves, candidate, {})
            if q not in leaves or candidate not in leaves or len(leaves) > 14:
                continue
            mask = (1 << (1 << len(leaves))) - 1
            patterns = {leaf: sum(1 << row for row in range(1 << len(leaves)) if row >> index & 1)
                        for leaf, index in leaves.items()}
            differs = (evaluate(tree, patterns, mask) ^ patterns[q]) & mask
            for hold in (0, 1):
                region = patterns[candidate] if hold else ~patterns[candidate] & mask
                if differs and not differs & region:
                    return candidate, 1 - hold
        return "other"

    # Check the cell functions
    for cell in {cells[inst] for inst in cells if LOGIC.match(kind(inst)) or INVERTER.match(kind(inst))
                 or BUFFER.match(kind(inst))}:
        for pin, function in functions[cell].items():
            if not function or not re.fullmatch(r"[\w&|!() ]+", function):
                fail(f"{args.liberty}: unreadable function {function!r} of {cell} {pin}")

    # Group the enable flip-flops by enable net and loading value
    flops = [name for name in cells if FLOP.match(kind(name)) and not name.startswith("spare_")
             and {"D", "Q", "CLK"} <= set(pins[name])]
    groups = defaultdict(list)
    other_feedback = Counter()
    for flop in flops:
        found = enable(flop)
        first = driver[pins[flop]["D"][0]][0]
        while first != PORT and (BUFFER.match(kind(first)) or INVERTER.match(kind(first))):
            first = driver[pins[first]["A"][0]][0]
        if found == "other":
            other_feedback[kind(first)] += 1
        elif found:
            groups[found].append((flop, first))
    say(f"{sum(map(len, groups.values()))} enable flip-flops in {len(groups)} groups")

    # Sum each group
    # The cells driving D are the group's select cells. A new gate is needed
    # behind every clock root that a group spans.
    def clock_root(net):
        inst, pin = driver[net]
        while inst != PORT and (BUFFER.match(kind(inst)) or INVERTER.match(kind(inst))):
            inst, pin = driver[pins[inst]["A"][0]]
        if inst != PORT and CLOCK_GATE.match(kind(inst)):
            return inst, "yes"
        return (inst if inst != PORT else pin), "no"

    group_header = ["form", "select_net", "loads_at", "flops", "unit", "clock_root", "clock_roots", "gated",
                    "clock_net", "clock_nets", "load_duty", "flops_mW", "select_cells_mW", "clock_pin_uW",
                    "saving_uW_estimate"]
    group_rows = []
    for (net, loading), members in groups.items():
        inst, pin = driver[net]
        key = net if inst == PORT else f"{inst}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}, the driver of select net {net}")
        duty = activity[key][1] if loading == 1 else 1 - activity[key][1]
        clock_pin_w = 0.0
        for flop, _ in members:
            if f"{flop}.CLK" not in activity or cells[flop] not in clock_energy:
                fail(f"no clock pin activity or energy for {flop}")
            clock_pin_w += activity[f"{flop}.CLK"][0] / 2 * clock_energy[cells[flop]]
        roots = Counter(clock_root(pins[flop]["CLK"][0]) for flop, _ in members)
        gated = {gate for _, gate in roots}
        leaf_nets = Counter(pins[flop]["CLK"][0] for flop, _ in members)
        group_rows.append([
            Counter(kind(first) for _, first in members).most_common(1)[0][0], net, loading, len(members),
            Counter(unit[flop] for flop, _ in members).most_common(1)[0][0],
            roots.most_common(1)[0][0][0], len(roots), gated.pop() if len(gated) == 1 else "mixed",
            leaf_nets.most_common(1)[0][0], len(leaf_nets), duty,
            sum(table[flop][4] for flop, _ in members) * 1e3,
            sum(table[first][4] for first in {first for _, first in members if first != PORT}) * 1e3,
            clock_pin_w * 1e6, clock_pin_w * 1e6 * (1 - duty) - args.gate_uw * len(roots)])
    group_rows.sort(key=lambda row: -row[11])
    write_tsv(out / "enable_flops.tsv", ["flop", "select_cell", "select_net", "loads_at"],
              sorted([flop, first, net, loading] for (net, loading), members in groups.items()
                     for flop, first in members))
    write_tsv(out / "enable_groups.tsv", group_header, group_rows)
    print_table("Enable groups, top 15 by flip-flop power", group_header, group_rows[:15])
    forms = Counter(kind(first) for members in groups.values() for _, first in members)
    print(f"{sum(forms.values())} enable flip-flops in {len(group_rows)} groups, of {len(flops)} flip-flops. Their "
          f"flip-flops draw {sum(row[11] for row in group_rows):.3f} mW and the cells driving their D "
          f"{sum(row[12] for row in group_rows):.3f} mW.")
    print(f"Cells driving D of the enable flip-flops: mux2 {forms['mux2']}, "
          + ", ".join(f"{form} {count}" for form, count in forms.most_common() if form != "mux2"))
    print(f"Flip-flops whose own Q reaches D with no single enable net (counters, toggles, two-term enables): "
          f"{sum(other_feedback.values())}, driven by " + ", ".join(f"{form} {count}" for form, count in
                                                                 other_feedback.most_common(10)))
    saving = sum(max(0.0, row[14]) for row in group_rows)
    print(f"Estimate: gating every group whose saving is positive would save about {saving / 1e3:.3f} mW, "
          f"from the clock pin energy of the Liberty at 0.1 ns slew, the clock pin toggle rates of the run and "
          f"a cost of {args.gate_uw:g} uW per added gate, one behind each clock root of a group. The clock tree "
          f"and wire power behind a new gate are not counted.")

    # Compare with the report
    # The sign-off's own groups are drawn differently, so they stand beside
    # the nearest classes for reference only.
    def class_mw(*names):
        return sum(sum(rows[name][1:]) for name in names)

    print_table("Sign-off figures beside the split, mW", ["figure", "sign-off", "split", "classes"], [
        ["power_mw", report["power_mw"], split_mw, "all"],
        ["macro_power_mw", report["macro_power_mw"], class_mw("macros"), "macros"],
        ["clock_power_mw", report["clock_power_mw"], class_mw("clock tree", "clock gates"),
         "clock tree, clock gates"],
        ["sequential_power_mw", report["sequential_power_mw"], class_mw("flip-flops"), "flip-flops"],
        ["combinational_power_mw", report["combinational_power_mw"],
         split_mw - class_mw("macros", "clock tree", "clock gates", "flip-flops"), "the rest"]])
    difference = split_mw / report["power_mw"] - 1
    write_rst(out / "power_split.rst", signoff, class_header, class_rows, clock_rule, unit_header, unit_rows,
              unit_rule, report["power_mw"], split_mw)
    say(f"wrote classes.tsv, families.tsv, units.tsv, enable_groups.tsv, enable_flops.tsv and power_split.rst "
        f"in {out}")
    if abs(difference) > 0.01:
        fail(f"the split gives {split_mw:.3f} mW and the report's power_mw is {report['power_mw']:.3f} mW "
             f"({difference:+.2%})")
    say(f"PASS the split gives {split_mw:.3f} mW, the report's power_mw {report['power_mw']:.3f} mW "
        f"({difference:+.3%})")


def cell_text(value):
    return f"{value:.4f}" if isinstance(value, float) else str(value)


def write_tsv(path, header, rows):
    path.write_text("\n".join("\t".join(map(cell_text, row)) for row in [header, *rows]) + "\n")


def print_table(title, header, rows):
    texts = [[cell_text(value) for value in row] for row in [header, *rows]]
    widths = [max(len(row[i]) for row in texts) for i in range(len(header))]
    print(f"\n{title}")
    for row in texts:
        print("  ".join(text.ljust(width) if i == 0 else text.rjust(width)
                        for i, (text, width) in enumerate(zip(row, widths))))
    print()


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        texts = [cell_text(value) for value in row]
        lines += [f"   * - {texts[0]}", *[f"     - {text}" for text in texts[1:]]]
    return "\n".join(lines)


def write_rst(path, signoff, class_header, class_rows, clock_rule, unit_header, unit_rows, unit_rule, report_mw,
              split_mw):
    text = f"""Power split of the sign-off run
===============================

The power table, activity and report of the sign-off run in ``{signoff}`` were split by class and by unit. The
split gives {split_mw:.3f} mW and the report's power_mw is {report_mw:.3f} mW.

By class
--------

{clock_rule} The fixed_mW column holds the macro power of the limits.

{rst_table(class_header, class_rows)}

By unit
-------

{unit_rule}

{rst_table(unit_header, unit_rows)}
"""
    path.write_text(text)


if __name__ == "__main__":
    main()
