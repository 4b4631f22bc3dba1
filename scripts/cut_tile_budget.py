#!/usr/bin/env python3
"""Cut one port budget of the tile's constraints by the largest headroom of a budget report."""

import argparse
import re
import sys


def read_rows(path):
    rows = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 7 and fields[0].startswith("u_tile_") and fields[6] in ("pass", "FAIL"):
                rows.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[5])))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_rows(args.report)
    if not rows:
        sys.exit(f"no port rows in {args.report}")
    largest = max(row[4] for row in rows)
    tile, port, direction, budget, headroom = min(rows, key=lambda row: row[4])
    if largest <= headroom:
        sys.exit(f"every port has the same headroom ({largest} ps), so no cut can fail one alone")

    command = "set_input_delay" if direction == "inp" else "set_output_delay"
    pattern = re.compile(r"^(%s .*-max )([0-9.]+)( \[get_ports %s\])\s*$" % (command, re.escape(port)))
    with open(args.sdc) as source:
        lines = source.readlines()
    found = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            value = float(match.group(2))
            cut = value - largest
            lines[index] = f"{match.group(1)}{cut:.1f}{match.group(3)}\n"
            found += 1
    if found != 1:
        sys.exit(f"expected one max budget line for {port} in {args.sdc}, found {found}")
    with open(args.out, "w") as target:
        target.writelines(lines)
    print(f"cut {tile} {port} by {largest:.1f} ps, its headroom {headroom:.1f} ps, budget {value:.1f} to {cut:.1f} ps")


if __name__ == "__main__":
    main()
