#!/usr/bin/env python3
# Pin comparison of two hand-off abstracts

import argparse
import re
import sys


def read_pins(path):
    """Each PIN block of the abstract, in order, as its shape lines and its antenna lines."""
    pins = {}
    order = []
    pin = None
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        match = re.match(r"PIN (\S+)$", stripped)
        if match:
            pin = match.group(1)
            if pin in pins:
                sys.exit(f"lef_pin_changes: pin {pin} twice in {path}, line {number}")
            pins[pin] = {"shape": [], "antenna": {}}
            order.append(pin)
        elif pin and stripped == f"END {pin}":
            pin = None
        elif pin and stripped.startswith("ANTENNA"):
            fields = stripped.rstrip(" ;").split()
            if fields[0] == "ANTENNAMODEL":
                pins[pin]["shape"].append(stripped)
                continue
            layer = fields[3] if len(fields) >= 4 and fields[2] == "LAYER" else "-"
            try:
                pins[pin]["antenna"][(fields[0], layer)] = float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"lef_pin_changes: cannot read line {number} of {path}: {stripped}")
        elif pin:
            pins[pin]["shape"].append(stripped)
    if pin:
        sys.exit(f"lef_pin_changes: pin {pin} of {path} has no END")
    if not pins:
        sys.exit(f"lef_pin_changes: no PIN in {path}")
    return order, pins


def largest_ratio(antenna):
    ratios = [value for (key, _), value in antenna.items() if key == "ANTENNAMAXAREACAR"]
    return max(ratios) if ratios else 0.0


def main():
    parser = argparse.ArgumentParser(description="Hold the pins of an abstract to a released one and list antenna changes")
    parser.add_argument("--released", required=True, help="abstract of the released views")
    parser.add_argument("--built", required=True, help="abstract built from the layout")
    parser.add_argument("--out", help="file for the list of antenna changes")
    args = parser.parse_args()

    # Compare pin order and shapes
    print(f"lef_pin_changes: {args.built} against {args.released}", flush=True)
    released_order, released = read_pins(args.released)
    built_order, built = read_pins(args.built)
    faults = []
    if released_order != built_order:
        faults.append("pin order or pin names differ")
    for pin in released_order:
        if pin in built and released[pin]["shape"] != built[pin]["shape"]:
            faults.append(f"pin {pin}: direction, use or shapes differ")

    # List the antenna changes
    rows = []
    for pin in built_order:
        if pin not in released or released[pin]["antenna"] == built[pin]["antenna"]:
            continue
        old = released[pin]["antenna"]
        new = built[pin]["antenna"]
        gate_old = max([v for (k, _), v in old.items() if k == "ANTENNAGATEAREA"], default=0.0)
        gate_new = max([v for (k, _), v in new.items() if k == "ANTENNAGATEAREA"], default=0.0)
        rows.append((pin, gate_old, gate_new, largest_ratio(old), largest_ratio(new)))
    lines = [f"# Antenna changes of {args.built} against {args.released}, written by scripts/lef_pin_changes.py",
             "# pin  gate_area_before  gate_area_after  largest_area_ratio_before  largest_area_ratio_after"]
    lines += [f"{pin}  {a:.6f}  {b:.6f}  {c:.3f}  {d:.3f}" for pin, a, b, c, d in rows]
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    worst = max(rows, key=lambda row: row[4], default=None)
    print(f"lef_pin_changes: {len(built_order)} pins, {len(rows)} with changed antenna figures"
          + (f", largest area ratio now {worst[4]:.1f} on {worst[0]}" if worst else ""), flush=True)

    if faults:
        for fault in faults[:20]:
            print(f"lef_pin_changes: FAIL {fault}")
        sys.exit(1)
    print("lef_pin_changes: PASS, pin order and shapes equal")


if __name__ == "__main__":
    main()
