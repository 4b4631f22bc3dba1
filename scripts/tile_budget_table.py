#!/usr/bin/env python3
"""Port budgets of the tile from the top's shares in tile budget reports at SS and FF."""

import argparse
import math
import sys


def shares(path, side):
    worst = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 7 or not fields[0].startswith("u_tile_") or fields[4] == "-":
                continue
            port, share = fields[1], float(fields[4])
            if port not in worst or (share > worst[port] if side == "max" else share < worst[port]):
                worst[port] = share
    if not worst:
        sys.exit(f"no port rows in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", required=True, nargs="+", help="reports at SS")
    parser.add_argument("--ff", required=True, nargs="+", help="reports at FF")
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--floor", type=float, default=0.0, help="least budget that the limits allow, ps")
    args = parser.parse_args()

    late = {}
    for path in args.ss:
        for port, share in shares(path, "max").items():
            late[port] = max(late.get(port, share), share)
    early = {}
    for path in args.ff:
        for port, share in shares(path, "min").items():
            early[port] = min(early.get(port, share), share)

    # budgets round outwards to 5 ps, and none goes under the floor; a least budget above zero is left at zero
    print(f"{'port':14s} {'top SS':>8s} {'budget':>8s} {'top FF':>8s} {'least':>8s}")
    for port in sorted(late):
        budget = max(5 * math.ceil((late[port] + args.setup_margin) / 5), args.floor)
        least = min(0, 5 * math.floor((early[port] - args.hold_margin) / 5))
        print(f"{port:14s} {late[port]:8.1f} {budget:8.2f} {early[port]:8.1f} {least:8d}")


if __name__ == "__main__":
    main()
