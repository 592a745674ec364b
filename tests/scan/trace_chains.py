#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def normal(name):
    """Net or port name without escaping, so that \\a[3] and a[3] compare equal."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_top(text, separator=","):
    """Split at separators outside braces and parentheses."""
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, msb, lsb) or (direction, None, None)
        self.instances = []    # (cell, instance name, {pin bit: net})
        self.assigns = []      # (target net, source net)


def expand_bits(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand_bits(part, widths))
        return bits
    if CONSTANT.match(expression):
        size, value = expression.split("'")
        radix, digits = value[0], value[1:]
        if radix in "hH":
            digits = "".join(format(int(digit, 16), "04b") for digit in digits)
        digits = digits.rjust(int(size), "0")[-int(size):]
        return ["1'b" + digit for digit in digits]
    name = normal(expression)
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if match and not expression.startswith("\\"):
        base, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
    if name in widths and widths[name][1] is not None:
        msb, lsb = widths[name][1], widths[name][2]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def parse(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(normal(match.group(1)))
            body = match.group(3)
            widths = {}
            for statement in body.split(";"):
                statement = " ".join(statement.split())
                if not statement:
                    continue
                declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
                if declaration:
                    kind = declaration.group(1)
                    msb = int(declaration.group(3)) if declaration.group(2) else None
                    lsb = int(declaration.group(4)) if declaration.group(2) else None
                    for name in split_top(declaration.group(5)):
                        widths[normal(name)] = (kind, msb, lsb)
                        if kind != "wire":
                            module.ports[normal(name)] = (kind, msb, lsb)
                    continue
                assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
                if assign:
                    targets = expand_bits(assign.group(1), widths)
                    sources = expand_bits(assign.group(2), widths)
                    module.assigns.extend(zip(targets, sources))
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement)
                if instance:
                    pins = {}
                    for connection in split_top(instance.group(3)):
                        pin = re.match(r"^\.\s*(\\\S+\s|[^\s(]+)\s*\((.*)\)$", connection, flags=re.S)
                        if not pin:
                            continue
                        pin_name, net = normal(pin.group(1)), pin.group(2).strip()
                        if not net:
                            continue
                        bits = expand_bits(net, widths)
                        if len(bits) == 1:
                            pins[pin_name] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                pins[f"{pin_name}[{index}]"] = bit
                    module.instances.append((normal(instance.group(1)), normal(instance.group(2)), pins))
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.cache = {}

    def index(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for cell, name, pins in module.instances:
            for pin, net in pins.items():
                loads.setdefault(net, []).append((cell, name, pin))
        for target, source in module.assigns:
            loads.setdefault(source, []).append(("assign", target, "A"))
        self.loads[module.name] = loads
        return loads

    def next_hops(self, module, net, depth=0):
        """Scan inputs and output ports that a net reaches through buffers and inverters.

        Each hop is (kind, name, cell, inversions on the way, chain of a block).
        """
        if depth > 64:
            raise RuntimeError(f"{module.name}: buffer path from {net} too deep")
        hops = []
        if re.match(r"^scan_out\[\d+\]$", net) and module.ports.get("scan_out", ("",))[0] == "output":
            hops.append(("port", net, None, 0, None))
        for cell, name, pin in self.index(module).get(net, []):
            if cell == "assign":
                hops.extend(self.next_hops(module, name, depth + 1))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                hops.append(("flop", name, cell, 0, None))
            elif cell in self.modules and re.match(r"^scan_in\[\d+\]$", pin):
                hops.append(("block", name, cell, 0, int(pin[8:-1])))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                inverts = 1 if INVERTER.match(cell) else 0
                for kind, target, target_cell, inversions, block_chain in \
                        self.next_hops(module, self.output_of(module, name), depth + 1):
                    hops.append((kind, target, target_cell, inversions + inverts, block_chain))
        return hops

    def output_of(self, module, instance_name):
        for cell, name, pins in module.instances:
            if name == instance_name:
                return pins.get("Y") or pins.get("QN") or pins.get("Q")
        raise RuntimeError(f"{module.name}: no instance {instance_name}")

    def instance_pins(self, module, instance_name):
        for cell, name, pins in module.instances:
            if name == instance_name:
                return pins
        raise RuntimeError(f"{module.name}: no instance {instance_name}")

    def chain(self, module_name, chain):
        """Flops and inversions from scan_in[chain] to scan_out[chain]."""
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        net = f"scan_in[{chain}]"
        flops, inversions, blocks = [], 0, []
        target = f"scan_out[{chain}]"
        while True:
            hops = self.next_hops(module, net)
            if len(hops) != 1:
                names = ", ".join(f"{hop[0]} {hop[1]}" for hop in hops) or "nothing"
                raise RuntimeError(f"{module_name} chain {chain}: after {len(flops)} flops, net {net} reaches {names}")
            kind, name, cell, on_the_way, inner_chain = hops[0]
            inversions += on_the_way
            if kind == "port":
                if name != target:
                    raise RuntimeError(f"{module_name} chain {chain}: ends on {name}, not {target}")
                break
            if kind == "flop":
                inversions += 1
                flops.append(name)
                net = self.output_of(module, name)
            else:
                inner_flops, inner_inversions, _ = self.chain(cell, inner_chain)
                inversions += inner_inversions
                flops.extend(f"{name}/{flop}" for flop in inner_flops)
                blocks.append(f"{name}.{inner_chain}")
                net = self.instance_pins(module, name).get(f"scan_out[{inner_chain}]")
                if net is None:
                    raise RuntimeError(f"{module_name} chain {chain}: {name}.scan_out[{inner_chain}] is open")
            if len(flops) > 100000:
                raise RuntimeError(f"{module_name} chain {chain}: loop")
        self.cache[key] = (flops, inversions, blocks)
        return self.cache[key]


def read_chain_list(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 6 and fields[0] == "chain" and "length" in fields:
            lengths[int(fields[1])] = int(fields[fields.index("length") + 1])
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain numbers, such as 0-3 or 32-40")
    parser.add_argument("--chain-list", help="the flow's chain list, to compare lengths with")
    parser.add_argument("--chain-offset", type=int, default=0, help="number of the list's first chain")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    # Read the netlists
    first, _, last = args.chains.partition("-")
    chains = range(int(first), int(last or first) + 1)

    print(f"trace: reading {' '.join(args.netlists)}")
    modules = parse(args.netlists)
    if args.top not in modules:
        sys.exit(f"trace: no module {args.top}")
    tracer = Tracer(modules)
    listed = read_chain_list(args.chain_list) if args.chain_list else {}

    # Trace each chain and hold it to the flow's list and the length limit
    failed = False
    rows = []
    for chain in chains:
        try:
            flops, inversions, blocks = tracer.chain(args.top, chain)
        except RuntimeError as error:
            print(f"trace: FAIL {error}")
            failed = True
            continue
        parity = inversions % 2
        through = f", through {' '.join(blocks)}" if blocks else ""
        print(f"trace: chain {chain}: length {len(flops)}, {inversions} inversions, "
              f"{'inverting' if parity else 'not inverting'}{through}")
        if listed:
            expected = listed.get(chain - args.chain_offset)
            if expected != len(flops):
                print(f"trace: FAIL chain {chain}: the flow's chain list gives length {expected}")
                failed = True
        if len(flops) > 1000:
            print(f"trace: FAIL chain {chain}: {len(flops)} flops, over 1000")
            failed = True
        rows.append((chain, len(flops), parity))
    if failed:
        sys.exit(1)

    # Write the chain table for the testbench
    with open(args.header, "w") as header:
        header.write("// Scan chains of the netlist under test\n")
        header.write(f"localparam int SCAN_WIDTH = {max(chains) + 1};\n")
        header.write(f"localparam int SCAN_FIRST = {min(chains)};\n")
        header.write(f"localparam int SCAN_LAST = {max(chains)};\n")
        lengths = ", ".join(f"{chain}: {length}" for chain, length, _ in rows)
        parities = ", ".join(f"{chain}: {parity}" for chain, _, parity in rows)
        header.write(f"localparam int SCAN_LENGTH [SCAN_WIDTH] = '{{{lengths}, default: 0}};\n")
        header.write(f"localparam bit SCAN_INVERTS [SCAN_WIDTH] = '{{{parities}, default: 0}};\n")
    print(f"trace: wrote {args.header}")


if __name__ == "__main__":
    main()
