#!/usr/bin/env python3
"""Frozen exceptions of an ECO"""

import argparse
import re
import sys

BEGIN = "# Names below are written by scripts/eco_frozen.py from the ECO's cell list"
END = "# End of the written names"


def main():
    parser = argparse.ArgumentParser(description="Write the added flip-flops and the swept cells of an ECO into the "
                                     "except list of its sign-off configuration, or check that the list is current.")
    parser.add_argument("--cells", required=True, help="cell list of the ECO's logic step")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail unless the configuration already holds the list")
    args = parser.parse_args()

    # Read the added registers and the removed cells
    added = []
    removed = []
    for line in open(args.cells):
        fields = line.split()
        if fields[:2] == ["added", "register"]:
            added.append(fields[2])
        elif fields[:1] == ["removed"]:
            removed.append(fields[1])
        elif fields[:2] != ["added", "gate"]:
            sys.exit(f"eco frozen: cannot read line '{line.strip()}' of {args.cells}")
    if not added or not removed:
        sys.exit(f"eco frozen: {args.cells} lists {len(added)} added registers and {len(removed)} removed cells")
    print(f"eco frozen: {len(added)} added flip-flops, {len(removed)} swept cells")

    # Write the list between the markers
    names = sorted(added) + sorted(removed)
    # Literal strings keep the escaped brackets of the database's names
    block = [BEGIN, "except = ["] + [f"  '{name}'," for name in names] + ["]", END]
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"eco frozen: {args.config} has no written list between its markers")
    updated = pattern.sub(lambda match: "\n".join(block), text)
    if args.check:
        if updated != text:
            sys.exit(f"eco frozen: the except list of {args.config} differs from {args.cells}; run make eco-frozen")
        print(f"eco frozen: {args.config} is current")
        return
    with open(args.config, "w") as out:
        out.write(updated)
    print(f"eco frozen: wrote {len(names)} names into {args.config}")


if __name__ == "__main__":
    main()
