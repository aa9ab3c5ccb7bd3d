#!/usr/bin/env python3
# Bad inputs of the power split

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPT = ROOT / "scripts/power_split.py"
FILES = ["power/instances.tsv", "activity/activity.tcl", "report.json"]


def missing_row(folder):
    path = folder / "power/instances.tsv"
    lines = path.read_text().splitlines(keepends=True)
    row = next(i for i, line in enumerate(lines[1:], 1) if "." in line.split("\t")[0])
    path.write_text("".join(lines[:row] + lines[row + 1:]))
    return f"row of {lines[row].split(chr(9))[0]} removed from instances.tsv"


def extra_row(folder):
    path = folder / "power/instances.tsv"
    lines = path.read_text().splitlines(keepends=True)
    row = next(line for line in lines[1:] if "__buf_1\t" in line)
    path.write_text("".join(lines) + "extra_buffer\t" + row.split("\t", 1)[1])
    return "row of a buf_1 named extra_buffer, which the netlist lacks, added to instances.tsv"


def edited_power(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    figure = report["checks"]["power"]["figures"]["power_mw"]
    figure["value"] *= 1.05
    path.write_text(json.dumps(report))
    return f"power_mw raised 5% to {figure['value']:.3f} in report.json"


def unreadable_activity(folder):
    path = folder / "activity/activity.tcl"
    lines = path.read_text().splitlines(keepends=True)
    lines[len(lines) // 2] = lines[len(lines) // 2].split("{")[0] + "\n"
    path.write_text("".join(lines))
    return f"line {len(lines) // 2 + 1} of activity.tcl cut before its values"


def no_power_section(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    del report["checks"]["power"]
    path.write_text(json.dumps(report))
    return "power section removed from report.json"


# Each case names its damage, the file it damages and the failure it must give
CASES = {
    "missing_row": (missing_row, "power/instances.tsv", "is in the netlist but not in the power table"),
    "extra_row": (extra_row, "power/instances.tsv", "instances of the power table are not in the netlist"),
    "edited_power": (edited_power, "report.json", "and the report's power_mw is"),
    "unreadable_activity": (unreadable_activity, "activity/activity.tcl", "unreadable line"),
    "no_power_section": (no_power_section, "report.json", "no power section"),
}


def main():
    parser = argparse.ArgumentParser(description="Run the power split on damaged copies of a sign-off run")
    parser.add_argument("--signoff", required=True, help="good sign-off output folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="work folder for the damaged copies")
    args = parser.parse_args()
    good = Path(args.signoff).resolve()
    misses = []
    for name, (damage, changed, expected) in CASES.items():
        # Link the good files and copy the one that the case damages
        folder = Path(args.out) / name
        shutil.rmtree(folder, ignore_errors=True)
        for file in FILES:
            (folder / file).parent.mkdir(parents=True, exist_ok=True)
            (folder / file).symlink_to(good / file)
        (folder / changed).unlink()
        shutil.copyfile(good / changed, folder / changed)
        description = damage(folder)
        print(f"bad input {name}: {description}", flush=True)

        # Run the split and expect its failure
        run = subprocess.run([sys.executable, str(SCRIPT), "--signoff", str(folder), "--netlist", args.netlist,
                              "--limits", args.limits, "--liberty", args.liberty, "--out", str(folder / "out")],
                             capture_output=True, text=True)
        output = run.stdout + run.stderr
        failure = next((line for line in output.splitlines() if "FAIL" in line), "")
        if run.returncode == 0:
            print(f"bad input {name}: UNEXPECTED PASS, the split accepted the damaged copy")
            misses.append(name)
        elif run.returncode != 1 or expected not in failure:
            print(f"bad input {name}: exit {run.returncode} without the expected failure ({expected!r})")
            print(output[-2000:])
            misses.append(name)
        else:
            print(f"bad input {name}: exit 1 as expected, {failure}")
    if misses:
        sys.exit(f"bad inputs: {len(misses)} of {len(CASES)} cases did not fail as expected: {', '.join(misses)}")
    print(f"bad inputs: all {len(CASES)} cases failed as expected")


if __name__ == "__main__":
    main()
