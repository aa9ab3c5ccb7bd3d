#!/usr/bin/env python3
"""GDS of swath_bp for the top"""

import argparse
import sys

import klayout.db as db

# Metal layers of sky130 (li1, met1 to met5)
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged GDS of the block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the merged layout
    layout = db.Layout()
    print(f"handoff_gds: reading {args.gds}", flush=True)
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"handoff_gds: no cell {args.top} in {args.gds}")
    if [cell.name for cell in layout.top_cells()] != [args.top]:
        sys.exit(f"handoff_gds: top cells are {[cell.name for cell in layout.top_cells()]}, not {args.top} alone")

    # Copy the block's pin shapes onto the drawing datatype
    # The top's router connects to metal on datatype 20 only, so a pin drawn on
    # datatype 16 alone can leave its wire stopping short of the block.
    total = added = 0
    for name, number in METAL_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        drawn = {shape.polygon for shape in top.shapes(drawing_layer).each() if shape.is_box() or shape.is_polygon()}
        count = 0
        for shape in top.shapes(pin_layer).each():
            if not (shape.is_box() or shape.is_polygon()):
                continue
            count += 1
            if shape.polygon not in drawn:
                top.shapes(drawing_layer).insert(shape.polygon)
                added += 1
        total += count
        if count:
            print(f"handoff_gds: {name} has {count} pin shapes on datatype {PIN_DATATYPE}", flush=True)
    if total == 0:
        sys.exit("handoff_gds: no pin shapes on any metal layer")
    print(f"handoff_gds: {added} of {total} pin shapes added on datatype {DRAWING_DATATYPE}, "
          f"the rest were there already", flush=True)

    # Write the layout
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"handoff_gds: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
