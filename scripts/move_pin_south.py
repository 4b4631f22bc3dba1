#!/usr/bin/env python3
"""Move one pin of a DEF to the south edge of the die, in place, keeping its x and its shape."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: move_pin_south.py DEF PIN")
    path, pin = sys.argv[1:]
    with open(path) as handle:
        lines = handle.readlines()

    die = next(line for line in lines if line.startswith("DIEAREA"))
    die_bottom = int(re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)[0][1])

    start = next((index for index, line in enumerate(lines) if re.match(r"\s*- " + re.escape(pin) + r" \+ NET ", line)), None)
    if start is None:
        sys.exit(f"move_pin_south: no pin {pin} in {path}")
    shape_bottom = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        shape = re.search(r"\+ LAYER \S+ \(\s*-?\d+\s+(-?\d+)\s*\)", line)
        if shape:
            shape_bottom = int(shape.group(1))
        placed = re.search(r"\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\) \w+", line)
        if placed:
            if shape_bottom is None:
                sys.exit(f"move_pin_south: pin {pin} has no shape")
            y = die_bottom - shape_bottom
            lines[index] = line[:placed.start()] + f"+ {placed.group(1)} ( {placed.group(2)} {y} ) N" + line[placed.end():]
            print(f"move_pin_south: {pin} from ( {placed.group(2)} {placed.group(3)} ) to ( {placed.group(2)} {y} )")
            break
        if re.match(r"\s*- ", line):
            sys.exit(f"move_pin_south: pin {pin} is not placed")

    with open(path, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
