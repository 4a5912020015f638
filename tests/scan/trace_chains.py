#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist from scan_out back to scan_in."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)\s*(?:;|\)|$)", re.M)
MODULE = re.compile(r"\bmodule\s+(\S+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", re.S)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def base_name(cell):
    return VT_SUFFIX.sub("", cell)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.drivers = None
        self.inputs = None


def read_directions(path, directions):
    """Pin directions of every module in a cell model file."""
    text = COMMENT.sub("", open(path).read())
    for name, header, body in MODULE.findall(text):
        pins = {}
        for kind, msb, lsb, names in DIRECTION.findall(header + ";\n" + body):
            for pin in re.split(r"[\s,]+", names.strip()):
                if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", pin):
                    pins[pin] = kind
        directions[base_name(name)] = pins


def tokens(text):
    return TOKEN.findall(COMMENT.sub("", text))


def parse_netlist(path):
    words = tokens(open(path).read())
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        depth = 0
        while words[position] != ";" or depth:
            if words[position] in "({":
                depth += 1
            elif words[position] in ")}":
                depth -= 1
            position += 1
        position += 1
        return words[start:position - 1]

    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            body = statement()
            module = Module(body[1])
            modules[module.name] = module
        elif word == "endmodule":
            position += 1
            module = None
        elif word in ("input", "output", "inout", "wire"):
            body = statement()
            width = None
            names = body[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if word != "wire":
                    module.ports[name] = word
                if width:
                    module.widths[name] = width
        elif word == "assign":
            sys.exit("%s: assign statements are not traced" % path)
        else:
            body = statement()
            cell, name, pins = body[0], body[1], {}
            index = 3
            while index < len(body) - 1:
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    end = index + 3
                    while body[end] != ")" or depth:
                        if body[end] == "(":
                            depth += 1
                        elif body[end] == ")":
                            depth -= 1
                        end += 1
                    pins[pin] = body[index + 3:end]
                    index = end + 1
                else:
                    index += 1
            module.instances.append((cell, name, pins))
    return modules


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    bits = []
    items = expression[1:-1] if expression[:1] == ["{"] else expression
    index = 0
    while index < len(items):
        item = items[index]
        if item == ",":
            index += 1
        elif index + 3 < len(items) and items[index + 1] == "[" and items[index + 3] == "]":
            bits.append("%s[%s]" % (item, items[index + 2]))
            index += 4
        elif index + 5 < len(items) and items[index + 1] == "[" and items[index + 3] == ":":
            msb, lsb = int(items[index + 2]), int(items[index + 4])
            step = -1 if msb >= lsb else 1
            bits.extend("%s[%d]" % (item, bit) for bit in range(msb, lsb + step, step))
            index += 6
        elif "'" in item:
            bits.append("constant " + item)
            index += 1
        elif item in widths:
            msb, lsb = widths[item]
            step = -1 if msb >= lsb else 1
            bits.extend("%s[%d]" % (item, bit) for bit in range(msb, lsb + step, step))
            index += 1
        else:
            bits.append(item)
            index += 1
    return bits


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = dict(directions)
        for module in modules.values():
            self.directions[module.name] = module.ports
        self.cache = {}

    def connections(self, module):
        """Driver of every net, and the input nets of every instance pin bit."""
        drivers = {}
        inputs = {}
        for port, kind in module.ports.items():
            if kind == "input":
                for bit in expand([port], module.widths):
                    drivers[bit] = ("port", port, bit)
        for cell, name, pins in module.instances:
            kinds = self.directions.get(base_name(cell))
            if kinds is None:
                sys.exit("%s: no model for cell %s" % (module.name, cell))
            sub = self.modules.get(cell)
            for pin, expression in pins.items():
                bits = expand(expression, module.widths)
                if sub and pin in sub.widths:
                    names = expand([pin], sub.widths)
                else:
                    names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - i) for i in range(len(bits))]
                for net, pin_bit in zip(bits, names):
                    if kinds.get(pin) == "output":
                        drivers[net] = (cell, name, pin_bit)
                    else:
                        inputs[(name, pin_bit)] = net
        return drivers, inputs

    def storage(self, module_name):
        """Storage cells of a module, counted through its submodules."""
        module = self.modules[module_name]
        count = 0
        for cell, name, pins in module.instances:
            if cell in self.modules:
                count += self.storage(cell)
            elif STORAGE.match(base_name(cell)):
                count += 1
        return count

    def trace(self, module_name, chain):
        """Flops (outermost first), inversions and errors of one chain."""
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        if module.drivers is None:
            module.drivers, module.inputs = self.connections(module)
        flops, inverted, errors = [], 0, []
        net = "scan_out[%d]" % chain
        seen = set()
        while True:
            if net in seen:
                errors.append("chain %d loops at net %s" % (chain, net))
                break
            seen.add(net)
            driver = module.drivers.get(net)
            if net.startswith("constant "):
                errors.append("chain %d is tied to %s" % (chain, net[9:]))
                break
            if driver is None:
                errors.append("chain %d: net %s has no driver" % (chain, net))
                break
            cell, name, pin = driver
            base = base_name(cell)
            if cell == "port":
                if net != "scan_in[%d]" % chain:
                    errors.append("chain %d starts at port %s" % (chain, net))
                break
            if cell in self.modules and pin.startswith("scan_out["):
                sub_chain = int(pin[9:-1])
                sub_flops, sub_inverted, sub_errors = self.trace(cell, sub_chain)
                errors.extend("%s: %s" % (name, error) for error in sub_errors)
                flops.extend("%s/%s" % (name, flop) for flop in reversed(sub_flops))
                inverted ^= sub_inverted
                net = module.inputs.get((name, "scan_in[%d]" % sub_chain))
            elif SCAN_FLOP.match(base) and pin == "QN":
                flops.append(name)
                inverted ^= 1
                net = module.inputs.get((name, "SI"))
            elif BUFFER.match(base) and pin == "Y":
                net = module.inputs.get((name, "A"))
            elif INVERTER.match(base) and pin == "Y":
                inverted ^= 1
                net = module.inputs.get((name, "A"))
            else:
                errors.append("chain %d: net %s is driven by %s %s pin %s, not by a scan path" % (chain, net, cell, name, pin))
                break
            if net is None:
                errors.append("chain %d: %s has no scan input connected" % (chain, name))
                break
        flops.reverse()
        self.cache[key] = (flops, inverted, errors)
        return self.cache[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flops")
    arguments = parser.parse_args()

    directions = {}
    for path in arguments.models:
        read_directions(path, directions)
    modules = {}
    for path in arguments.netlist:
        modules.update(parse_netlist(path))
    if arguments.top not in modules:
        sys.exit("no module %s in %s" % (arguments.top, " ".join(arguments.netlist)))
    design = Design(modules, directions)

    errors = []
    results = []
    for chain in range(arguments.chains):
        flops, inverted, chain_errors = design.trace(arguments.top, chain)
        errors.extend(chain_errors)
        results.append((chain, flops, inverted))
        blocks = {}
        for flop in flops:
            if "/" in flop:
                block = flop.split("/")[0]
                blocks[block] = blocks.get(block, 0) + 1
        parts = ["%d in %s" % (count, block) for block, count in blocks.items()]
        if blocks:
            parts.append("%d own" % (len(flops) - sum(blocks.values())))
        print("chain %2d: %5d flops%s, %s" % (chain, len(flops), " (%s)" % ", ".join(parts) if parts else "",
                                              "inverting" if inverted else "not inverting"))

    on_chains = sum(len(flops) for chain, flops, inverted in results)
    distinct = len({flop for chain, flops, inverted in results for flop in flops})
    total = design.storage(arguments.top)
    print("%d flops on %d chains, %d storage cells in %s" % (on_chains, arguments.chains, total, arguments.top))
    if distinct != on_chains:
        errors.append("%d flops are on more than one chain" % (on_chains - distinct))
    if on_chains != total:
        errors.append("%d storage cells are on no chain" % (total - distinct))

    if arguments.flops:
        with open(arguments.flops, "w") as stream:
            for chain, flops, inverted in results:
                for position, flop in enumerate(flops):
                    stream.write("%d %d %s\n" % (chain, position, flop))

    # no chain file for a netlist with a fault, so that nothing simulates it
    for error in errors:
        print("error: " + error)
    if errors:
        return 1
    with open(arguments.out, "w") as stream:
        for chain, flops, inverted in results:
            stream.write("%d %d %d\n" % (chain, len(flops), inverted))
    return 0


if __name__ == "__main__":
    sys.exit(main())
