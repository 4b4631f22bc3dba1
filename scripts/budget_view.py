#!/usr/bin/env python3
"""A timing view of the tile whose port arcs hold the top to the tile's port budgets.

The tile's own view is taken as written, and each port arc is moved by a constant so that, at the
smallest slews and the tile's own output load, it gives the budget of its port: at SS an input's
setup and an output's latest delay, at FF an input's hold and an output's earliest delay. Loads,
slews and the clock tree arcs stay those of the tile, so the top still pays for what it drives and
how it drives. Budgets count from the tile registers' mean clock arrival.
"""

import argparse
import fnmatch
import re
import sys


def read_budgets(path):
    """Port delays of the tile's constraints: (direction, side, value, patterns) in file order."""
    delays = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not re.match(r"set_(input|output)_delay\b", text):
                continue
            match = re.match(
                r"set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \[get_ports (\{[^}]*\}|\S+)\]$", text)
            if not match:
                sys.exit(f"{path}:{number}: port delay not understood: {text}")
            patterns = match.group(4).strip("{}").split()
            delays.append((match.group(1), match.group(2), float(match.group(3)), patterns))
    with open(path) as source:
        text = source.read()
    period = re.search(r"^set period ([0-9.]+)$", text, re.M)
    setup = re.search(r"^set_clock_uncertainty -setup ([0-9.]+) ", text, re.M)
    hold = re.search(r"^set_clock_uncertainty -hold ([0-9.]+) ", text, re.M)
    if not (period and setup and hold):
        sys.exit(f"{path}: no period or clock uncertainty")
    clock = {"period": float(period.group(1)), "setup": float(setup.group(1)), "hold": float(hold.group(1))}
    for side in ("early", "late"):
        derate = re.search(r"^set_timing_derate -%s -cell_delay ([0-9.]+)$" % side, text, re.M)
        if not derate:
            sys.exit(f"{path}: no {side} cell derate")
        clock[side] = float(derate.group(1))
    return delays, clock


def budget(delays, port, direction, side):
    found = None
    for entry_direction, entry_side, value, patterns in delays:
        if entry_direction == direction and entry_side == side and any(fnmatch.fnmatchcase(port, p) for p in patterns):
            found = value
    if found is None:
        sys.exit(f"no {side} {direction} budget for {port}")
    return found


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.end():group_end(text, match.start())]
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        indexes = [[float(v) for v in values.split(",")] for values in re.findall(r'index_\d\("([^"]*)"\)', body)]
        found[match.group(1)] = (variables, indexes)
    return found


def table_values(body):
    rows = re.findall(r'"([^"]*)"', re.search(r"values\((.*?)\)\s*;", body, re.S).group(1))
    return [[float(v) for v in row.split(",")] for row in rows]


def at_load(values, template, load):
    """First row of a delay table, at the given output load."""
    variables, indexes = template
    if variables != ["input_net_transition", "total_output_net_capacitance"]:
        sys.exit(f"delay table over {variables} not handled")
    loads = indexes[1]
    row = values[0]
    for index in range(len(loads) - 1):
        if loads[index] <= load <= loads[index + 1] or index == len(loads) - 2:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return row[index] + share * (row[index + 1] - row[index])
    return row[0]


def shifted(body, offset):
    def move(match):
        numbers = ",".join(f"{float(v) + offset:.2f}" for v in match.group(1).split(","))
        return f'"{numbers}"'
    head, values, tail = re.match(r"(.*?values\()(.*?)(\)\s*;.*)", body, re.S).groups()
    return head + re.sub(r'"([^"]*)"', move, values) + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--insertion", required=True)
    parser.add_argument("--corner", choices=["ss", "ff"], required=True)
    parser.add_argument("--load", type=float, default=4.0, help="the tile's own output load, fF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    delays, clock = read_budgets(args.sdc)
    with open(args.insertion) as source:
        match = re.search(r"mean_clock_arrival_ps ([-0-9.]+)", source.read())
    if not match:
        sys.exit(f"{args.insertion}: no mean clock arrival")
    insertion = float(match.group(1))
    with open(args.lib) as source:
        text = source.read()
    tables = templates(text)

    # at SS the late arcs take the budgets, at FF the early ones
    side = "max" if args.corner == "ss" else "min"
    input_arc = "setup_rising" if side == "max" else "hold_rising"
    buses = []
    for bus in re.finditer(r'bus\("([^"]+)"\)\s*\{', text):
        head = text[bus.end():bus.end() + 400]
        buses.append((bus.start(), group_end(text, bus.start()), re.search(r"direction\s*:\s*(\w+)\s*;", head).group(1)))

    moved = {"input": 0, "output": 0}
    pieces = []
    position = 0
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        end = group_end(text, match.start())
        block = text[match.start():end]
        own = re.search(r"direction\s*:\s*(\w+)\s*;", block)
        if own:
            direction = own.group(1)
        else:
            direction = next((found for start, stop, found in buses if start < match.start() < stop), "supply")
        if name == "clk" or direction not in ("input", "output"):
            continue
        value = budget(delays, name, direction, side)
        if direction == "input":
            if side == "max":
                target = clock["period"] - clock["setup"] - insertion - value
            else:
                target = insertion + value - clock["hold"]
        else:
            # the top derates the view's delays as it does its own cells, and the budget has its derate already
            if side == "max":
                target = (insertion + clock["period"] - clock["setup"] - value) / clock["late"]
            else:
                target = (insertion + clock["hold"] - value) / clock["early"]

        result = []
        cursor = 0
        for timing in re.finditer(r"timing\(\)\s*\{", block):
            timing_end = group_end(block, timing.start())
            body = block[timing.start():timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body).group(1)
            if direction == "input" and kind == input_arc:
                names = ("rise_constraint", "fall_constraint")
            elif direction == "output" and kind == "rising_edge":
                names = ("cell_rise", "cell_fall")
            else:
                continue
            new_body = body
            for table_name in names:
                table = re.search(r"%s\((\w+)\)\s*\{" % table_name, new_body)
                if not table:
                    sys.exit(f"{name}: {kind} has no {table_name}")
                table_end = group_end(new_body, table.start())
                table_body = new_body[table.start():table_end]
                values = table_values(table_body)
                if direction == "input":
                    reference = values[0][0]
                else:
                    reference = at_load(values, tables[table.group(1)], args.load)
                new_body = new_body[:table.start()] + shifted(table_body, target - reference) + new_body[table_end:]
            result.append(block[cursor:timing.start()])
            result.append(new_body)
            cursor = timing_end
            moved[direction] += 1
        result.append(block[cursor:])
        pieces.append(text[position:match.start()])
        pieces.append("".join(result))
        position = end
    pieces.append(text[position:])
    if moved["input"] == 0 or moved["output"] == 0:
        sys.exit(f"no arcs moved: {moved}")
    with open(args.out, "w") as target_file:
        target_file.write("".join(pieces))
    print(f"budget view {args.corner}: {moved['input']} input and {moved['output']} output arcs on the budgets, "
          f"insertion {insertion:.1f} ps")


if __name__ == "__main__":
    main()
