#!/usr/bin/env python3
"""Scan chain definitions of a routed netlist, traced from each scan output
back through its flops, lockup latches, buffers and inverters to its scan
input.

The definitions are written as text, one line a chain and one a chain
element:

  chain INDEX SCAN_IN SCAN_OUT FLOPS LATCHES INVERTED
  element INDEX POSITION KIND PARITY BIT CELL INSTANCE

Elements are listed from the scan input to the scan output. KIND is flop,
latch, buffer, inverter or pin (where a top chain enters or leaves a
partition). PARITY is 1 where the element's output carries the complement
of the bit that entered at the scan input, and INVERTED is the parity at the
scan output. BIT numbers the flops from 1 at the scan input, so a bit
shifted in appears at the scan output after FLOPS clock cycles. Instances in
a partition are named INSTANCE/NAME.

With --stil, the chains also go into a STIL (IEEE 1450) test protocol, with
the level's signals, the tester's waveforms and the pins held during test.
"""

import argparse
import os
import re
import sys

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(.)",
    re.S,
)

DIRECTIONS = ("input", "output", "inout")


class ChainError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        elif symbol:
            yield ("symbol", symbol)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = "".join(
            digit * per_digit if digit in "xz?" else format(int(digit, base), f"0{per_digit}b")
            for digit in digits
        )
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise ChainError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise ChainError(f"{self.path}: expected '{expected}', found '{item[1]}'")
        self.position += 1
        return item

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise ChainError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise ChainError(f"{self.path}: module {module.name} has parameters")
        self.skip_to(";")
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module, word)
            elif word != ";":
                raise ChainError(f"{self.path}: unexpected '{word}' in module {module.name}")

    def declaration(self, module, word):
        bits = None
        if self.peek()[1] == "[":
            bits = self.range()
        while True:
            name = self.take()[1]
            if bits is not None:
                module.ranges[name] = bits
            if word in DIRECTIONS:
                module.ports[name] = word
                module.port_order.append(name)
            if self.take()[1] == ";":
                return

    def assign(self, module):
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                raise ChainError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
            if self.take()[1] == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise ChainError(f"{self.path}: instance of {cell} has parameters")
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance

    # Bits of an expression, most significant first
    def expression(self, module):
        kind, word = self.take()
        if word == "{":
            if self.peek()[0] == "number" and self.items[self.position + 1][1] == "{":
                count = self.number()
                self.take("{")
                inner = self.concatenation(module)
                self.take("}")
                return inner * count
            return self.concatenation(module)
        if kind == "number":
            return constant_bits(word)
        if kind != "name":
            raise ChainError(f"{self.path}: unexpected '{word}' in an expression")
        if self.peek()[1] == "[":
            self.take("[")
            first = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                return [f"{word}[{index}]" for index in span(first, last)]
            self.take("]")
            return [f"{word}[{first}]"]
        if word in module.ranges:
            return [f"{word}[{index}]" for index in span(*module.ranges[word])]
        return [word]

    def concatenation(self, module):
        bits = []
        while True:
            bits.extend(self.expression(module))
            if self.take()[1] == "}":
                return bits


def span(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs


class Netlist:
    """One module's connectivity at the bit level, with assigns merged."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for target, source in module.assigns:
            self.join(target, source)
        self.drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit))
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                for pin_bit, net in self.pin_bits(instance, pin, bits):
                    if self.is_output(instance.cell, pin_bit, outputs):
                        self.drivers.setdefault(self.find(net), []).append((instance, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def port_bits(self, port):
        if port in self.module.ranges:
            return [f"{port}[{index}]" for index in span(*self.module.ranges[port])]
        return [port]

    def pin_bits(self, instance, pin, bits):
        if instance.cell in self.blocks:
            block = self.blocks[instance.cell].module
            names = [f"{pin}[{index}]" for index in span(*block.ranges[pin])] if pin in block.ranges else [pin]
        elif len(bits) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        if len(names) != len(bits):
            raise ChainError(f"{instance.name}: pin {pin} has {len(names)} bits, connected to {len(bits)}")
        return zip(names, bits)

    def is_output(self, cell, pin_bit, outputs):
        if cell in self.blocks:
            return self.blocks[cell].module.ports.get(pin_bit.split("[")[0]) == "output"
        if cell not in outputs:
            raise ChainError(f"no LEF view of cell {cell}")
        return pin_bit in outputs[cell]

    def drivers_of(self, net):
        root = self.find(net)
        if root.startswith("1'b"):
            return [("constant", root)]
        return self.drivers.get(root, [])

    def instance_pin(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            raise ChainError(f"{instance.cell} {instance.name} has no {pin} connection")
        return bits[0]


def element_kind(cell):
    if cell.startswith("SDF"):
        return "flop", "SI"
    if cell.startswith("DLL") or cell.startswith("DHL"):
        return "latch", "D"
    if cell.startswith("BUF") or cell.startswith("HB"):
        return "buffer", "A"
    if cell.startswith("INV") or cell.startswith("CKINV"):
        return "inverter", "A"
    return None, None


def trace_back(netlist, scan_out, prefix=""):
    """Elements from scan_out back to the input port, last element first."""
    elements = []
    net = scan_out
    reader = f"port {prefix}{scan_out}"
    seen = set()
    while True:
        root = netlist.find(net)
        if root in seen:
            raise ChainError(f"{prefix}{scan_out} runs in a loop at net {net}")
        seen.add(root)
        drivers = netlist.drivers_of(net)
        if len(drivers) != 1:
            raise ChainError(f"{prefix}{scan_out} is broken: {reader} is on net {net}, "
                             f"which has {len(drivers)} drivers")
        source, pin = drivers[0]
        if source == "port":
            return pin, elements
        if source == "constant":
            raise ChainError(f"{prefix}{scan_out} is broken: {reader} is tied to {pin}")
        instance = source
        if instance.cell in netlist.blocks:
            block_port = pin
            block = netlist.blocks[instance.cell]
            block_in, inner = trace_back(block, block_port, f"{instance.name}/")
            expected = block_port.replace("scan_out", "scan_in")
            if block_in != expected:
                raise ChainError(f"{instance.name}/{block_port} comes from {instance.name}/{block_in}, not from {expected}")
            elements.append(("pin", instance.cell, f"{instance.name}/{block_port}", False))
            for kind, cell, name, inverts in inner:
                elements.append((kind, cell, f"{instance.name}/{name}", inverts))
            elements.append(("pin", instance.cell, f"{instance.name}/{block_in}", False))
            bus = block_in.split("[")[0]
            net = dict(netlist.pin_bits(instance, bus, instance.pins[bus]))[block_in]
            reader = f"pin {instance.name}/{block_in}"
            continue
        kind, next_pin = element_kind(instance.cell)
        if kind is None:
            raise ChainError(f"{prefix}{scan_out} is broken: {reader} is driven by "
                             f"{instance.cell} {prefix}{instance.name}")
        if kind == "flop" and pin not in ("Q", "QN"):
            raise ChainError(f"{prefix}{scan_out} passes flop {prefix}{instance.name} through pin {pin}")
        inverts = kind == "inverter" or (kind == "flop" and pin == "QN")
        elements.append((kind, instance.cell, instance.name, inverts))
        net = netlist.instance_pin(instance, next_pin)
        reader = f"{next_pin} of {prefix}{instance.name}"


def scan_index(bit, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def scan_flops(netlist, prefix=""):
    flops = []
    for instance in netlist.module.instances.values():
        if instance.cell in netlist.blocks:
            flops.extend(scan_flops(netlist.blocks[instance.cell], f"{prefix}{instance.name}/"))
        elif element_kind(instance.cell)[0] == "flop":
            flops.append(f"{prefix}{instance.name}")
    return flops


def lockup_latches(netlist, prefix=""):
    latches = []
    for instance in netlist.module.instances.values():
        if instance.cell in netlist.blocks:
            latches.extend(lockup_latches(netlist.blocks[instance.cell], f"{prefix}{instance.name}/"))
        elif instance.name.startswith("scan_lockup_"):
            latches.append(f"{prefix}{instance.name}")
    return latches


def read_netlist(path, top):
    with open(path) as source:
        modules = Parser(source.read(), path).modules()
    if top not in modules:
        raise ChainError(f"{path} holds no module {top}")
    return modules[top]


def stil_list(names):
    return " + ".join(f'"{name}"' for name in names)


def write_protocol(path, args, netlist, chains):
    """STIL test protocol: signals, chains, waveforms, shift and capture."""
    module = netlist.module
    inputs = [bit for port in module.port_order if module.ports[port] == "input" for bit in netlist.port_bits(port)]
    outputs = [bit for port in module.port_order if module.ports[port] == "output" for bit in netlist.port_bits(port)]
    if any(module.ports[port] == "inout" for port in module.port_order):
        raise ChainError(f"{args.top} has inout ports, which the protocol does not drive")
    held = {}
    for setting in args.hold:
        name, value = setting.split("=", 1)
        if value not in ("0", "1"):
            raise ChainError(f"--hold {setting}: the level must be 0 or 1")
        held[name] = value
    for name in [*args.clocks, args.scan_enable, *held]:
        if name not in inputs:
            raise ChainError(f"{name} is not an input of {args.top}")
    scan_inputs = [f"scan_in[{index}]" for index in chains]
    scan_outputs = [f"scan_out[{index}]" for index in chains]

    period = args.period
    strobe = 0.4 * period
    rise = 0.5 * period
    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        f'  Title "{args.top} scan test protocol";',
        f"  Ann {{* chains traced in {os.path.basename(args.netlist)} *}}",
        "}",
        "",
        "Signals {",
    ]
    lines += [f'  "{name}" In {{ ScanIn; }}' if name in scan_inputs else f'  "{name}" In;' for name in inputs]
    lines += [f'  "{name}" Out {{ ScanOut; }}' if name in scan_outputs else f'  "{name}" Out;' for name in outputs]
    lines += [
        "}",
        "",
        "SignalGroups {",
        f"""  "_pi" = '{stil_list(inputs)}';""",
        f"""  "_po" = '{stil_list(outputs)}';""",
        f"""  "_si" = '{stil_list(scan_inputs)}' {{ ScanIn; }}""",
        f"""  "_so" = '{stil_list(scan_outputs)}' {{ ScanOut; }}""",
        f"""  "_clocks" = '{stil_list(args.clocks)}';""",
        "}",
        "",
        "ScanStructures {",
    ]

    # Cell order with the inversions between cells; a flop holds the parity at its input
    for index, elements in chains.items():
        parity = 0
        held_parity = 0
        cells = []
        latches = []
        previous = None
        for kind, cell, name, inverts in elements:
            if kind == "flop":
                inversion = "! " if parity != held_parity else ""
                cells.append(f'{inversion}"{name}"')
                held_parity = parity
            elif kind == "latch":
                latches.append(f"{name} after {previous or 'the scan input'}")
            if kind in ("flop", "latch"):
                previous = name
            parity ^= inverts
        lines += [
            f'  ScanChain "chain_{index}" {{',
            f"    ScanLength {len(cells)};",
            f'    ScanIn "scan_in[{index}]";',
            f'    ScanOut "scan_out[{index}]";',
            f"    ScanInversion {parity};",
        ]
        for latch in latches:
            lines.append(f"    Ann {{* lockup latch {latch} *}}")
        lines.append("    ScanCells")
        lines += [f"      {cell}" for cell in cells]
        lines += ["      ;", "  }"]
    lines += [
        "}",
        "",
        "Timing {",
        '  WaveformTable "_default_WFT_" {',
        f"    Period '{period:g}ns';",
        "    Waveforms {",
        """      "_pi" { 01ZN { '0ns' D/U/Z/N; } }""",
        f"""      "_po" {{ LHTX {{ '0ns' X; '{strobe:g}ns' L/H/T/X; }} }}""",
        f"""      "_clocks" {{ P {{ '0ns' D; '{rise:g}ns' U; }} }}""",
        "    }",
        "  }",
        "}",
        "",
    ]

    # Procedures: every clock pulses in each shift cycle, and one clock alone in a capture
    fixed = " ".join(f'"{name}"={value};' for name, value in held.items())
    measure = f'    V {{ "_pi"=\\r{len(inputs)} #; "_po"=\\r{len(outputs)} #; }}'
    stopped = " ".join(f'"{name}"=0;' for name in args.clocks)
    lines += [
        "Procedures {",
        '  "load_unload" {',
        '    W "_default_WFT_";',
        f"    F {{ {fixed} }}",
        f'    V {{ {stopped} "{args.scan_enable}"=1; }}',
        "    Shift {",
        f'      V {{ "_si"=\\r{len(scan_inputs)} #; "_so"=\\r{len(scan_outputs)} #; "_clocks"=\\r{len(args.clocks)} P; }}',
        "    }",
        "  }",
        '  "capture" {',
        '    W "_default_WFT_";',
        f"    F {{ {fixed} }}",
        measure,
        "  }",
    ]
    for clock in args.clocks:
        lines += [
            f'  "capture_{clock}" {{',
            '    W "_default_WFT_";',
            f"    F {{ {fixed} }}",
            measure,
            f'    V {{ "{clock}"=P; }}',
            "  }",
        ]
    lines += [
        "}",
        "",
        "MacroDefs {",
        '  "test_setup" {',
        '    W "_default_WFT_";',
        f'    V {{ {stopped} {fixed} "{args.scan_enable}"=0; }}',
        "  }",
        "}",
    ]

    temporary = f"{path}.tmp"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a partition's routed netlist, read for its instances")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stil", help="the test protocol to write as well")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clocks pulsed together in shift")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PIN=LEVEL", help="pins held through the test")
    parser.add_argument("--period", type=float, default=10.0, help="tester period in ns")
    args = parser.parse_args()

    for path in (args.out, args.stil):
        if path and os.path.exists(path):
            os.remove(path)
    errors = []
    try:
        outputs = read_lef_outputs(args.lef)
        blocks = {}
        for block in args.block:
            name, path = block.split("=", 1)
            blocks[name] = Netlist(read_netlist(path, name), outputs, {})
        netlist = Netlist(read_netlist(args.netlist, args.top), outputs, blocks)
    except (OSError, ValueError, ChainError) as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    # Chains by port
    module = netlist.module
    inputs = {scan_index(bit, "scan_in") for bit in netlist.port_bits("scan_in")} if "scan_in" in module.ports else set()
    outputs_by_index = {scan_index(bit, "scan_out") for bit in netlist.port_bits("scan_out")} if "scan_out" in module.ports else set()
    if not outputs_by_index:
        errors.append(f"{args.top} has no scan_out port")
    if inputs != outputs_by_index:
        errors.append(f"scan_in indices {sorted(inputs)} differ from scan_out indices {sorted(outputs_by_index)}")

    # A chain that reaches the wrong port still counts for the flops it holds
    chains = {}
    traced = {}
    for index in sorted(outputs_by_index):
        try:
            start, elements = trace_back(netlist, f"scan_out[{index}]")
        except ChainError as error:
            errors.append(str(error))
            continue
        traced[index] = list(reversed(elements))
        if start == f"scan_in[{index}]":
            chains[index] = traced[index]
        else:
            errors.append(f"scan_out[{index}] comes from port {start}, not from scan_in[{index}]")

    # Every scan flop and lockup latch on exactly one chain
    owner = {}
    shared = []
    for index, elements in traced.items():
        for kind, cell, name, inverts in elements:
            if kind in ("flop", "latch"):
                if name in owner:
                    shared.append(f"{name} is on chain {owner[name]} and on chain {index}")
                owner[name] = index
    missing = [f"{name} is on no chain" for name in scan_flops(netlist) + lockup_latches(netlist) if name not in owner]
    for problems, summary in ((shared, "on two chains"), (missing, "on no chain")):
        errors.extend(problems[:20])
        if len(problems) > 20:
            errors.append(f"{len(problems) - 20} more scan flops or lockup latches are {summary}")

    if errors:
        for error in errors:
            print(f"scan chains: FAIL: {error}")
        return 1

    lines = [
        f"# Scan chains of {args.top}, traced in {os.path.basename(args.netlist)}",
        "# chain INDEX SCAN_IN SCAN_OUT FLOPS LATCHES INVERTED",
        "# element INDEX POSITION KIND PARITY BIT CELL INSTANCE",
    ]
    lengths = []
    for index, elements in chains.items():
        flops = sum(kind == "flop" for kind, *_ in elements)
        latches = sum(kind == "latch" for kind, *_ in elements)
        parity = 0
        body = []
        bit = 0
        for position, (kind, cell, name, inverts) in enumerate(elements, 1):
            parity ^= inverts
            if kind == "flop":
                bit += 1
            body.append(f"element {index} {position} {kind} {parity} {bit if kind == 'flop' else '-'} {cell} {name}")
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {flops} {latches} {parity}")
        lines.extend(body)
        lengths.append(flops)
        print(f"scan chains: chain {index}: {flops} flops, {latches} latches, inverted {parity}")

    temporary = f"{args.out}.tmp"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)
    print(f"scan chains: {args.top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(owner)} flops and latches, written to {args.out}")

    if args.stil:
        try:
            write_protocol(args.stil, args, netlist, chains)
        except ChainError as error:
            print(f"scan chains: FAIL: {error}")
            return 1
        print(f"scan chains: test protocol written to {args.stil}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
