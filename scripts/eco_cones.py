#!/usr/bin/env python3
"""ECO logic cones"""

import argparse
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl|sdl)")
MACRO = re.compile(r"sky130_sram_")
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
RESET_PINS = {"RESET_B", "SET_B"}
VECTORS = 1 << 16
MASK = (1 << VECTORS) - 1


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {"dirs": {}, "functions": {}}
                pin = None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                cells[cell]["dirs"][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                cells[cell]["functions"][pin] = match.group(1)
    return cells


def read_netlist(path):
    """Ports and instances of a flat netlist, with bus pins split into bits."""
    text = open(path).read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in (plain(part) for part in match.group(5).split(",")):
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", match.group(3), re.S):
            pin, expression = pin_match.group(1), pin_match.group(2).strip()
            if expression.startswith("{"):
                parts = [plain(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", expression[1:-1])]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif expression:
                pins[pin] = plain(expression)
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        sys.exit(f"eco cones: no instances read from {path}")
    return ports, instances


def pin_direction(cells, master, pin):
    if master not in cells:
        sys.exit(f"eco cones: no Liberty view of {master}")
    directions = cells[master]["dirs"]
    return directions.get(pin, directions.get(pin.split("[")[0]))


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.values = {}

    def is_state(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def registers(self):
        return sorted(name for name in self.instances if self.is_state(name))

    def data_pins(self, name):
        master, pins = self.instances[name]
        return sorted(pin for pin in pins if pin_direction(self.cells, master, pin) == "input"
                      and pin not in SCAN_PINS and pin not in CLOCK_PINS)

    def leaf_key(self, net):
        """The start point that drives a net, or None for a gate."""
        if re.fullmatch(r"\d+'[bh][01]", net):
            return ("constant", net)
        if net not in self.driver:
            return ("undriven", net)
        instance, pin = self.driver[net]
        if instance == "":
            return ("port", pin)
        if self.is_state(instance):
            return ("state", instance, pin)
        return None

    def value(self, net, leaf_value):
        """Bit-parallel value of a net over random start points."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = leaf_value(key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            inputs = [pins[name] for name in pins if pin_direction(self.cells, master, name) == "input"]
            waiting = [name for name in inputs if name not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.cells[master]["functions"].get(pin)
            if function is None:
                sys.exit(f"eco cones: {master} pin {pin} has no function")
            self.values[current] = evaluate(function, {name: self.values[pins[name]] for name in pins
                                                       if pin_direction(self.cells, master, name) == "input"})
            stack.pop()
        return self.values[net]

    def cone_starts(self, net):
        """Start points in the fan-in of a net."""
        starts = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf_key(current) is not None:
                starts.add(current)
                continue
            instance, _ = self.driver[current]
            master, pins = self.instances[instance]
            stack.extend(net for name, net in pins.items() if pin_direction(self.cells, master, name) == "input")
        return starts

    def cone(self, nets):
        """Gates in the fan-in of the nets, up to start points."""
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf_key(net) is not None:
                continue
            instance, _ = self.driver[net]
            if instance in gates:
                continue
            gates.add(instance)
            master, pins = self.instances[instance]
            stack.extend(net for name, net in pins.items() if pin_direction(self.cells, master, name) == "input")
        return gates


COMPILED = {}


def evaluate(function, inputs):
    code = COMPILED.get(function)
    if code is None:
        expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
        expression = re.sub(r"\b1\b", "MASK", expression)
        code = compile(f"({expression}) & MASK", function, "eval")
        COMPILED[function] = code
    return eval(code, {"MASK": MASK}, {"v": inputs})


def smt_expression(function, operands):
    """SMT-LIB form of a Liberty function over named operands."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|^+*()]", function)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] in ("|", "+"):
            position += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and (tokens[position] in ("&", "*") or tokens[position] in ("!", "(")
                                          or re.match(r"\w", tokens[position])):
            if tokens[position] in ("&", "*"):
                position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def parse_not():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return f"(not {parse_not()})"
        if tokens[position] == "(":
            position += 1
            inner = parse_or()
            if tokens[position] != ")":
                sys.exit(f"eco cones: cannot read function {function}")
            position += 1
            return inner
        name = tokens[position]
        position += 1
        if name in ("0", "1"):
            return "true" if name == "1" else "false"
        return operands[name]

    result = parse_or()
    if position != len(tokens):
        sys.exit(f"eco cones: cannot read function {function}")
    return result


class Prover:
    """Proves register inputs of two netlists equal with an SMT solver."""

    def __init__(self, netlists, timeout_ms):
        self.netlists = netlists
        self.timeout_ms = timeout_ms
        self.defined = set()
        self.leaves = {}

    def leaf_symbol(self, key):
        if key[0] == "constant":
            return "true" if key[1].endswith("1") else "false"
        if key not in self.leaves:
            self.leaves[key] = f"leaf_{len(self.leaves)}"
        return self.leaves[key]

    def define(self, tag, netlist, net, out):
        """Write definitions of a net's cone; return its symbol."""
        key = netlist.leaf_key(net)
        if key is not None:
            symbol = self.leaf_symbol(key)
            if symbol.startswith("leaf_") and symbol not in self.defined:
                self.defined.add(symbol)
                out.append(f"(declare-const {symbol} Bool)")
            return symbol
        symbol = f"|{tag}:{net}|"
        if symbol in self.defined:
            return symbol
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            current_symbol = f"|{tag}:{current}|"
            if current_symbol in self.defined:
                continue
            if netlist.leaf_key(current) is not None:
                self.define(tag, netlist, current, out)
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            inputs = [name for name in pins if pin_direction(netlist.cells, master, name) == "input"]
            if expanded:
                operands = {}
                for name in inputs:
                    operand = pins[name]
                    key = netlist.leaf_key(operand)
                    operands[name] = self.define(tag, netlist, operand, out) if key is not None else f"|{tag}:{operand}|"
                function = netlist.cells[master]["functions"].get(pin)
                if function is None:
                    sys.exit(f"eco cones: {master} pin {pin} has no function")
                out.append(f"(define-fun {current_symbol} () Bool {smt_expression(function, operands)})")
                self.defined.add(current_symbol)
                continue
            stack.append((current, True))
            for name in inputs:
                operand = pins[name]
                if netlist.leaf_key(operand) is None and f"|{tag}:{operand}|" not in self.defined:
                    stack.append((operand, False))
        return symbol

    def differ(self, pairs):
        """For each (frozen net, patched net), whether they can differ: True, False or None (undecided)."""
        frozen, patched = self.netlists
        script = [f"(set-option :timeout {self.timeout_ms})"]
        for frozen_net, patched_net in pairs:
            old = self.define("f", frozen, frozen_net, script)
            new = self.define("p", patched, patched_net, script)
            script += ["(push 1)", f"(assert (not (= {old} {new})))", "(check-sat)", "(pop 1)"]
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script) + "\n", capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            sys.exit(f"eco cones: the solver gave {answers[:5]} for {len(pairs)} proofs: {result.stderr[:400]}")
        return [True if answer == "sat" else False if answer == "unsat" else None for answer in answers]


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state an RTL change alters, "
                                     "and write their fan-in cones from the new netlist as edits of the database.")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True, help="Tcl data file of the edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instances of the changed modules: their registers, and those that read them, are proved")
    parser.add_argument("--timeout-ms", type=int, default=60000)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    frozen = Netlist(args.frozen, cells)
    patched = Netlist(args.patched, cells)
    print(f"eco cones: {len(frozen.instances)} frozen and {len(patched.instances)} patched instances read", flush=True)

    # Give both netlists the same random start points
    generator = random.Random(args.seed)
    leaf_values = {}

    def leaf_value(key):
        if key[0] == "constant":
            return MASK if key[1].endswith("1") else 0
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(VECTORS)
        return leaf_values[key]

    # Compare every register input over random start points
    # A difference found here is certain. Inputs that agree over every
    # vector are proved equal where their register lies in the changed
    # modules or reads one of their registers, since only those can change.
    changed = []
    added = []
    agreeing = []
    in_scope = tuple(f"{instance}." for instance in args.scope)
    for name in patched.registers():
        if name not in frozen.instances:
            added.append(name)
            continue
        if patched.instances[name][0].split("__")[-1].rstrip("_0123456789") != \
                frozen.instances[name][0].split("__")[-1].rstrip("_0123456789"):
            sys.exit(f"eco cones: {name} changes its cell type, which this stage does not handle")
        for pin in patched.data_pins(name):
            new = patched.value(patched.instances[name][1][pin], leaf_value)
            old = frozen.value(frozen.instances[name][1][pin], leaf_value)
            if new != old:
                changed.append((name, pin))
            else:
                agreeing.append((name, pin))
    print(f"eco cones: {len(changed)} register inputs differ over random start points", flush=True)

    # Prove the agreeing inputs in scope
    to_prove = []
    for name, pin in agreeing:
        net = patched.instances[name][1][pin]
        starts = {key[1] for key in (patched.leaf_key(leaf) for leaf in patched.cone_starts(net)) if key and key[0] == "state"}
        if name.startswith(in_scope) or any(start.startswith(in_scope) for start in starts):
            to_prove.append((name, pin))
    prover = Prover((frozen, patched), args.timeout_ms)
    verdicts = prover.differ([(frozen.instances[name][1][pin], patched.instances[name][1][pin]) for name, pin in to_prove])
    undecided = [item for item, verdict in zip(to_prove, verdicts) if verdict is None]
    if undecided:
        sys.exit(f"eco cones: {len(undecided)} proofs undecided, such as {undecided[:3]}")
    proved_changed = [item for item, verdict in zip(to_prove, verdicts) if verdict]
    changed += proved_changed
    print(f"eco cones: {len(to_prove)} agreeing inputs in scope proved, {len(proved_changed)} of them differ", flush=True)
    removed = [name for name in frozen.registers() if name not in patched.instances]
    for port, direction in patched.ports.items():
        if direction == "output" and port in patched.driver or direction == "output" and port in frozen.driver:
            if patched.value(port, leaf_value) != frozen.value(port, leaf_value):
                sys.exit(f"eco cones: output {port} changes, which this stage does not handle")
    if removed:
        sys.exit(f"eco cones: {len(removed)} registers removed ({removed[:4]}), which this stage does not handle")
    print(f"eco cones: {len(changed)} register inputs change, {len(added)} registers added", flush=True)

    # Collect the cones of the changed inputs and the new registers
    targets = [patched.instances[name][1][pin] for name, pin in changed]
    for name in added:
        targets += [patched.instances[name][1][pin] for pin in patched.data_pins(name) if pin not in RESET_PINS]
    gates = sorted(patched.cone(targets))
    frozen_gates = frozen.cone([frozen.instances[name][1][pin] for name, pin in changed])

    # Name the new cells and nets
    # Every gate and internal net of a cone is new. A start point keeps the
    # database's net, which the router script finds by the register or port.
    net_names = {}
    leaves = {}

    def new_net(net):
        key = patched.leaf_key(net)
        if key is not None and not (key[0] == "state" and key[1] in added):
            if key[0] in ("constant", "undriven"):
                sys.exit(f"eco cones: cone reaches {key[0]} net {net}")
            leaves[net] = key
            return None
        if net not in net_names:
            net_names[net] = f"eco1_net_{len(net_names)}"
        return net_names[net]

    gate_names = {gate: f"eco1_cell_{index}" for index, gate in enumerate(gates)}
    lines = ["# Edits of ECO 1, written by scripts/eco_cones.py from the frozen and patched netlists", ""]
    lines.append("set eco_cells {")
    for gate in gates:
        master, pins = patched.instances[gate]
        lines.append(f"  {{{gate_names[gate]} {master} {{{gate}}}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for gate in gates:
        master, pins = patched.instances[gate]
        for pin, net in sorted(pins.items()):
            name = new_net(net)
            lines.append(f"  {{{gate_names[gate]} {pin} {name if name else '-'} {{{net}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in added:
        master, pins = patched.instances[name]
        lines.append(f"  {{{{{name}}} {master}}}")
    lines.append("}")
    lines.append("set eco_register_pins {")
    for name in added:
        master, pins = patched.instances[name]
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS or pin in RESET_PINS:
                continue
            name_of_net = new_net(net)
            lines.append(f"  {{{{{name}}} {pin} {name_of_net if name_of_net else '-'} {{{net}}}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for name, pin in changed:
        net = patched.instances[name][1][pin]
        name_of_net = new_net(net)
        lines.append(f"  {{{{{name}}} {pin} {name_of_net if name_of_net else '-'} {{{net}}}}}")
    lines.append("}")
    lines.append("set eco_leaves {")
    for net, key in sorted(leaves.items()):
        if key[0] == "port":
            lines.append(f"  {{{{{net}}} port {{{key[1]}}} -}}")
        else:
            lines.append(f"  {{{{{net}}} state {{{key[1]}}} {key[2]}}}")
    lines.append("}")

    # Templates for the new registers' clock and reset
    # A new register takes the clock and reset of an existing register that
    # shares both nets in the patched netlist, from its own module where it
    # has one.
    lines.append("set eco_templates {")
    for name in added:
        master, pins = patched.instances[name]
        clock = pins.get("CLK")
        reset = pins.get("RESET_B", pins.get("SET_B"))
        templates = [other for other in patched.registers() if other not in added
                     and patched.instances[other][1].get("CLK") == clock
                     and patched.instances[other][1].get("RESET_B", patched.instances[other][1].get("SET_B")) == reset]
        if not templates:
            sys.exit(f"eco cones: no existing register shares the clock and reset of {name}")
        module = name.rsplit(".", 1)[0] + "."
        templates = [other for other in templates if other.startswith(module)] or templates
        lines.append(f"  {{{{{name}}} {{{' '.join('{' + other + '}' for other in templates)}}}}}")
    lines.append("}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Report
    with open(args.report, "w") as report:
        report.write(f"frozen netlist {args.frozen}: {len(frozen.instances)} instances\n")
        report.write(f"patched netlist {args.patched}: {len(patched.instances)} instances\n")
        report.write(f"random start points: {VECTORS} vectors, seed {args.seed}\n")
        report.write(f"scope: {' '.join(args.scope)}\n")
        report.write(f"proved by the solver: {len(to_prove)} register inputs, {len(proved_changed)} differ\n")
        report.write(f"registers added {len(added)}\n")
        for name in added:
            report.write(f"  added {name}\n")
        report.write(f"register inputs changed {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  changed {name} {pin}\n")
        report.write(f"cone gates {len(gates)}\n")
        report.write(f"frozen cone gates of the changed inputs {len(frozen_gates)}\n")
        report.write(f"cone start points {len(leaves)}\n")
    print(f"eco cones: {len(gates)} gates in the cones, {len(leaves)} start points; wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
