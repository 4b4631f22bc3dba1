#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="a port to take off, by its base name")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.compile(r"^module\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\);", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    body_end = text.index("endmodule", match.end())
    body = text[match.end():body_end]

    # the declaration stays as a wire, so that the drivers of the port still have a net
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared once as an output of {args.top}")

    ports = ",\n    ".join(kept)
    text = text[:match.start()] + f"module {args.top} ({ports});" + body + text[body_end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
