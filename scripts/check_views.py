#!/usr/bin/env python3
"""Clock insertion that the tile's timing views carry, against the tile's share of the clock budget."""

import argparse
import re
import sys

LIMIT_PS = 380.0


def clock_pin(text):
    start = text.find('pin("clk")')
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    return None


def tree_paths(pin):
    """Largest value of each clock tree path arc, rise and fall."""
    found = {}
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s*\}\n\s*\}", pin, re.S):
        body = timing.group(1)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        values = []
        for table in re.findall(r"cell_(?:rise|fall)\(\w+\)\s*\{\s*values\(([^)]*)\)", body):
            values += [float(value) for value in re.findall(r"[-0-9.eE+]+", table)]
        if not values:
            raise ValueError(f"{kind.group(1)} has no values")
        found[kind.group(1)] = (min(values), max(values))
    return found


def check(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        return 1
    unit = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?\s*;', text)
    if not unit:
        print(f"FAIL {path} has no time unit")
        return 1
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    pin = clock_pin(text)
    if pin is None:
        print(f"FAIL {path} has no clk pin")
        return 1
    try:
        paths = tree_paths(pin)
    except ValueError as error:
        print(f"FAIL {path}: {error}")
        return 1
    failures = 0
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in paths:
            print(f"FAIL {path} carries no {kind} on clk")
            failures += 1
            continue
        low, high = (value * scale for value in paths[kind])
        line = f"{kind} {low:.1f} to {high:.1f} ps over the clk slew range"
        if high <= LIMIT_PS:
            print(f"pass {path} {line} (limit {LIMIT_PS:.0f})")
        else:
            print(f"FAIL {path} {line}, over {LIMIT_PS:.0f}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    failures = sum(check(path) for path in args.views)
    print(f"tile view check: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
