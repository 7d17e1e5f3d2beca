#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py: scan chain lengths and polarity from netlists
# ==========================================================================

import argparse
import re
import sys

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=]")


# ==========================================================================
# Netlist
# ==========================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def bits(name, widths):
    """Bit names of a bus given whole, MSB first, or the name itself."""
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    modules = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        body = match.group(2)
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                names = tokens[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if width is not None:
                        module.widths[name] = width
                    if keyword != "wire":
                        for bit in bits(name, module.widths):
                            module.ports[bit] = keyword
            elif keyword == "assign":
                left, right = statement.split("=", 1)
                module.aliases[normal(left.replace("assign", "", 1))] = normal(right)
            elif len(tokens) > 2 and tokens[2] == "(":
                module.instances.append((tokens[0], tokens[1], connections(statement, tokens)))
        modules[module.name] = module
    return modules


def normal(text):
    return "".join(text.split())


def connections(statement, tokens):
    """Pin to a list of nets, MSB first."""
    pins = {}
    index = 3
    while index < len(tokens):
        if tokens[index] == "." and index + 2 < len(tokens):
            pin = tokens[index + 1]
            depth = 0
            position = index + 2
            parts = []
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                parts.append(token)
                position += 1
            pins[pin] = split_nets(parts)
            index = position + 1
        else:
            index += 1
    return pins


def split_nets(parts):
    nets = []
    current = ""
    for token in parts:
        if token in ("{", "}"):
            continue
        if token == ",":
            if current:
                nets.append(current)
            current = ""
        else:
            current += token
    if current:
        nets.append(current)
    return nets


# ==========================================================================
# Chains
# ==========================================================================

def trace(modules, name, cache):
    """Each scan_out bit traced back to its scan_in: (flops, inversions, source, order)."""
    if name in cache:
        return cache[name]
    module = modules[name]
    drivers = {}
    for cell, instance, pins in module.instances:
        if cell in modules:
            inner = modules[cell]
            for pin, nets in pins.items():
                for bit, net in zip(bits(pin, inner.widths), nets):
                    if inner.ports.get(bit) == "output":
                        drivers[net] = (cell, instance, pins, bit)
        else:
            for pin, nets in pins.items():
                if pin in ("Y", "QN", "Q") and nets:
                    drivers[nets[0]] = (cell, instance, pins, pin)

    chains = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = 0
        inversions = 0
        order = []
        seen = set()
        while True:
            net = module.aliases.get(net, net)
            if net in seen:
                raise RuntimeError(f"{name}: chain {chain} loops at {net}")
            seen.add(net)
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match and module.ports.get(net) == "input":
                chains[chain] = (flops, inversions, int(match.group(1)), order)
                break
            if net not in drivers:
                raise RuntimeError(f"{name}: chain {chain} ends at {net}, which nothing drives")
            cell, instance, pins, pin = drivers[net]
            if cell in modules:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise RuntimeError(f"{name}: chain {chain} meets {instance} at pin {pin}")
                inner_flops, inner_inversions, inner_source, _ = trace(modules, cell, cache)[int(match.group(1))]
                flops += inner_flops
                inversions += inner_inversions
                order.append(f"{instance}:{inner_flops}")
                inner = modules[cell]
                source_bit = f"scan_in[{inner_source}]"
                position = bits("scan_in", inner.widths).index(source_bit)
                net = pins["scan_in"][position]
            elif cell.startswith("SDF"):
                flops += 1
                inversions += pin == "QN"
                order.append(instance)
                net = pins["SI"][0]
            elif cell.startswith(("BUF", "HB")):
                net = pins["A"][0]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"][0]
            else:
                raise RuntimeError(f"{name}: chain {chain} passes {cell} {instance}")
    cache[name] = chains
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="module whose chains are counted")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--plusargs", help="file for the testbench's chain plusargs")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in {arguments.netlists}")
    try:
        chains = trace(modules, arguments.top, {})
    except RuntimeError as error:
        sys.exit(f"scan_chains: {error}")

    status = 0
    plusargs = []
    for chain, (flops, inversions, source, order) in sorted(chains.items()):
        print(f"chain {chain}: {flops} flops, {inversions} inversions, from scan_in[{source}]")
        if source != chain:
            print(f"scan_chains: chain {chain} starts at scan_in[{source}]")
            status = 1
        plusargs.append(f"+chain_length_{chain}={flops}")
        plusargs.append(f"+chain_invert_{chain}={inversions % 2}")

    # Every scan flop of each level lies on exactly one chain
    cache = {}
    for name, module in modules.items():
        flops = {instance for cell, instance, _ in module.instances if cell.startswith("SDF")}
        if not flops:
            continue
        try:
            own = trace(modules, name, cache)
        except RuntimeError as error:
            sys.exit(f"scan_chains: {error}")
        stitched = [instance for entry in own.values() for instance in entry[3] if instance in flops]
        if len(stitched) != len(set(stitched)) or set(stitched) != flops:
            print(f"scan_chains: {name} has {len(flops)} scan flops, {len(set(stitched))} on chains, "
                  f"{len(stitched) - len(set(stitched))} repeated")
            status = 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
