#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : scan chains traced through the netlists, and their bench
# ===========================================================================
"""Trace every scan chain of a level and write the bench that shifts it.

A chain is followed from scan_in[k] through buffers and inverters to the
SI pin of each scan flop, from its QN on, through the lockup latch and,
at the top, through the slice instance that it enters, to scan_out[k].
Every scan flop must lie on exactly one chain. The length of a chain is
its count of flops, and it inverts where it holds an odd number of QN
outputs and inverters. The bench drives a random pattern into every
chain with scan_en high and checks that each bit leaves scan_out[k]
exactly that many cycles later, inverted as traced.
"""

import argparse
import re
import sys
from pathlib import Path

from scan_bench import write_bench

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb)
        self.widths = {}         # net or port name: (msb, lsb)
        self.insts = []          # (cell, name, {pin bit: net bit})
        self.parent = {}         # net aliases from assign
        self.loads = None

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def index(self):
        self.outputs = {self.root(bit): bit for bit in self.bits("scan_out")} if "scan_out" in self.ports else {}
        self.loads = {}
        for number, (cell, name, pins) in enumerate(self.insts):
            for pin, net in pins.items():
                self.loads.setdefault(self.root(net), []).append((number, pin))


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            yield [token]
            current = []
        else:
            current.append(token)


def parse_expression(module, tokens, at):
    """Bits of the expression at tokens[at], MSB first, and the next index."""
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while True:
            part, at = parse_expression(module, tokens, at)
            bits += part
            if tokens[at] == ",":
                at += 1
            elif tokens[at] == "}":
                return bits, at + 1
            else:
                raise NetlistError(f"{module.name}: unexpected {tokens[at]} in a concatenation")
    if "'" in token:
        width = int(token.split("'")[0])
        return ["constant"] * width, at + 1
    if at + 1 < len(tokens) and tokens[at + 1] == "[":
        if tokens[at + 3] == "]":
            return [f"{token}[{tokens[at + 2]}]"], at + 4
        msb, lsb = int(tokens[at + 2]), int(tokens[at + 4])
        step = -1 if msb >= lsb else 1
        return [f"{token}[{index}]" for index in range(msb, lsb + step, step)], at + 6
    return module.bits(token), at + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", " ", text)
        module = None
        for words in statements(TOKEN.findall(text)):
            if not words:
                continue
            head = words[0]
            if head == "module":
                module = modules.setdefault(words[1], Module(words[1]))
            elif module is None:
                raise NetlistError(f"{path}: text outside a module")
            elif head == "endmodule":
                module = None
            elif head in ("input", "output", "inout", "wire"):
                rest = words[1:]
                span = None
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [word for word in rest if word != ","]:
                    if span:
                        module.widths[name] = span
                    if head != "wire":
                        module.ports[name] = (head,) + (span or (None, None))
            elif head == "assign":
                equal = words.index("=")
                left, _ = parse_expression(module, words, 1)
                right, _ = parse_expression(module, words, equal + 1)
                for one, other in zip(left, right):
                    if other != "constant":
                        module.parent[module.root(one)] = module.root(other)
            else:
                at = 1
                if words[at] == "#":
                    depth, at = 0, at + 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[at], 0)
                        at += 1
                        if depth == 0:
                            break
                name, at = words[at], at + 1
                if words[at] != "(":
                    raise NetlistError(f"{module.name}: cannot read the statement at {name}")
                pins = {}
                at += 1
                while words[at] != ")":
                    if words[at] == ",":
                        at += 1
                        continue
                    if words[at] != "." or words[at + 2] != "(":
                        raise NetlistError(f"{module.name}/{name}: connections must be by name")
                    pin, at = words[at + 1], at + 3
                    if words[at] == ")":
                        at += 1
                        continue
                    bits, at = parse_expression(module, words, at)
                    if words[at] != ")":
                        raise NetlistError(f"{module.name}/{name}: cannot read pin {pin}")
                    at += 1
                    pins[pin] = bits
                module.insts.append((head, name, pins))
        if module is not None:
            raise NetlistError(f"{path}: {module.name} has no endmodule")

    # Bus pins of module instances take their bits from the module's ports
    for module in modules.values():
        for number, (cell, name, pins) in enumerate(module.insts):
            flat = {}
            for pin, bits in pins.items():
                if cell in modules:
                    names = modules[cell].bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{module.name}/{name}: {pin} has {len(bits)} bits, not {len(names)}")
                    flat.update(zip(names, bits))
                elif len(bits) == 1:
                    flat[pin] = bits[0]
                else:
                    # a macro's bus, taken as [N-1:0]
                    flat.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            module.insts[number] = (cell, name, {pin: net for pin, net in flat.items() if net != "constant"})
        module.index()
    return modules


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
class Chain:
    def __init__(self, start):
        self.start = start
        self.flops = 0
        self.own = []            # flops of this module, in order
        self.latches = []
        self.blocks = []         # (instance, entry port, exit port)
        self.inverted = 0
        self.end = None


def successors(module, net):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    stack = [(module.root(net), 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for number, pin in module.loads.get(net, []):
            cell, name, pins = module.insts[number]
            if pin == "A" and BUFFER.match(cell) and "Y" in pins:
                stack.append((module.root(pins["Y"]), parity))
            elif pin == "A" and INVERTER.match(cell) and "Y" in pins:
                stack.append((module.root(pins["Y"]), parity ^ 1))
            elif pin == "SI" and cell.startswith("SDF"):
                found.append(("flop", number, pin, parity))
            elif pin == "D" and LOCKUP.match(cell):
                found.append(("latch", number, pin, parity))
            elif pin.startswith("scan_in[") and not re.search(r"_ASAP7_", cell):
                found.append(("block", number, pin, parity))
        if net in module.outputs:
            found.append(("port", module.outputs[net], None, parity))
    return found


def trace(modules, module, start, cache):
    key = (module.name, start)
    if key in cache:
        return cache[key]
    chain = Chain(start)
    net = start
    visited = set()
    while True:
        found = successors(module, net)
        if len(found) != 1:
            where = f"{module.name}: the chain from {start} "
            if not found:
                raise NetlistError(where + f"stops at net {net}")
            raise NetlistError(where + f"forks at net {net} into {len(found)} branches")
        kind, number, pin, parity = found[0]
        chain.inverted ^= parity
        if kind == "port":
            chain.end = number
            break
        cell, name, pins = module.insts[number]
        if number in visited:
            raise NetlistError(f"{module.name}: the chain from {start} loops at {name}")
        visited.add(number)
        if kind == "flop":
            if not SCAN_FLOP.match(cell):
                raise NetlistError(f"{module.name}: {name} is a {cell}, no rising-edge scan flop")
            chain.flops += 1
            chain.own.append(name)
            chain.inverted ^= 1
            net = pins.get("QN")
        elif kind == "latch":
            chain.latches.append(name)
            net = pins.get("Q")
        else:
            inner = trace(modules, modules[cell], pin, cache)
            chain.flops += inner.flops
            chain.inverted ^= inner.inverted
            chain.blocks.append((name, pin, inner.end))
            net = pins.get(inner.end)
        if net is None:
            raise NetlistError(f"{module.name}: the chain from {start} ends open at {name}")
    cache[key] = chain
    return chain


def scan_flops(modules, module):
    own = {name for cell, name, _ in module.insts if cell.startswith("SDF")}
    inside = sum(scan_flops(modules, modules[cell])[1] for cell, _, _ in module.insts if cell in modules)
    return own, len(own) + inside


def trace_level(modules, level, checked=None):
    checked = set() if checked is None else checked
    checked.add(level)
    module = modules[level]
    if "scan_in" not in module.ports:
        raise NetlistError(f"{level} has no scan_in port")
    cache = {}
    chains = [trace(modules, module, bit, cache) for bit in reversed(module.bits("scan_in"))]
    for index, chain in enumerate(chains):
        if chain.end != f"scan_out[{index}]":
            raise NetlistError(f"chain {index} leaves by {chain.end}, not scan_out[{index}]")

    # Each scan flop once, and each chain of every block once
    own, total = scan_flops(modules, module)
    seen = [name for chain in chains for name in chain.own]
    if len(seen) != len(set(seen)) or set(seen) != own:
        raise NetlistError(f"{level}: {len(own - set(seen))} scan flops on no chain, "
                           f"{len(seen) - len(set(seen))} on two")
    entries = [(inst, entry) for chain in chains for inst, entry, _ in chain.blocks]
    if len(entries) != len(set(entries)):
        raise NetlistError(f"{level}: a block chain is entered twice")
    for cell, name, _ in module.insts:
        if cell in modules:
            if cell not in checked:
                trace_level(modules, cell, checked)
            wanted = {(name, bit) for bit in modules[cell].bits("scan_in")}
            if not wanted <= set(entries):
                raise NetlistError(f"{level}: {len(wanted - set(entries))} chains of {name} are on no chain")
    if sum(chain.flops for chain in chains) != total:
        raise NetlistError(f"{level}: chains hold {sum(chain.flops for chain in chains)} flops of {total}")
    return chains, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, nargs="+", type=Path)
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--pattern", type=int, default=64)
    args = parser.parse_args()
    for path in args.netlist:
        if not path.exists():
            print(f"scan chains: FAIL {path} is missing")
            return 1
    try:
        modules = read_netlists(args.netlist)
        if args.level not in modules:
            raise NetlistError(f"no module {args.level} in the netlists")
        chains, total = trace_level(modules, args.level)
    except (NetlistError, IndexError, ValueError, KeyError) as error:
        print(f"scan chains: FAIL {error}")
        return 1
    for index, chain in enumerate(chains):
        through = " through " + " ".join(inst for inst, _, _ in chain.blocks) if chain.blocks else ""
        print(f"chain {index}: {chain.flops} flops ({len(chain.own)} own, own lockup latches "
              f"{len(chain.latches)}), {'inverting' if chain.inverted else 'not inverting'}{through}")
    print(f"scan chains {args.level}: {len(chains)} chains hold all {total} scan flops")
    write_bench(modules[args.level], chains, args.pattern, args.bench)
    return 0


if __name__ == "__main__":
    sys.exit(main())
