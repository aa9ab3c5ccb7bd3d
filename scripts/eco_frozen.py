#!/usr/bin/env python3
"""Frozen exceptions of a metal-only ECO"""

import argparse
import re
import sys

BEGIN = "# Names below are written by scripts/eco_frozen.py from the ECO's changed nets"
END = "# End of the written names"


def main():
    parser = argparse.ArgumentParser(description="Write the changed nets of a metal-only ECO into the except list "
                                     "of its sign-off configuration, or check that the list is current.")
    parser.add_argument("--nets", required=True, help="changed nets listed by the ECO's connect stage")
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
