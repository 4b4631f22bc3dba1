#!/usr/bin/env python3
"""Router violations, wiring faults and slack of a routed level, against the pending list."""

import argparse
import fnmatch
import pathlib
import sys


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1]
    return figures


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.append(words[0])
    return keys


def listed(keys, level, check, item):
    """A sign-off key (LEVEL:CHECK:ITEM, where the key may hold *), or the project's own LEVEL.CHECK."""
    wanted = f"{level}:{check}:{item}" if item else f"{level}.{check}"
    for key in keys:
        if fnmatch.fnmatch(wanted, key) or key == f"{level}:{check}":
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--reports", help="folder of the level's reports (default build/LEVEL/reports)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = pathlib.Path(args.reports or f"build/{args.level}/reports")
    routed = reports / "routed_summary.txt"
    final = reports / "final_summary.txt"
    for path in (routed, final):
        if not path.exists():
            print(f"FAIL {path} is missing")
            return 1
    figures = read_figures(routed)
    figures.update(read_figures(final))
    keys = pending_keys(pathlib.Path(args.pending))

    # every figure that the check needs must be there and be a number
    needed = {
        "router_violations": ("routing", "rules/router", lambda value: value == 0),
        "wiring_faults": ("wiring_faults", None, lambda value: value == 0),
        "setup_wns_ss_ps": ("slack", "setup/func/SS", lambda value: value >= 0),
        "hold_wns_ss_ps": ("slack", "hold/func/SS", lambda value: value >= 0),
        "setup_wns_ff_ps": ("slack", "setup/func/FF", lambda value: value >= 0),
        "hold_wns_ff_ps": ("slack", "hold/func/FF", lambda value: value >= 0),
    }
    failures = 0
    for name, (check, item, good) in needed.items():
        if name not in figures:
            print(f"FAIL {name} is not in the reports")
            failures += 1
            continue
        try:
            value = float(figures[name])
        except ValueError:
            print(f"FAIL {name} reads '{figures[name]}', not a number")
            failures += 1
            continue
        if good(value):
            print(f"pass {name} {figures[name]}")
            continue
        key = listed(keys, args.level, check, item)
        if key:
            print(f"open {name} {figures[name]}, listed as {key}")
        else:
            print(f"FAIL {name} {figures[name]}, not listed in {args.pending}")
            failures += 1

    print(f"routed check of {args.level}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
