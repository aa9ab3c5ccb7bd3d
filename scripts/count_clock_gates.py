#!/usr/bin/env python3
# Clock gate count of the RTL and a netlist

import argparse
import json
import re
import subprocess
import sys

GATE_CELL = "sky130_fd_sc_hd__sdlclkp"


def rtl_gates(design, libraries):
    """Clock gate cells of the elaborated and flattened RTL, with the cells and macros as black boxes."""
    files = " ".join(design["files"])
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += (f"read_slang --ignore-assertions {files} --top {design['top']}; hierarchy -top {design['top']}; flatten; "
               f"select -count t:{GATE_CELL}_*")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    match = re.search(r"(\d+) objects", result.stdout + result.stderr)
    if result.returncode != 0 or not match:
        sys.exit(f"count_clock_gates: the RTL could not be elaborated: {(result.stderr or result.stdout)[-400:]}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Count the clock gate cells of the RTL and of a netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and the macros")
    args = parser.parse_args()

    print("count_clock_gates: elaborating the RTL", flush=True)
    wanted = rtl_gates(json.load(open(args.design)), args.liberty)
    found = len(re.findall(rf"^\s*{GATE_CELL}_\d+\s", open(args.netlist).read(), re.M))
    print(f"count_clock_gates: {wanted} clock gates in the RTL, {found} in {args.netlist}")
    if wanted == 0 or found != wanted:
        print("count_clock_gates: FAIL")
        sys.exit(1)
    print("count_clock_gates: PASS")


if __name__ == "__main__":
    main()
