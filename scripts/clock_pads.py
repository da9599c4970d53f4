#!/usr/bin/env python3
"""Number of clock pads in front of the top's tree that best balances it against the partitions.

clock_pads.py SLOW_LOG FAST_LOG [--pad-slow NS] [--pad-fast NS] [--most N]

Reads the group means that scripts/clock_skew.tcl prints for each corner on the routed top, and
picks the number of pads (0 to --most) whose predicted spread of the means is lowest at the worse
corner. A pad moves only the top's registers, by --pad-slow and --pad-fast ns. Prints the number.
"""
import argparse
import re
import sys


def offsets(path):
    top = None
    parts = []
    with open(path) as log:
        for line in log:
            if re.match(r"clock_skew: top registers\s", line):
                top = 0.0
            match = re.match(r"clock_skew: (u_part\d)\s+clk pin .* mean [-\d.]+, ([-+][\d.]+) from the top", line)
            if match:
                parts.append(float(match.group(2)))
    if top is None or len(parts) != 4:
        sys.exit(f"clock_pads: {path} does not give the top's mean and four partitions")
    return parts


def spread(parts, shift):
    means = [shift] + parts
    return max(means) - min(means)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slow_log")
    parser.add_argument("fast_log")
    parser.add_argument("--pad-slow", type=float, default=0.15)
    parser.add_argument("--pad-fast", type=float, default=0.05)
    parser.add_argument("--most", type=int, default=3)
    args = parser.parse_args()
    slow = offsets(args.slow_log)
    fast = offsets(args.fast_log)
    best = None
    for pads in range(args.most + 1):
        worst = max(spread(slow, pads * args.pad_slow), spread(fast, pads * args.pad_fast))
        print(f"clock_pads: {pads} pads, predicted spread slow {spread(slow, pads * args.pad_slow):.3f} ns, "
              f"fast {spread(fast, pads * args.pad_fast):.3f} ns", file=sys.stderr)
        if best is None or worst < best[1] - 1e-9:
            best = (pads, worst)
    print(best[0])


if __name__ == "__main__":
    main()
