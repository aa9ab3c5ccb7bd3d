#!/usr/bin/env python3
"""Equal li1 of two layouts"""

import argparse
import sys
import time

import klayout.db as db

LI1 = (67, 20)


def merged_li1(path, extra=None):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.layer(*LI1)
    if extra is not None:
        # Bad input: one more li1 rectangle at the given place, in um
        x, y = extra
        top.shapes(index).insert(db.DBox(x, y, x + 0.17, y + 0.17).to_itype(layout.dbu))
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region, layout.dbu


def main():
    parser = argparse.ArgumentParser(description="Fail unless the merged li1 of a layout equals that of its start")
    parser.add_argument("--start", required=True, help="GDS of the start layout")
    parser.add_argument("--layout", required=True, help="GDS of the changed layout")
    parser.add_argument("--add", nargs=2, type=float, metavar=("X", "Y"),
                        help="add an li1 square at X Y um to the changed layout, which must then fail")
    args = parser.parse_args()

    started = time.time()
    print(f"li1: reading {args.start}", flush=True)
    start, dbu = merged_li1(args.start)
    print(f"li1: reading {args.layout}", flush=True)
    changed, _ = merged_li1(args.layout, tuple(args.add) if args.add else None)
    if start.is_empty() or changed.is_empty():
        sys.exit("li1: FAIL, a layout has no li1 shapes")
    difference = start ^ changed
    count = difference.count()
    print(f"li1: {start.count()} and {changed.count()} merged polygons, {count} differ "
          f"({difference.area() * dbu * dbu:.4f} um2), {time.time() - started:.0f} s")
    for polygon in list(difference.each())[:10]:
        box = polygon.bbox()
        print(f"li1: differs at {box.left * dbu:.3f} {box.bottom * dbu:.3f} to {box.right * dbu:.3f} {box.top * dbu:.3f}")
    if count:
        sys.exit("li1: FAIL")
    print("li1: PASS")


if __name__ == "__main__":
    main()
