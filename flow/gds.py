#!/usr/bin/env python3
"""GDS merge of swath_bp"""

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose block pins get drawn shapes (li1, met1 to met5)
PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map
    # LEF paths are given in full, since the technology file counts its own
    # from the DEF's folder and a via-less GDS would only warn.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Empty the abstracts of the cells and macros
    abstracts = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            abstracts[cell.name] = cell
    print(f"gds: {len(abstracts)} cell and macro abstracts to replace")

    # Copy each layout into its abstract
    # Each file is read on its own, because both macros hold bit cells of the
    # same names, which would add up if the files were read into one layout.
    replaced = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for name, cell in abstracts.items():
            if name in replaced:
                continue
            source_cell = source.cell(name)
            if source_cell is not None:
                cell.copy_tree(source_cell)
                replaced.add(name)
        print(f"gds: {os.path.basename(path)} read, {len(replaced)} replaced so far")
    missing = sorted(set(abstracts) - replaced)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    # Draw the block pins on the metal
    # Pin shapes are read onto the pin datatype only, where wires of the
    # level above could stop short of them.
    copied = 0
    for layer_number in PIN_LAYERS:
        pin_layer = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(layer_number, DRAWING_DATATYPE)
        for shape in top.shapes(pin_layer).each():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit("gds: no block pin shapes found")
    print(f"gds: {copied} pin shapes drawn on datatype {DRAWING_DATATYPE}")

    # Write the top cell and what it uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    merged.write(args.out, save_options)
    print(f"gds: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
