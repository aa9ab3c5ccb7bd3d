#!/usr/bin/env python3
"""Timing of the views test top against the block's own timing"""

import argparse
import sys
from pathlib import Path

# Allowance over the top's own wire delay, in ns
# The views give each arc as a table over transition and load, and the top
# reads between its points. A cell's delay is not linear in load between the
# model's widely spaced load points, so the view and the layout part by some
# picoseconds at loads between them.
ALLOWANCE = 0.015

INTERFACES = [
    ("ingest_in", "Stave ingest inputs"),
    ("ready_out", "stave_ready"),
    ("beam_in", "beam_ready"),
    ("beam_out", "Beam outputs"),
    ("ahb_in", "AHB-Lite inputs"),
    ("ahb_out", "AHB-Lite outputs and irq"),
]
FRONT_END = [("ingest_in_front_end", "Stave ingest inputs"), ("ready_out_front_end", "stave_ready")]


class Unreadable(Exception):
    pass


def read_results(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {"slack": {}, "arrival": {}, "load": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "slack" and len(words) == 5 and words[4] == "none":
                found["slack"][tuple(words[1:4])] = None
            elif words[0] == "slack" and len(words) == 7:
                found["slack"][tuple(words[1:4])] = tuple(float(value) for value in words[4:7])
            elif words[0] == "arrival" and len(words) == 4:
                found["arrival"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "load" and len(words) == 3:
                found[words[0]][words[1]] = float(words[2])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if not found["slack"] or "clk_fe_out" not in found["arrival"]:
        raise Unreadable(f"{path} holds no slack or no clk_fe_out arrival")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the top's and the block's results")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    say(f"Allowance over the top's wire delay: {ALLOWANCE * 1000:.0f} ps")
    for corner in args.corners:
        try:
            top = read_results(Path(args.work) / f"top_{corner}.txt")
            block = read_results(Path(args.work) / f"block_{corner}.txt")
        except Unreadable as error:
            say(f"{corner}: {error}")
            failures.append(f"{corner} unreadable")
            continue
        say()
        say(f"{corner}")

        # Compare the forwarded clock's arrival
        # The top reaches the block's clk_bp pin over its own wire, and the
        # block's port reaches its buffer over the block's, so the arrivals
        # there differ by the wires alone.
        if "clk_bp" not in top["arrival"] or "clk_bp" not in block["arrival"]:
            say(f"  no clk_bp arrival")
            failures.append(f"{corner} clk_bp arrival missing")
            continue
        wire = max(abs(seen - own) for seen, own in zip(top["arrival"]["clk_bp"], block["arrival"]["clk_bp"]))
        say(f"  clk_bp at the block pin: top {top['arrival']['clk_bp'][1]:.3f} ns, block "
            f"{block['arrival']['clk_bp'][1]:.3f} ns late, {wire * 1000:.0f} ps apart")
        for index, side in enumerate(("early", "late")):
            seen = top["arrival"]["clk_fe_out"][index]
            own = block["arrival"]["clk_fe_out"][index]
            ok = abs(seen - own) <= wire + ALLOWANCE
            say(f"  clk_fe_out {side:5s} at the pin: top {seen:7.3f} ns, block {own:7.3f} ns, "
                f"difference {(seen - own) * 1000:+5.0f} ps, limit {(wire + ALLOWANCE) * 1000:.0f} ps "
                f"{'ok' if ok else 'OUT'}")
            if not ok:
                failures.append(f"{corner} clk_fe_out {side}")
        seen_mean = sum(top["arrival"]["clk_fe_out"]) / 2
        own_mean = sum(block["arrival"]["clk_fe_out"]) / 2
        say(f"  clk_fe_out mean of early and late: top {seen_mean:.3f} ns, block {own_mean:.3f} ns")

        # Compare each pin's slack
        # The block's own timing leaves its clock reconvergence pessimism in,
        # as the views do, so the top's slack is expected higher by only what
        # the top takes back on its own clock paths.
        say(f"  {'interface':28s} {'check':5s} {'pins':>4s} {'top':>8s} {'block':>8s} "
            f"{'shift':>7s} {'residual':>8s} {'limit':>6s}")
        for group, title in INTERFACES:
            for check in ("setup", "hold"):
                keys = sorted(key for key in block["slack"] if key[0] == group and key[2] == check)
                extra = sorted(key[1] for key in top["slack"] if key[0] == group and key[2] == check
                               and key not in block["slack"])
                if not keys:
                    say(f"  {title:28s} {check:5s} no pin in the block's results")
                    failures.append(f"{corner} {group} {check} missing")
                    continue
                worst_top = worst_block = None
                worst_residual = 0.0
                worst_limit = 0.0
                shift = 0.0
                bad = [f"{name} in the top alone" for name in extra]
                for key in keys:
                    own = block["slack"][key]
                    if key not in top["slack"]:
                        bad.append(f"{key[1]} missing")
                        continue
                    seen = top["slack"][key]
                    if own is None or seen is None:
                        if (own is None) != (seen is None):
                            bad.append(f"{key[1]} timed on one side only")
                        continue
                    expected = abs(own[1]) - abs(seen[1])
                    residual = seen[0] - own[0] + expected
                    limit = seen[2] + ALLOWANCE
                    if abs(residual) > limit:
                        bad.append(f"{key[1]} {residual * 1000:+.0f} ps")
                    if abs(residual) >= abs(worst_residual):
                        worst_residual, worst_limit = residual, limit
                    shift = max(shift, expected)
                    worst_top = seen[0] if worst_top is None else min(worst_top, seen[0])
                    worst_block = own[0] if worst_block is None else min(worst_block, own[0])
                if worst_top is None:
                    say(f"  {title:28s} {check:5s} {len(keys):4d} no timed pin; {', '.join(bad) or 'none timed'}")
                    if bad:
                        failures.append(f"{corner} {group} {check}")
                    continue
                say(f"  {title:28s} {check:5s} {len(keys):4d} {worst_top:8.3f} {worst_block:8.3f} "
                    f"{-shift * 1000:+6.0f}p {worst_residual * 1000:+7.0f}p {worst_limit * 1000:5.0f}p"
                    f"{'' if not bad else '  OUT: ' + ', '.join(bad[:5])}")
                if bad:
                    failures.append(f"{corner} {group} {check}")

        # Judge the slack with the front-end registers
        # The stand-in front end keeps the budget's minimum with delay cells of
        # its own, so its setup and hold slack must not be negative.
        for group, title in FRONT_END:
            for check in ("setup", "hold"):
                values = {key[1]: value and value[0] for key, value in top["slack"].items()
                          if key[0] == group and key[2] == check}
                untimed = sorted(name for name, slack in values.items() if slack is None)
                if not values or untimed:
                    say(f"  front end, {title}: no {check} path{' on ' + ', '.join(untimed[:5]) if untimed else ''}")
                    failures.append(f"{corner} {group} {check} missing")
                    continue
                negative = sorted((slack, name) for name, slack in values.items() if slack < 0.0)
                say(f"  front end, {title:21s} {check:5s} {len(values):4d} {min(values.values()):8.3f}"
                    f"{'  ok' if not negative else '  NEGATIVE: '}"
                    f"{', '.join(f'{name} {slack:.3f} ns' for slack, name in negative[:5])}")
                if negative:
                    failures.append(f"{corner} front end {group} {check} negative")

    say()
    if failures:
        say(f"compare_timing: FAILED: {', '.join(failures)}")
    else:
        say("compare_timing: every comparison within its limit")
    Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
