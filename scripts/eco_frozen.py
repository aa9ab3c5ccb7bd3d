#!/usr/bin/env python3
"""Frozen exceptions of a metal-only ECO"""

import argparse
import re
import sys

BEGIN = "# Names below are written by scripts/eco_frozen.py from the ECO's changed nets"
END = "# End of the written names"


def li1_vias(def_path):
    # mcon contacts of every regular net, whose via definitions carry li1
    vias = {}
    in_nets = False
    net = None
    x = y = None
    with open(def_path) as def_file:
        for line in def_file:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "-" and index + 1 < len(tokens) and net is None:
                    net = tokens[index + 1].replace("\\", "")
                    vias.setdefault(net, set())
                    index += 2
                    continue
                if token == ";":
                    net = None
                elif net and token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                    x = x if tokens[index + 1] == "*" else tokens[index + 1]
                    y = y if tokens[index + 2] == "*" else tokens[index + 2]
                    index += 4
                    continue
                elif net and token.startswith("L1M1"):
                    vias[net].add((token, x, y))
                index += 1
    return vias


def main():
    parser = argparse.ArgumentParser(description="Write the changed nets of a metal-only ECO into the except list "
                                     "of its sign-off configuration, or check that the list is current.")
    parser.add_argument("--nets", required=True, help="changed nets listed by the ECO's connect stage")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--layout", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail unless the configuration already holds the list")
    args = parser.parse_args()

    # Read the changed nets
    names = []
    for line in open(args.nets):
        name = line.strip()
        if not name:
            continue
        if not re.fullmatch(r"[\w\\\[\]$.]+", name):
            sys.exit(f"eco frozen: cannot read net name '{name}' of {args.nets}")
        names.append(name)
    if not names:
        sys.exit(f"eco frozen: {args.nets} lists no changed net")
    print(f"eco frozen: {len(names)} changed nets")

    # Keep the nets whose mcon contacts moved
    # The sign-off's layer items count an mcon contact, whose via carries
    # li1, as an li1 change where no contact of any net stood before or
    # stands after, and refuse a listed name that has no change.
    start = li1_vias(args.start)
    layout = li1_vias(args.layout)
    start_places = {place for places in start.values() for place in places}
    layout_places = {place for places in layout.values() for place in places}
    moved = {net for net, places in layout.items() if places - start_places}
    moved |= {net for net, places in start.items() if places - layout_places}
    strangers = sorted(moved - set(names))
    if strangers:
        sys.exit(f"eco frozen: mcon contacts moved on nets that the ECO did not change: {strangers[:5]}")
    names = [name for name in names if name in moved]
    if not names:
        sys.exit("eco frozen: no changed net has a new or lost mcon contact, which cannot be")
    print(f"eco frozen: {len(names)} of them gained or lost an mcon contact")

    # Write the list between the markers
    # Literal strings keep the escaped brackets of the database's names.
    block = [BEGIN, "except = ["] + [f"  '{name}'," for name in sorted(set(names))] + ["]", END]
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"eco frozen: {args.config} has no written list between its markers")
    updated = pattern.sub(lambda match: "\n".join(block), text)
    if args.check:
        if updated != text:
            sys.exit(f"eco frozen: the except list of {args.config} differs from {args.nets}; run make eco-frozen")
        print(f"eco frozen: {args.config} is current")
        return
    with open(args.config, "w") as out:
        out.write(updated)
    print(f"eco frozen: wrote {len(set(names))} names into {args.config}")


if __name__ == "__main__":
    main()
