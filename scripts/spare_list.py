#!/usr/bin/env python3
# Spare cell list of swath_bp

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import (FLOP_CELL, TIE_CELL, Layout, flop_clock, natural_key, plain, read_cell_map,  # noqa: E402
                          spare_cells)

COLUMNS = ("instance", "cell", "x_um", "y_um", "orient", "clock_leaf", "domain", "chain", "position", "tie_net", "leaf")
ECO_COLUMNS = ("used",)


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off list of the spare cells")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the final layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", metavar="MAP", help="cell map of the ECO that the layout carries")
    args = parser.parse_args()

    print(f"spare_list: reading {args.def_file}", flush=True)
    layout = Layout(args.def_file)
    spares = spare_cells(layout)
    if not spares:
        print("spare_list: no instance named spare_*", file=sys.stderr)
        return 1
    strangers = [name for name, spare in spares.items() if spare["cell"] is None]
    if strangers:
        print(f"spare_list: names off the pattern spare_<group>_<cell>_<n>: {strangers[:5]}", file=sys.stderr)
        return 1

    # Read the used spares
    used = {}
    if args.used:
        used, _, faults = read_cell_map(args.used)
        faults += [f"{name} is not a spare of the layout" for name in sorted(set(used) - set(spares))]
        if faults:
            print(f"spare_list: faults in the cell map {args.used}: {faults[:5]}", file=sys.stderr)
            return 1
        print(f"spare_list: {len(used)} spares used by {args.used}", flush=True)

    # Find each flop's chain and position
    print("spare_list: walking the scan chains", flush=True)
    place = {}
    for chain, members in enumerate(layout.chains()):
        for position, (flop, _) in enumerate(members):
            place[flop] = (chain, position)

    spare_pins = {}
    for (instance, pin), net in layout.pin_net.items():
        if instance in spares:
            spare_pins.setdefault(instance, []).append(net)

    rows = []
    for name in sorted(spares, key=natural_key):
        spare = spares[name]
        row = [name, spare["cell"], f"{spare['x']:.3f}", f"{spare['y']:.3f}", spare["orient"]]
        gated = "-"
        if spare["cell"] == FLOP_CELL:
            leaf, gate, domain = flop_clock(layout, name)
            if name not in place or leaf is None or domain is None:
                print(f"spare_list: {name} has no chain or no traced clock", file=sys.stderr)
                return 1
            row += [plain(leaf), domain, str(place[name][0]), str(place[name][1]), "-"]
            gated = "gated" if gate else "ungated"
        elif spare["cell"] == TIE_CELL:
            row += ["-"] * 5
        else:
            inputs = sorted({plain(net) for net in spare_pins.get(name, [])
                             if layout.driver.get(net, (None, None))[1] in ("LO", "HI")})
            row += ["-", "-", "-", "-", ",".join(inputs) or "-"]
        row.append(gated)
        if args.used:
            row.append("_".join(used[name]["function"].split()) if name in used else "-")
        rows.append(row)

    # Write the list
    columns = COLUMNS + (ECO_COLUMNS if args.used else ())
    widths = [max(len(column), *(len(row[i]) for row in rows)) for i, column in enumerate(columns)]
    lines = ["# Spare cells of swath_bp",
             "# Written by scripts/spare_list.py from the final layout. Do not edit by hand.",
             "# Places are the lower left corners in um, with the orientation as placed. Chain positions count",
             "# the flops from the chain's scan_in port, starting at 0. The leaf column says whether a flop's",
             "# clock leaf is behind a clock gate, which for a spare is always its lane's gate (gated), or not",
             "# (ungated)."]
    if args.used:
        lines += ["# The used column gives what each spare does in the ECO, from its cell map, with '_' for spaces,",
                  "# and '-' for a spare that is still unused. A used gate's tie_net lists the tie nets that its",
                  "# free inputs are still on.",
                  f"# Cell map: {args.used}"]
    lines += ["# " + "  ".join(column.ljust(widths[i]) for i, column in enumerate(columns)).rstrip()]
    lines += ["  " + "  ".join(value.ljust(widths[i]) for i, value in enumerate(row)).rstrip() for row in rows]
    Path(args.out).write_text("\n".join(lines) + "\n")
    flops = sum(1 for row in rows if row[1] == FLOP_CELL)
    print(f"spare_list: {len(rows)} spares, {flops} flip-flops"
          + (f", {len(used)} used" if args.used else "") + f", written to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        print(f"spare_list: cannot read the design: {error!r}", file=sys.stderr)
        sys.exit(1)
