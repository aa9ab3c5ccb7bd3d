#!/usr/bin/env python3
# Bad inputs of the spare cell check

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from check_spares import (FLOP_CELL, GRID_GROUP, SPARE, TIE_CELL, Layout, flop_clock, natural_key,  # noqa: E402
                          plain, read_cell_map, spare_cells)

# Each case names the check lines that must fail on it
CASES = {
    "li1_tie": ["li1"],
    "removed_group": ["counts grid"],
    "wrong_domain_leaf": ["clock grid ungated", "clock grid lane"],
    "wrong_lane_leaf": ["clock grid lane"],
}

# Cases of a layout that an ECO has changed, made only with its cell map
ECO_CASES = {
    "untied_input": ["tie nets"],
    "unmapped_pin": ["used pins"],
}


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def net_span(text, net):
    """Start and end of a net's block in the NETS section."""
    nets = text.index("\nNETS ")
    match = re.compile(rf"^    - {re.escape(def_name(net))} .*?;\s*$", re.S | re.M).search(text, nets)
    if not match:
        raise ValueError(f"net {net} not found in the NETS section")
    return match.start(), match.end()


def replace_span(text, span, new):
    return text[:span[0]] + new + text[span[1]:]


def move_pin(text, instance, pin, old_net, new_net):
    span = net_span(text, old_net)
    block = text[span[0]:span[1]]
    pattern = re.compile(rf"\s*\( {re.escape(instance)} {pin} \)")
    if not pattern.search(block):
        raise ValueError(f"{instance} {pin} not on net {old_net}")
    text = replace_span(text, span, pattern.sub("", block, count=1))
    span = net_span(text, new_net)
    block = text[span[0]:span[1]]
    head = f"    - {def_name(new_net)}"
    return replace_span(text, span, f"{head} ( {instance} {pin} )" + block[len(head):])


def li1_tie(text, layout, spares, used):
    """Add an li1 wire from a gate's input mcon to well outside the gate."""
    gates = [s for s in spares.values() if GRID_GROUP.match(s["group"] or "")
             and s["cell"] not in (FLOP_CELL, TIE_CELL) and s["name"] not in used]
    gate = sorted(gates, key=lambda s: natural_key(s["name"]))[0]
    pin = sorted(p for (i, p) in layout.pin_net if i == gate["name"])[0]
    net = layout.pin_net[(gate["name"], pin)]
    span = net_span(text, net)
    block = text[span[0]:span[1]]
    scale = layout.scale
    vias = [(int(x), int(y)) for x, y in re.findall(r"NEW li1 (?:TAPER )?\( (\d+) (\d+) \) L1M1_PR\w*", block)]
    if not vias:
        raise ValueError(f"no mcon via on tie net {net}")
    x, y = min(vias, key=lambda p: abs(p[0] / scale - gate["x"]) + abs(p[1] / scale - gate["y"]))
    wire = f"\n      NEW li1 ( {x} {y} ) ( {x + int(8 * scale)} * )"
    block = re.sub(r"\s*;\s*$", wire + " ;", block)
    return replace_span(text, span, block), f"li1 wire of 8 um from ({x / scale:.2f}, {y / scale:.2f}) on {net}, " \
        f"input {pin} of {gate['name']}"


def removed_group(text, layout, spares, used):
    """Remove a grid group without flip-flops from the middle of the grid, with its tie nets."""
    groups = {}
    for spare in spares.values():
        if GRID_GROUP.match(spare["group"] or ""):
            groups.setdefault(spare["group"], []).append(spare)
    without_flops = sorted(g for g, members in groups.items()
                           if all(s["cell"] != FLOP_CELL and s["name"] not in used for s in members))
    if not without_flops:
        raise ValueError("no grid group without flip-flops")
    group = without_flops[len(without_flops) // 2]
    members = {s["name"] for s in groups[group]}
    prefix = f"spare_{group}_"
    lines = text.split("\n")
    out = []
    removed_components = 0
    section = None
    skipping = False
    removed_nets = 0
    for line in lines:
        if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        if section == "COMPONENTS" and line.startswith(f"    - {prefix}"):
            removed_components += 1
            continue
        if section == "NETS":
            if line.startswith("    - "):
                skipping = line.split()[1].startswith(prefix)
                removed_nets += skipping
            if skipping:
                continue
            if prefix in line:
                line = re.sub(rf" \( {re.escape(prefix)}\S+ \w+ \)", "", line)
        out.append(line)
    text = "\n".join(out)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed_components} ;", text,
                  count=1, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) - removed_nets} ;", text, count=1, flags=re.M)
    return text, f"group {group} removed: {removed_components} cells, {removed_nets} tie nets", members


def clock_leaves(layout):
    """Leaf nets of the design's registers, with their gate, domain and registers."""
    leaves = {}
    for name, (master, x, y, _) in layout.components.items():
        if name.startswith("spare_") or not re.search(r"__\w*df\w*_\d+$", master):
            continue
        net = layout.pin_net.get((name, "CLK"))
        if net:
            gate, domain = layout.trace(net)
            leaves.setdefault(net, {"gate": gate, "domain": domain, "points": []})["points"].append((x, y))
    return leaves


def grid_flops(layout, spares, gated, used):
    flops = []
    for spare in sorted(spares.values(), key=lambda s: natural_key(s["name"])):
        if spare["cell"] == FLOP_CELL and GRID_GROUP.match(spare["group"] or "") and spare["name"] not in used:
            leaf, gate, domain = flop_clock(layout, spare["name"])
            if bool(gate) == gated:
                flops.append((spare, leaf, gate))
    return flops


def wrong_domain_leaf(text, layout, spares, used):
    """Move a grid flop's clock pin onto the busiest clk_mem leaf."""
    flops = grid_flops(layout, spares, False, used) or grid_flops(layout, spares, True, used)
    if not flops:
        raise ValueError("no grid flip-flop")
    spare, leaf, _ = flops[0]
    leaves = clock_leaves(layout)
    target = max((n for n, info in leaves.items() if info["domain"] == "clk_mem" and not info["gate"]),
                 key=lambda n: (len(leaves[n]["points"]), n))
    return move_pin(text, spare["name"], "CLK", leaf, target), f"CLK of {spare['name']} moved from {leaf} to the " \
        f"clk_mem leaf {target}"


def wrong_lane_leaf(text, layout, spares, used):
    """Move a lane flop's clock pin onto a leaf of the lane gate whose registers lie farthest from it."""
    flops = grid_flops(layout, spares, True, used)
    if not flops:
        raise ValueError("no grid flip-flop behind a lane gate")
    spare, leaf, gate = flops[0]
    leaves = clock_leaves(layout)
    gates = {}
    for net, info in leaves.items():
        if info["gate"] and info["gate"] != gate and info["domain"] == "clk_bp":
            gates.setdefault(info["gate"], []).append(net)

    def nearest(other):
        return min(abs(x - spare["x"]) + abs(y - spare["y"]) for net in gates[other] for x, y in leaves[net]["points"])

    other = max(gates, key=nearest)
    target = max(gates[other], key=lambda n: (len(leaves[n]["points"]), n))
    note = f"CLK of {spare['name']} moved from {leaf} (gate {plain(gate)}) to {target} of gate {plain(other)}, " \
        f"whose nearest register is {nearest(other):.0f} um away"
    return move_pin(text, spare["name"], "CLK", leaf, target), note


def untied_input(text, layout, spares, used):
    """Move an input of an unused gate off its tie net, onto the net that a used gate of its group drives."""
    groups = {}
    for name in sorted(used, key=natural_key):
        spare = spares.get(name)
        outputs = [net for (instance, pin), net in layout.pin_net.items() if instance == name
                   and layout.driver.get(net) == (name, pin)]
        if spare and outputs:
            groups.setdefault(spare["group"], (name, sorted(outputs)[0]))
    for spare in sorted(spares.values(), key=lambda s: natural_key(s["name"])):
        if spare["group"] not in groups or spare["name"] in used or spare["cell"] in (FLOP_CELL, TIE_CELL):
            continue
        pins = sorted(p for (i, p) in layout.pin_net if i == spare["name"])
        if not pins:
            continue
        driver, target = groups[spare["group"]]
        net = layout.pin_net[(spare["name"], pins[0])]
        return move_pin(text, spare["name"], pins[0], net, target), f"input {pins[0]} of the unused " \
            f"{spare['name']} moved from {net} to {target}, which the used {driver} drives"
    raise ValueError("no unused gate in a group with a used gate")


def unmapped_pin(text, layout, spares, used):
    """Move a used gate's input that the map leaves on its tie net onto the net of a mapped input."""
    for name, entry in sorted(used.items(), key=lambda item: natural_key(item[0])):
        spare = spares.get(name)
        if not spare or spare["cell"] in (FLOP_CELL, TIE_CELL):
            continue
        pins = {p: net for (i, p), net in layout.pin_net.items() if i == name}
        free = sorted(p for p in pins if p not in entry["pins"] and SPARE.match(layout.driver.get(pins[p], ("",))[0]))
        mapped = sorted(p for p in pins if p in entry["pins"] and layout.driver.get(pins[p], ("", ""))[1] not in
                        ("LO", "HI"))
        if free and mapped:
            return move_pin(text, name, free[0], pins[free[0]], pins[mapped[0]]), f"input {free[0]} of the used " \
                f"{name}, which the map leaves tied, moved from {pins[free[0]]} to {pins[mapped[0]]} of its {mapped[0]}"
    raise ValueError("no used gate with an input that the map leaves tied")


def main():
    parser = argparse.ArgumentParser(description="Derive the bad inputs of scripts/check_spares.py from a good layout")
    parser.add_argument("--def", dest="def_file", required=True, help="good routed DEF with spares")
    parser.add_argument("--dump", required=True, help="its spare dump")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    parser.add_argument("--plan", default=str(ROOT / "flow/spares.toml"))
    parser.add_argument("--lef", nargs="+", help="passed on to the check")
    parser.add_argument("--run", action="store_true", help="run the check on each bad input")
    parser.add_argument("--used", metavar="MAP", help="cell map of the ECO that the good layout carries")
    parser.add_argument("--base", metavar="LIST", help="spare list of the layout before the ECO")
    args = parser.parse_args()
    if args.used and not args.base:
        parser.error("--used needs --base")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"bad_inputs: reading {args.def_file}", flush=True)
    text = Path(args.def_file).read_text()
    layout = Layout(args.def_file)
    spares = spare_cells(layout)
    if not spares:
        print("bad_inputs: the good DEF has no spares")
        return 1
    dump = Path(args.dump).read_text()
    used = {}
    cases = dict(CASES)
    if args.used:
        used, _, faults = read_cell_map(args.used)
        if faults:
            print(f"bad_inputs: faults in the cell map {args.used}: {faults[:3]}")
            return 1
        cases.update(ECO_CASES)
        print(f"bad_inputs: {len(used)} spares used by {args.used}, each case checked as an ECO layout", flush=True)

    def check(def_file, dump_file, log):
        command = [sys.executable, str(ROOT / "scripts/check_spares.py"), "--def", str(def_file),
                   "--dump", str(dump_file), "--plan", args.plan]
        command += ["--lef", *args.lef] if args.lef else []
        command += ["--used", args.used, "--base", args.base] if args.used else []
        run = subprocess.run(command, capture_output=True, text=True)
        log.write_text(run.stdout + run.stderr)
        return run.returncode, run.stdout.splitlines()

    # Run the check on the good input
    # A case counts only where its check line passes on the good input, so
    # that the change and nothing else makes it fail.
    passing = set()
    if args.run:
        print("bad_inputs: running the check on the good input", flush=True)
        _, lines = check(args.def_file, args.dump, out / "good.log")
        passing = {line[5:].split(":")[0] for line in lines if line.startswith("PASS ")}
        for item in sorted({item for items in cases.values() for item in items} - passing):
            print(f"bad_inputs: {item} does not pass on the good input", flush=True)

    failures = 0
    for case, expected in cases.items():
        try:
            result = globals()[case](text, layout, spares, used)
        except ValueError as error:
            print(f"bad_inputs: {case} not made: {error}", flush=True)
            failures += 1
            continue
        bad_text, note = result[:2]
        bad_dump = dump
        if len(result) == 3:
            bad_dump = "".join(line for line in dump.splitlines(keepends=True) if line.split()[0] not in result[2])
        (out / f"{case}.def").write_text(bad_text)
        (out / f"{case}_dump.txt").write_text(bad_dump)
        print(f"bad_inputs: {case}: {note}", flush=True)
        if not args.run:
            continue

        # Run the check on the bad input
        code, lines = check(out / f"{case}.def", out / f"{case}_dump.txt", out / f"{case}.log")
        failed = [line for line in lines
                  if any(line.startswith(f"FAIL {item}:") and item in passing for item in expected)]
        caught = code == 1 and failed
        failures += not caught
        print(f"{'PASS' if caught else 'FAIL'} bad input {case}: check exit {code}", flush=True)
        for line in failed:
            print(f"    {line}", flush=True)
    if args.run:
        print(f"{len(cases) - failures} passed, {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
