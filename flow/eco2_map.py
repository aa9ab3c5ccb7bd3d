#!/usr/bin/env python3
# Cell map of ECO 2 for the layout stage

import argparse
import re
import sys
import tomllib

PIN_DIRECTIONS = {
    "sdfrtp_2": ({"D", "RESET_B"}, {"Q"}),
    "buf_4": ({"A"}, {"X"}),
    "inv_2": ({"A"}, {"Y"}),
    "and2_2": ({"A", "B"}, {"X"}),
    "or2_2": ({"A", "B"}, {"X"}),
    "nand2_2": ({"A", "B"}, {"Y"}),
    "nor2_2": ({"A", "B"}, {"Y"}),
    "xor2_2": ({"A", "B"}, {"X"}),
    "mux2_2": ({"A0", "A1", "S"}, {"X"}),
    "a21oi_2": ({"A1", "A2", "B1"}, {"Y"}),
    "o21ai_2": ({"A1", "A2", "B1"}, {"Y"}),
}
NEW_NET = re.compile(r"^eco2_\w+$")
QUERY = re.compile(r"^(port\s+(?P<port>\S+)|(?P<inst>\S+)/(?P<pin>\w+))(?P<steps>(\s*[<>]\s*\w+)*)$")


def tcl(text):
    return "{" + text + "}"


def query(text):
    # A query names an existing net: a port or an instance pin, then steps
    # to a driver's input ('< PIN') or to the single load's pin ('> PIN').
    found = QUERY.match(text.strip())
    if not found:
        return None
    steps = re.findall(r"([<>])\s*(\w+)", found.group("steps") or "")
    start = ["port", found.group("port")] if found.group("port") else ["pin", found.group("inst"), found.group("pin")]
    return start, steps


def main():
    parser = argparse.ArgumentParser(description="Check the ECO 2 cell map against the spare list and write it as Tcl")
    parser.add_argument("--map", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the start layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.map, "rb") as map_file:
        plan = tomllib.load(map_file)
    spares = {}
    with open(args.spares) as spare_file:
        for line in spare_file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            spares[fields[0]] = {"cell": fields[1], "leaf": fields[5], "tie": fields[9]}
    if not spares:
        sys.exit(f"eco2 map: {args.spares} lists no spare")
    print(f"eco2 map: {len(spares)} spares in {args.spares}", flush=True)

    errors = []
    drivers = {}
    used = set()
    lines = []
    for entry in plan.get("cell", []):
        name = entry["instance"]
        spare = spares.get(name)
        if spare is None:
            errors.append(f"{name} is not in the spare list")
            continue
        if name in used:
            errors.append(f"{name} is used twice")
        used.add(name)
        inputs, outputs = PIN_DIRECTIONS.get(spare["cell"], (set(), set()))
        if not inputs:
            errors.append(f"{name} is a {spare['cell']}, which the ECO cannot use")
            continue
        if spare["cell"] == "sdfrtp_2" and not entry.get("register"):
            errors.append(f"{name} is a flip-flop without its RTL register")
        pins = []
        for pin, target in entry["pins"].items():
            if pin not in inputs | outputs:
                errors.append(f"{name} has no pin {pin} to connect")
                continue
            if pin in outputs:
                if not NEW_NET.match(target):
                    errors.append(f"{name}/{pin} must drive a new net, not {target}")
                if target in drivers:
                    errors.append(f"{target} has two drivers, {drivers[target]} and {name}/{pin}")
                drivers[target] = f"{name}/{pin}"
                pins.append(f"{pin} new {target}")
            elif NEW_NET.match(target):
                pins.append(f"{pin} new {target}")
            else:
                parsed = query(target)
                if parsed is None:
                    errors.append(f"{name}/{pin}: cannot read the query '{target}'")
                    continue
                start, steps = parsed
                pins.append(f"{pin} query {tcl(' '.join(start))} {tcl(' '.join(a + ' ' + b for a, b in steps))}")
        lines.append(tcl(f"{name} sky130_fd_sc_hd__{spare['cell']} " + tcl(" ".join(tcl(p) for p in pins))))

    joins = []
    for entry in plan.get("join", []):
        parsed = query(entry["pin"])
        if parsed is None or parsed[1] or parsed[0][0] != "pin":
            errors.append(f"join {entry['pin']} is not an instance pin")
            continue
        if not NEW_NET.match(entry["net"]):
            errors.append(f"join {entry['pin']} must take a new net, not {entry['net']}")
        joins.append(tcl(f"{parsed[0][1]} {parsed[0][2]} {entry['net']}"))

    # Every new net needs exactly one driver
    for entry in plan.get("cell", []):
        for pin, target in entry["pins"].items():
            if NEW_NET.match(target) and target not in drivers:
                errors.append(f"{entry['instance']}/{pin} reads {target}, which no spare drives")
    for entry in plan.get("join", []):
        if entry["net"] not in drivers:
            errors.append(f"join {entry['pin']} takes {entry['net']}, which no spare drives")

    if errors:
        for error in errors:
            print(f"eco2 map: {error}", file=sys.stderr)
        sys.exit(f"eco2 map: {len(errors)} faults in {args.map}")
    with open(args.out, "w") as out:
        out.write("# Written by flow/eco2_map.py from the cell map. Do not edit.\n")
        out.write("set eco_cells {\n  " + "\n  ".join(lines) + "\n}\n")
        out.write("set eco_joins {\n  " + "\n  ".join(joins) + "\n}\n")
    print(f"eco2 map: {len(lines)} spares, {len(drivers)} new nets, {len(joins)} joins written to {args.out}")


if __name__ == "__main__":
    main()
