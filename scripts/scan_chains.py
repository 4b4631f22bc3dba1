#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDFH")
TOKENS = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.name = None
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.parse(open(path).read())

    def parse(self, text):
        tokens = TOKENS.findall(re.sub(r"//[^\n]*", "", text))
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                self.name = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = 1
                if words[0] == "[":
                    width = abs(int(words[1]) - int(words[3])) + 1
                    words = words[5:]
                for word in words:
                    if word != ",":
                        self.widths[word] = width
                        if token != "wire":
                            self.directions[word] = token
                position = end + 1
            elif token in ("endmodule", "assign"):
                if token == "assign":
                    sys.exit("scan_chains: assign statements are not traced")
                position += 1
            else:
                position = self.parse_instance(tokens, position)

    def parse_instance(self, tokens, position):
        cell = tokens[position]
        name = tokens[position + 1]
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            position = start
            while depth > 0 or tokens[position] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
            pins[pin] = self.bits(tokens[start:position])
            position += 1
        self.instances[name] = (cell, pins)
        for pin, bits in pins.items():
            for index, bit in enumerate(reversed(bits)):
                self.loads[bit].append((name, pin, index))
        return tokens.index(";", position) + 1

    # an expression as its bits, most significant first
    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            result = []
            part = []
            for word in words[1:-1]:
                if word == ",":
                    result += self.bits(part)
                    part = []
                else:
                    part.append(word)
            return result + self.bits(part)
        if len(words) == 4 and words[1] == "[":
            return [f"{words[0]}[{words[2]}]"]
        if words[0][0].isdigit():
            return [f"const:{words[0]}"]
        width = self.widths.get(words[0], 1)
        if width == 1:
            return [words[0]]
        return [f"{words[0]}[{index}]" for index in reversed(range(width))]

    def net(self, instance, pin):
        bits = self.instances[instance][1][pin]
        if len(bits) != 1:
            sys.exit(f"scan_chains: {instance}/{pin} is not a single bit")
        return bits[0]


# chain elements reached from a net through buffers and inverters
def next_stage(netlist, net, blocks):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.match(r"^(scan_out)\[(\d+)\]$", net)
        if port and netlist.directions.get("scan_out") == "output":
            found.append(("port", int(port.group(2)), inversions))
        for instance, pin, index in netlist.loads[net]:
            cell = netlist.instances[instance][0]
            if SCAN_FLOPS.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif BUFFERS.match(cell) and pin == "A":
                pending.append((netlist.net(instance, "Y"), inversions))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((netlist.net(instance, "Y"), inversions + 1))
            elif cell in blocks and pin == "scan_in":
                found.append(("block", (instance, index), inversions))
    return found


# a hardened block's chains are traced in its own netlist and counted into those crossing it
def trace(netlist, blocks):
    chains = []
    for bit in range(netlist.widths["scan_in"]):
        net = f"scan_in[{bit}]"
        flops = 0
        inversions = 0
        order = []
        while True:
            found = next_stage(netlist, net, blocks)
            if len(found) != 1:
                sys.exit(f"scan_chains: {netlist.name} chain {bit} has {len(found)} successors "
                         f"after {len(order)} elements at net {net}")
            kind, what, passed = found[0]
            inversions += passed
            if kind == "port":
                if what != bit:
                    sys.exit(f"scan_chains: {netlist.name} scan_in[{bit}] ends at scan_out[{what}]")
                break
            if kind == "flop":
                flops += 1
                inversions += 1
                order.append(what)
                net = netlist.net(what, "QN")
            else:
                instance, index = what
                length, block_inversions, block_order = blocks[netlist.instances[instance][0]][index]
                flops += length
                inversions += block_inversions
                order += [f"{instance}/{flop}" for flop in block_order]
                bits = netlist.instances[instance][1]["scan_out"]
                net = bits[len(bits) - 1 - index]
            if len(order) > 100000:
                sys.exit(f"scan_chains: {netlist.name} chain {bit} loops")
        chains.append((flops, inversions, order))
    return chains


def main():
    parser = argparse.ArgumentParser(description="trace each chain from scan_in to scan_out; "
                                     "writes the port bit, the flops and the inversions of each")
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--order", help="write the flops of each chain, scan_in first")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    blocks = {}
    for path in arguments.block:
        block = Netlist(path)
        blocks[block.name] = trace(block, {})
    netlist = Netlist(arguments.netlist)
    chains = trace(netlist, blocks)

    with open(arguments.output, "w") as output:
        for bit, (flops, inversions, order) in enumerate(chains):
            output.write(f"{bit} {flops} {inversions}\n")
    if arguments.order:
        with open(arguments.order, "w") as output:
            for bit, (flops, inversions, order) in enumerate(chains):
                for position, flop in enumerate(order):
                    output.write(f"{bit} {position} {flop}\n")
    lengths = [flops for flops, inversions, order in chains]
    print(f"{netlist.name}: {len(chains)} chains, {sum(lengths)} flops, "
          f"lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
