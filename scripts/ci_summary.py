#!/usr/bin/env python3
# CI steps and their summary

import argparse
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description="Run CI steps in order, stop at the first failure, and sum up.")
    parser.add_argument("--report", help="file for the table of steps and times")
    parser.add_argument("--keep-going", action="store_true", help="run every step, whatever fails")
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND, run by bash from the project's root")
    arguments = parser.parse_args()

    steps = []
    for step in arguments.steps:
        name, separator, command = step.partition("=")
        if not separator or not name or not command:
            sys.exit(f"ci: a step must read NAME=COMMAND: {step}")
        steps.append((name, command))

    # Run the steps until one fails
    results = []
    for number, (name, command) in enumerate(steps, 1):
        print(f"ci: step {number} of {len(steps)}: {name}", flush=True)
        print(f"ci: $ {command}", flush=True)
        start = time.monotonic()
        status = subprocess.call(["bash", "-c", command])
        seconds = time.monotonic() - start
        verdict = "passed" if status == 0 else "failed"
        print(f"ci: {name} {verdict} in {seconds:.0f} s (exit code {status})", flush=True)
        results.append((name, verdict, seconds))
        if status != 0 and not arguments.keep_going:
            break
    for name, _ in steps[len(results):]:
        results.append((name, "not run", 0.0))

    # Write the table
    lines = [f"{'step':<40} {'result':<8} {'seconds':>8}"]
    for name, verdict, seconds in results:
        lines.append(f"{name:<40} {verdict:<8} {seconds:>8.0f}")
    lines.append(f"{'total':<40} {'':<8} {sum(seconds for _, _, seconds in results):>8.0f}")
    table = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(table)
    print(table, end="")

    passed = sum(1 for _, verdict, _ in results if verdict == "passed")
    failed = sum(1 for _, verdict, _ in results if verdict == "failed")
    not_run = len(results) - passed - failed
    if not_run:
        print(f"ci: {not_run} steps not run after the failure")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not_run else 0


if __name__ == "__main__":
    sys.exit(main())
