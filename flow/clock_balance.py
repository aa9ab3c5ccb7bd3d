#!/usr/bin/env python3
"""Plan pad buffer changes at the clock branch ends of swath_bp."""

import argparse
import sys

PAD_DELAY = 0.19
MOST_ADDED = 3
CAP = {}
LIMIT = {}
SKEW_LIMIT = 0.6
TARGET = [0.4]


def read_plan(path):
    ends, pairs = {}, []
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            fields = line.split()
            if fields and fields[0] == "end" and len(fields) == 6:
                ends[fields[1]] = (fields[2], int(fields[3]), float(fields[4]), float(fields[5]))
            elif fields and fields[0] == "pair" and len(fields) == 5:
                pairs.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            else:
                sys.exit(f"clock_balance: {path}:{number}: cannot read '{line.strip()}'")
    for launch, capture, _, _ in pairs:
        if launch not in ends or capture not in ends:
            sys.exit(f"clock_balance: pair {launch} {capture} names an unknown end")
    if not ends or not pairs:
        sys.exit("clock_balance: the plan holds no ends or no pairs")
    return ends, pairs


def cost(ends, pairs, delta):
    """Excess over the limits, then over the aims, pad changes, worst skew and squares above 0.3 ns.

    The limits are the specification's insertion delays and 0.6 ns of skew, and the aims keep a margin inside
    them. A move that brings an end under its aim never pays for a pair over the skew limit.
    """
    over_limit = 0.0
    over_aim = 0.0
    low, high = {}, {}
    for name, (clock, _, least, most) in ends.items():
        shift = PAD_DELAY * delta[name]
        over_limit += max(0.0, most + shift - LIMIT[clock])
        over_aim += max(0.0, most + shift - CAP[clock])
        low[clock] = min(low.get(clock, 99.0), least + shift)
        high[clock] = max(high.get(clock, -99.0), most + shift)
    worst = max(high[clock] - low[clock] for clock in low)
    squares = 0.0
    for launch, capture, least, most in pairs:
        shift = PAD_DELAY * (delta[capture] - delta[launch])
        skew = max(abs(least + shift), abs(most + shift))
        worst = max(worst, skew)
        squares += max(0.0, skew - 0.3) ** 2
    over_limit += max(0.0, worst - SKEW_LIMIT)
    over_aim += max(0.0, worst - TARGET[0])
    changes = sum(abs(value) for value in delta.values())
    return (round(over_limit, 4), round(over_aim, 4), changes, round(worst, 4), round(squares, 6))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("--insertion-bp", type=float, default=3.5)
    parser.add_argument("--insertion-divided", type=float, default=4.0)
    parser.add_argument("--margin", type=float, default=0.15)
    parser.add_argument("--target", type=float, default=0.4)
    args = parser.parse_args()
    TARGET[0] = args.target
    LIMIT.update({"clk_bp": args.insertion_bp, "clk_mem": args.insertion_divided, "clk_fe": args.insertion_divided})
    CAP.update({name: limit - args.margin for name, limit in LIMIT.items()})
    ends, pairs = read_plan(args.plan)

    # Improve by single pad moves until none helps
    delta = {name: 0 for name in ends}
    best = cost(ends, pairs, delta)
    print(f"clock_balance: {len(ends)} ends, {len(pairs)} pairs, before: {best[0]:.3f} ns over the limits, "
          f"{best[1]:.3f} ns over the aims, worst skew or spread {best[3]:.3f} ns", file=sys.stderr)
    for _ in range(500):
        found = None
        for name, (_, pads, _, _) in ends.items():
            for step in (-1, 1):
                value = delta[name] + step
                if value < -pads or value > MOST_ADDED:
                    continue
                delta[name] = value
                trial = cost(ends, pairs, delta)
                delta[name] = value - step
                if trial < best and (found is None or trial < found[0]):
                    found = (trial, name, step)
        if found is None:
            break
        best, name, step = found
        delta[name] += step
    print(f"clock_balance: after: {best[0]:.3f} ns over the limits, {best[1]:.3f} ns over the aims, worst skew or "
          f"spread {best[3]:.3f} ns, {best[2]} pad changes", file=sys.stderr)

    # Print the changes for the layout script
    print(" ".join(f"{{{name}}} {value}" for name, value in sorted(delta.items()) if value))


if __name__ == "__main__":
    main()
