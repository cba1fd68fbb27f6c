#!/usr/bin/env python3
# ===========================================================================
# scan_free_netlist.py : layout netlist with its scan paths cut
# ===========================================================================

"""Copies a flat layout netlist with the scan paths taken out.

The RTL ties every scan output low, while the layout drives it from the
chains. The copy turns the named output ports into plain wires, ties the
named input pins of hardened blocks low (the slices' scan_in, which the
RTL ties low and the chains drive) at the widths that the block
declarations give. Every name given must be found, or the copy is
refused.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"[^;]*;", re.S)
NAME = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"\s*(%s)\s+(%s)\s*\((.*)\)\s*;\s*$" % (NAME, NAME), re.S)
PORT_LIST = re.compile(r"^(\s*module\s+%s\s*\()(.*?)(\)\s*;)" % NAME, re.S)
DECLARATION = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)(%s)\s*;\s*$" % NAME, re.S)


def fail(message):
    sys.exit("scan_free_netlist: " + message)


def input_width(path, module, pin):
    """Width of an input pin in a file of module declarations."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        fail("no module %s in %s" % (module, path))
    declaration = re.search(r"\binput\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?%s\s*;" % re.escape(pin),
                            match.group(1))
    if not declaration:
        fail("no input %s of %s in %s" % (pin, module, path))
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def pin_connections(body):
    """Yields (pin, start, end) of each .PIN(expr) in an instance body."""
    position = 0
    while True:
        dot = body.find(".", position)
        if dot < 0:
            return
        match = re.match(r"\.(%s)\s*\(" % NAME, body[dot:])
        if not match:
            position = dot + 1
            continue
        start = dot + match.end()
        depth = 1
        index = start
        while depth:
            if index >= len(body):
                fail("unbalanced pin list near %r" % body[dot:dot + 40])
            char = body[index]
            if char == "\\":
                index = body.index(" ", index)
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        yield match.group(1).strip(), start, index - 1
        position = index


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--output-port", action="append", default=[],
                        help="output port to turn into a wire")
    parser.add_argument("--tie-pin", action="append", default=[],
                        help="MODULE.PIN of a block input to tie low")
    parser.add_argument("--blocks", help="Verilog declarations of the blocks")
    args = parser.parse_args()

    ties = {}
    for entry in args.tie_pin:
        match = re.fullmatch(r"(\w+)\.(\w+)", entry)
        if not match or not args.blocks:
            fail("--tie-pin %s needs the form MODULE.PIN and --blocks" % entry)
        ties[(match.group(1), match.group(2))] = input_width(args.blocks, *match.groups())

    with open(args.source) as handle:
        text = handle.read()
    if text.count("endmodule") != 1:
        fail("%s must hold exactly one module" % args.source)

    # Port list
    header = PORT_LIST.match(text)
    if not header:
        fail("no module header in %s" % args.source)
    ports = [port.strip() for port in header.group(2).split(",")]
    for name in args.output_port:
        if name not in ports:
            fail("no port %s" % name)
    kept = [port for port in ports if port not in args.output_port]
    text = header.group(1) + ",\n    ".join(kept) + header.group(3) + text[header.end():]

    # Statements
    found_ports = set()
    tied = {key: 0 for key in ties}
    pieces = []
    position = 0
    for statement in STATEMENT.finditer(text):
        piece = statement.group(0)
        declaration = DECLARATION.match(piece)
        instance = INSTANCE.match(piece)
        if declaration and declaration.group(4).strip() in args.output_port:
            if declaration.group(2) != "output":
                fail("%s is not an output" % declaration.group(4))
            found_ports.add(declaration.group(4).strip())
            piece = "%swire%s%s;" % (declaration.group(1), declaration.group(3), declaration.group(4))
        elif instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cell = instance.group(1).strip()
            offset = instance.start(3)
            for pin, start, end in reversed(list(pin_connections(instance.group(3)))):
                if (cell, pin) in ties:
                    piece = piece[:offset + start] + "%d'b0" % ties[(cell, pin)] + piece[offset + end:]
                    tied[(cell, pin)] += 1
        pieces.append(text[position:statement.start()])
        pieces.append(piece)
        position = statement.end()
    pieces.append(text[position:])

    missing = [name for name in args.output_port if name not in found_ports]
    missing += ["%s.%s" % key for key, count in tied.items() if not count]
    if missing:
        fail("not found in %s: %s" % (args.source, " ".join(missing)))

    with open(args.target, "w") as handle:
        handle.write("".join(pieces))
    print("scan_free_netlist: %s: ports %s turned to wires, %s tied low" % (
        args.target, " ".join(args.output_port) or "none",
        " ".join("%s.%s on %d cells" % (key + (count,)) for key, count in tied.items()) or "no pins"))


if __name__ == "__main__":
    main()
