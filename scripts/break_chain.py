#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import Netlist, trace


def main():
    parser = argparse.ArgumentParser(description="tie the SI pin of one flop of a chain low")
    parser.add_argument("netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop on the chain, 0 at scan_in")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    chains = trace(Netlist(arguments.netlist), {})
    flop = chains[arguments.chain][2][arguments.position]

    # the instance statement runs from its name to the first ';'
    text = open(arguments.netlist).read()
    name = re.escape(flop) + (r"\s" if flop.startswith("\\") else r"\b")
    statement = re.search(r"(\s" + name + r"\s*\()([^;]*)(;)", text)
    if statement is None:
        sys.exit(f"break_chain: {flop} not found")
    pins, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", statement.group(2))
    if count != 1:
        sys.exit(f"break_chain: {flop} has {count} SI pins")
    text = text[:statement.start(2)] + pins + text[statement.end(2):]
    open(arguments.output, "w").write(text)
    print(f"break_chain: chain {arguments.chain} cut before flop {arguments.position} ({flop}), SI tied low")


if __name__ == "__main__":
    main()
