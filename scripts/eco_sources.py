#!/usr/bin/env python3
"""ECO source copy"""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["design.json", "rtl", "tb", "model", "tests"]


def main():
    parser = argparse.ArgumentParser(description="Copy the frozen sources and apply an ECO patch to the copy.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design description to write for the copy")
    args = parser.parse_args()

    # Copy the frozen sources
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(args.out, name))
        else:
            shutil.copy2(name, os.path.join(args.out, name))
    print(f"eco sources: copied {', '.join(COPIED)} to {args.out}")

    # Apply the patch, refusing fuzz and rejects
    with open(args.patch) as patch_file:
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-", "-d", args.out],
                                stdin=patch_file, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco sources: {args.patch} does not apply to the frozen sources")
    print(f"eco sources: applied {args.patch}")

    # Point the design description at the copy
    # The sign-off reads every path from the project's root, so each file of
    # the patched description gets the copy's folder in front.
    with open(os.path.join(args.out, "design.json")) as design_file:
        design = json.load(design_file)
    prefix = os.path.relpath(args.out)
    if prefix.startswith(".."):
        prefix = os.path.abspath(args.out)

    def moved(paths):
        return [os.path.join(prefix, path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc") or [])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench.get("inc") or [])
    bench["data"] = moved(bench.get("data") or [])
    design["spec"] = os.path.join(prefix, design["spec"]) if design.get("spec") and os.path.exists(os.path.join(args.out, design["spec"])) else design.get("spec")
    design["model"] = os.path.join(prefix, design["model"])
    for path in design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit(f"eco sources: {path} named by the patched design description does not exist")
    with open(args.design, "w") as design_file:
        json.dump(design, design_file, indent=2)
        design_file.write("\n")
    print(f"eco sources: wrote {args.design}")


if __name__ == "__main__":
    main()
