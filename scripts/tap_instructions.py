#!/usr/bin/env python3
"""TAP instruction set of cse_top, read from the RTL, and the interface
document's TAP section checked against it.

The codes, the IDCODE value and the data register lengths come from the TAP
module. Each MBIST_STATUS fail bit is followed from the BIST controller's
fail register back to its March engine and from the engine's chip enable on
to the macro it tests, across the module hierarchy.
"""

import argparse
import os
import re
import sys

TAP = "cse_tap"
CONTROLLER = "cse_bist_ctrl"
ENGINE = "cse_march"
TOP = "cse_top"
PARTITIONS = ("cse_slice",)
MACRO_PREFIX = "fakeram"


class RtlError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.ports = {}
        self.dims = {}
        self.instances = []
        self.moves = []


DIMENSIONS = r"((?:\s*\[[^\]]+\])*)"
INSTANCE_HEAD = r"(\b\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\s)(\w+)(\s*\(\s*\.)"


def strip(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"`ifndef\s+SYNTHESIS\b.*?`endif", "", text, flags=re.S)


def dimensions(text):
    found = []
    for first, last in re.findall(r"\[\s*([^:\]]+?)\s*:\s*([^\]]+?)\s*\]", text):
        if not (first.isdigit() and last.isdigit()):
            return None
        found.append((int(first), int(last)))
    return found


def unroll(text):
    """Generate loops written out, each instance named LABEL[N].NAME."""
    header = re.compile(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*(\d+)\s*;\s*\1\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)")
    while True:
        match = header.search(text)
        if not match:
            return text
        variable, first, stop, label = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        depth = 1
        position = match.end()
        for word in re.finditer(r"\b(begin|end)\b", text[position:]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                body = text[position:position + word.start()]
                tail = position + word.end()
                break
        else:
            raise RtlError(f"generate loop {label} has no end")
        copies = []
        for value in range(first, stop):
            copy = re.sub(rf"\b{variable}\b", str(value), body)
            copies.append(re.sub(INSTANCE_HEAD, rf"\1{label}[{value}].\2\3", copy))
        text = text[:match.start()] + "\n".join(copies) + text[tail:]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = strip(source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1), unroll(match.group(2)))
            for direction, dims, name in re.findall(rf"\b(input|output|inout)\s+logic{DIMENSIONS}\s*(\w+)", module.text):
                module.ports[name] = direction
                module.dims[name] = dimensions(dims)
            for dims, names in re.findall(rf"^\s*logic{DIMENSIONS}\s*([\w\s,]+);", module.text, re.M):
                for name in names.split(","):
                    module.dims[name.strip()] = dimensions(dims)
            instance = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([\w\[\].]+)\s*\(\s*((?:\.\w+\s*\([^()]*\)\s*,?\s*)+)\)\s*;")
            for cell, name, body in instance.findall(module.text):
                connections = {port: expression.strip() for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
                module.instances.append(Instance(cell, name, connections))
            module.moves = re.findall(r"(?:\bassign\s+)?\b(\w+)\s*<?=\s*(\w+)\s*;", module.text)
            modules[module.name] = module
    for name in (TAP, CONTROLLER, ENGINE, TOP):
        if name not in modules:
            raise RtlError(f"module {name} is in none of the RTL files")
    return modules


def reference(expression):
    """(signal, [indices]) of a plain signal or bit select, else None."""
    match = re.fullmatch(r"(\w+)((?:\s*\[\s*\d+\s*\])*)", expression.strip())
    if not match:
        return None
    return match.group(1), [int(index) for index in re.findall(r"\d+", match.group(2))]


def matches(expression, signal, indices):
    """The indices left over where the expression selects part of the signal."""
    parsed = reference(expression)
    if not parsed or parsed[0] != signal or parsed[1] != indices[:len(parsed[1])]:
        return None
    return indices[len(parsed[1]):]


def parent_connection(modules, path, port, indices):
    if len(path) < 2:
        raise RtlError(f"{path[-1][0]}.{port} is a port of the top level")
    parent, _ = path[-2]
    module_name, instance_name = path[-1]
    instance = next(item for item in modules[parent].instances if item.name == instance_name)
    parsed = reference(instance.connections.get(port, ""))
    if not parsed:
        raise RtlError(f"{instance_name}.{port} in {parent} is not a plain signal")
    return parsed[0], parsed[1] + indices


def engine_of(modules, path, signal, indices):
    """The March engine that drives a bit, as the path to its instance."""
    for _ in range(100):
        module = modules[path[-1][0]]
        driver = None
        for instance in module.instances:
            for port, expression in instance.connections.items():
                rest = matches(expression, signal, indices)
                child = modules.get(instance.cell)
                if rest is not None and child and child.ports.get(port) == "output":
                    driver = (instance, port, rest)
        if driver:
            instance, port, rest = driver
            if instance.cell == ENGINE:
                return path + [(ENGINE, instance.name)], port
            path = path + [(instance.cell, instance.name)]
            signal, indices = port, rest
            continue
        moved = [source for target, source in module.moves if target == signal]
        if len(moved) == 1:
            signal = moved[0]
            continue
        if module.ports.get(signal) == "input":
            signal, indices = parent_connection(modules, path, signal, indices)
            path = path[:-1]
            continue
        raise RtlError(f"no single driver of {signal}{indices} in {module.name}")
    raise RtlError(f"{signal} is driven in a loop")


def macro_of(modules, path, signal, indices):
    """The macro that a bit reaches, as the path to its instance."""
    came_from = path[-1][1]
    path = path[:-1]
    for _ in range(100):
        module = modules[path[-1][0]]
        readers = []
        for instance in module.instances:
            if instance.name == came_from:
                continue
            for port, expression in instance.connections.items():
                rest = matches(expression, signal, indices)
                child = modules.get(instance.cell)
                if rest is not None and child and child.ports.get(port) == "input":
                    readers.append((instance, port, rest))
        if len(readers) > 1:
            raise RtlError(f"{signal}{indices} in {module.name} reaches {[item[0].name for item in readers]}")
        if readers:
            instance, port, rest = readers[0]
            child = modules[instance.cell]
            path = path + [(instance.cell, instance.name)]
            macros = [item for item in child.instances if item.cell.startswith(MACRO_PREFIX)]
            if len(macros) == 1:
                return path + [(macros[0].cell, macros[0].name)]
            signal, indices, came_from = port, rest, None
            continue
        if module.ports.get(signal) == "output":
            came_from = path[-1][1]
            signal, indices = parent_connection(modules, path, signal, indices)
            path = path[:-1]
            continue
        raise RtlError(f"{signal}{indices} in {module.name} reaches no macro")
    raise RtlError(f"{signal} reaches no macro")


def instance_name(path):
    """Instance path as the final netlists name it: '/' into a partition."""
    name = ""
    for (module, instance), (parent, _) in zip(path[1:], path):
        separator = "/" if parent in PARTITIONS else "."
        name = instance if not name else f"{name}{separator}{instance}"
    return name


def bits_of(module, expression):
    """Bits of a concatenation term, most significant first."""
    parsed = re.fullmatch(r"(\w+)((?:\[\d+\])*)(?:\[(\d+):(\d+)\])?", re.sub(r"\s+", "", expression))
    if not parsed:
        raise RtlError(f"cannot read '{expression}' in {module.name}")
    signal = parsed.group(1)
    indices = [int(index) for index in re.findall(r"\d+", parsed.group(2))]
    dims = module.dims.get(signal)
    if dims is None:
        raise RtlError(f"no width for {signal} in {module.name}")
    if parsed.group(3) is not None:
        selected = [(int(parsed.group(3)), int(parsed.group(4)))]
        dims = dims[len(indices):]
        if len(dims) != 1:
            raise RtlError(f"part select of a multi-dimensional {signal}")
    else:
        selected = dims[len(indices):]
    bits = [indices]
    for first, last in selected:
        step = -1 if first >= last else 1
        bits = [prefix + [index] for prefix in bits for index in range(first, last + step, step)]
    return [(signal, bit) for bit in bits]


def read_tap(modules):
    tap = modules[TAP].text
    codes = {}
    for name, width, value in re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*Instruction(\w+)\s*=\s*(\d+)'b([01]+)\s*;", tap):
        words = re.findall(r"[A-Z][a-z0-9]*", name)
        codes["_".join(word.upper() for word in words)] = (value, name)
    idcode = re.search(r"IdcodeValue\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", tap)
    register = re.search(r"logic\s*\[(\d+):0\]\s*instruction\s*;", tap)
    capture = re.search(r"CaptureIr\s*:\s*instruction_shift\s*<=\s*\d+'b([01]+)\s*;", tap)
    reset = re.search(r"TestLogicReset\s*:\s*instruction\s*<=\s*Instruction(\w+)\s*;", tap)
    if not (codes and idcode and register and capture and reset):
        raise RtlError(f"{TAP}: instruction codes, IDCODE, register, Capture-IR or reset instruction not found")
    idcode = int(idcode.group(1).replace("_", ""), 16)
    if idcode & 1 != 1:
        raise RtlError(f"IDCODE {idcode:08X} has bit 0 at 0")

    # Data register lengths from the Shift-DR case
    shift = re.search(r"state\s*==\s*ShiftDr\s*\)\s*begin\s*case\s*\(\s*instruction\s*\)(.*?)endcase", tap, re.S)
    if not shift:
        raise RtlError(f"{TAP}: no Shift-DR case")
    lengths = {}
    for label, body in re.findall(r"(Instruction\w+|default)\s*:\s*data_shift\s*<=\s*\{([^;]*)\}\s*;", shift.group(1)):
        top = re.search(r"tdi\s*,\s*data_shift\[(\d+):1\]", body)
        single = re.fullmatch(r"\s*\d+'d0\s*,\s*tdi\s*", body)
        if top:
            lengths[label] = int(top.group(1)) + 1
        elif single:
            lengths[label] = 1
        else:
            raise RtlError(f"{TAP}: cannot read the Shift-DR register of {label}")

    instructions = []
    for name, (code, label) in codes.items():
        length = lengths.get(f"Instruction{label}", lengths.get("default"))
        instructions.append((code, name, length))
    if "default" not in lengths:
        raise RtlError(f"{TAP}: no bypass register for the other codes")

    capture_dr = re.search(r"state\s*==\s*CaptureDr\s*\)\s*begin\s*case\s*\(\s*instruction\s*\)(.*?)endcase", tap, re.S)
    if not capture_dr or not re.search(r"default\s*:\s*data_shift\s*<=\s*'0\s*;", capture_dr.group(1)):
        raise RtlError(f"{TAP}: the bypass register does not capture 0")

    start = re.search(r"instruction\s*==\s*InstructionMbistCtrl\s*&&\s*data_shift\[(\d+)\]", tap)
    if not start or "UpdateDr" not in tap[max(0, start.start() - 80):start.start()]:
        raise RtlError(f"{TAP}: no BIST start on Update-DR of MBIST_CTRL")

    # Status fields, least significant first
    status = re.search(r"assign\s+status_value\s*=\s*\{(.*?)\}\s*;", tap, re.S)
    if not status:
        raise RtlError(f"{TAP}: no status_value")
    terms = [term.strip() for term in re.split(r",(?![^{]*\})", status.group(1))]
    fields = []
    for term in reversed(terms):
        fail = re.fullmatch(r"(\w+)\s*&\s*\{\s*(\d+)\s*\{\s*\w+\s*\}\s*\}", term)
        if fail:
            fields.append(("fail", int(fail.group(2))))
        elif re.fullmatch(r"\w+_sync", term):
            fields.append((term[:-len("_sync")], 1))
        else:
            raise RtlError(f"{TAP}: cannot read status term '{term}'")
    return {
        "register": int(register.group(1)) + 1,
        "capture": capture.group(1),
        "reset": "_".join(word.upper() for word in re.findall(r"[A-Z][a-z0-9]*", reset.group(1))),
        "idcode": idcode,
        "instructions": sorted(instructions),
        "start_bit": int(start.group(1)),
        "status": fields,
        "status_length": lengths.get("InstructionMbistStatus"),
    }


def read_fail_map(modules):
    """The macro behind each bit of the controller's fail register, bit 0 first."""
    controller = modules[CONTROLLER]
    stored = re.search(r"\bfail\s*<=\s*\{(.*?)\}\s*;", controller.text, re.S)
    if not stored:
        raise RtlError(f"{CONTROLLER}: no concatenation into fail")
    bits = []
    for term in stored.group(1).split(","):
        bits.extend(bits_of(controller, term))
    bits.reverse()
    width = controller.dims.get("fail")
    if not width or width[0][0] + 1 != len(bits):
        raise RtlError(f"{CONTROLLER}: fail is {width}, stored from {len(bits)} bits")

    users = [(TOP, instance.name) for instance in modules[TOP].instances if instance.cell == CONTROLLER]
    if len(users) != 1:
        raise RtlError(f"{TOP} holds {len(users)} instances of {CONTROLLER}")
    start = [(TOP, ""), (CONTROLLER, users[0][1])]
    found = []
    for signal, indices in bits:
        engine, _ = engine_of(modules, start, signal, indices)
        enable = next(item for item in modules[engine[-2][0]].instances if item.name == engine[-1][1]).connections.get("mem_ce")
        parsed = reference(enable or "")
        if not parsed:
            raise RtlError(f"{instance_name(engine)} has no plain mem_ce connection")
        macro = macro_of(modules, engine, *parsed)
        found.append((instance_name(engine), instance_name(macro), macro[-1][0]))
    names = [macro for _, macro, _ in found]
    if len(set(names)) != len(names):
        raise RtlError("two fail bits reach one macro")
    return found


def read_doc(path):
    with open(path) as source:
        text = source.read()
    section = re.search(r"\nTAP\n---+\n(.*?)(?=\n\S[^\n]*\n[-=~]{3,}\n|\Z)", text, re.S)
    if not section:
        raise RtlError(f"{path} has no TAP section")
    return section.group(1)


def table_rows(text, columns):
    """Rows of the simple tables in the text whose header has these columns."""
    found = []
    lines = text.splitlines()
    for position, line in enumerate(lines):
        if re.fullmatch(r"\s*" + r"\s+".join(re.escape(column) for column in columns) + r"\s*", line):
            rule = lines[position - 1]
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
            for row in lines[position + 2:]:
                if re.fullmatch(r"[= ]+", row):
                    break
                cells = [row[start:(spans[index + 1][0] if index + 1 < len(spans) else None)].strip()
                         for index, (start, _) in enumerate(spans)]
                found.append(cells)
    return found


def check_doc(path, tap, fail_map):
    section = read_doc(path)
    differences = []

    documented = {}
    for code, name, length, register in table_rows(section, ["Code", "Instruction", "Length", "Data register"]):
        documented[name.strip("`")] = (code, int(length), register)
    rtl_codes = {name: (code, length) for code, name, length in tap["instructions"]}
    for name, (code, length) in rtl_codes.items():
        if name not in documented:
            differences.append(f"instruction {name} ({code}) is not in the document")
        elif documented[name][:2] != (code, length):
            differences.append(f"{name}: document {documented[name][0]}, {documented[name][1]} bits; RTL {code}, {length} bits")
    for name, (code, length, _) in documented.items():
        if name in rtl_codes:
            continue
        if name == "BYPASS" and code not in {code for code, _, _ in tap["instructions"]} and length == 1:
            continue
        differences.append(f"the document's {name} ({code}) is not an instruction of the RTL")
    idcode = documented.get("IDCODE", ("", 0, ""))[2].replace("_", "")
    if idcode.lower() != f"0x{tap['idcode']:08x}":
        differences.append(f"IDCODE value: document {idcode}, RTL 0x{tap['idcode']:08X}")
    if not re.search(rf"Test-Logic-Reset\s+selects\s+{tap['reset']}", section):
        differences.append(f"the document does not say that Test-Logic-Reset selects {tap['reset']}")
    if not re.search(rf"{tap['register']}-bit\s+instruction\s+register", section):
        differences.append(f"the document does not give a {tap['register']}-bit instruction register")
    if not re.search(rf"captures\s+{tap['capture']}\s+in\s+Capture-IR", section):
        differences.append(f"the document does not say that the instruction register captures {tap['capture']}")

    # Status register, bit by bit
    expected = {}
    position = 0
    for field, width in tap["status"]:
        if field == "fail":
            for index in range(width):
                expected[position + index] = ("fail", index)
        else:
            expected[position] = (field, None)
        position += width
    rows = table_rows(section, ["Bit", "Field", "Content"])
    if not rows:
        differences.append("the document has no MBIST_STATUS table (Bit, Field, Content)")
    seen = set()
    for bit, field, content in rows:
        bit = int(bit)
        seen.add(bit)
        if bit not in expected:
            differences.append(f"status bit {bit} is not in the RTL")
            continue
        name, index = expected[bit]
        if name != "fail":
            if field != name:
                differences.append(f"status bit {bit}: document {field}, RTL {name}")
            continue
        macro = re.search(r"``([^`]+)``", content)
        documented_macro = macro.group(1) if macro else "no macro"
        wrapper = fail_map[index][1].rsplit(".", 1)[0]
        if field != f"fail {index}" or documented_macro != wrapper:
            differences.append(f"status bit {bit}: document {field} {documented_macro}, RTL fail {index} {wrapper}")
    for bit in sorted(set(expected) - seen):
        differences.append(f"status bit {bit} ({expected[bit][0]}) is not in the document")
    return differences


def write_instructions(path, tap, fail_map, run_time, reset_length):
    codes = {name: code for code, name, _ in tap["instructions"]}
    lines = [
        f"# TAP instruction set of {TOP}, read from the RTL",
        "",
        f"instruction register  {tap['register']} bits, shifted least significant bit first",
        f"Capture-IR value      {tap['capture']}",
        f"Test-Logic-Reset      selects {tap['reset']}",
        f"IDCODE                0x{tap['idcode']:08X}",
        "TDO                   changes on the falling edge of tck, tdo_en is 1 in Shift-IR and Shift-DR",
        "",
        "Code   Instruction   Length  Data register",
    ]
    for code, name, length in tap["instructions"]:
        register = {
            "IDCODE": f"IDCODE value 0x{tap['idcode']:08X}",
            "MBIST_CTRL": f"Update-DR with bit {tap['start_bit']} at 1 requests a BIST start",
            "MBIST_STATUS": "BIST status, captured in Capture-DR (below)",
        }.get(name, "")
        lines.append(f"{code:<5}  {name:<12}  {length:>6}  {register}")
    lines += [f"{'other':<5}  {'BYPASS':<12}  {1:>6}  bypass bit, captures 0", ""]

    lines.append("MBIST_STATUS  Field    Macro")
    position = 0
    for field, width in tap["status"]:
        if field == "fail":
            for index in range(width):
                engine, macro, cell = fail_map[index]
                lines.append(f"{position + index:>12}  fail {index:<3} {macro} ({cell}, engine {engine})")
        else:
            lines.append(f"{position:>12}  {field}")
        position += width
    lines += [
        "The fail bits read 0 until done is 1.",
        "",
        "BIST run",
        f"1. Hold trst_n at 0 for at least {reset_length} tck cycles, or clock tms at 1 for 5 cycles: the TAP is in",
        f"   Test-Logic-Reset and {tap['reset']} is selected. Go to Run-Test/Idle.",
        f"2. Optional: shift DR for 32 bits and compare with 0x{tap['idcode']:08X}.",
        f"3. Shift IR with {codes['MBIST_CTRL']} (MBIST_CTRL, tdi {', '.join(reversed(codes['MBIST_CTRL']))} from the first bit),",
        "   then shift DR for 1 bit with 1. Update-DR requests the start.",
        f"4. Shift IR with {codes['MBIST_STATUS']} (MBIST_STATUS, tdi {', '.join(reversed(codes['MBIST_STATUS']))}). "
        f"Shift DR for {tap['status_length']} bits, repeating from",
        f"   Run-Test/Idle until done (bit 1) is 1. A run takes {run_time} at 1.4 GHz.",
        "5. refused (bit 2) at 1: the core was not idle or test_mode was 1, and nothing ran.",
        "   Otherwise the run passed where every fail bit is 0, and a fail bit at 1 names its macro.",
        "6. BIST leaves every macro's contents undefined: reset the core with rst_n and write the",
        "   descriptor table again before functional use.",
    ]
    temporary = f"{path}.tmp"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", nargs="+", required=True, help="the top level's RTL files")
    parser.add_argument("--doc", required=True, help="the interface document")
    parser.add_argument("--netlist", nargs="*", default=[], metavar="NETLIST",
                        help="final netlists that must hold every macro named")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        modules = read_modules(args.rtl)
        tap = read_tap(modules)
        fail_map = read_fail_map(modules)
        if [width for field, width in tap["status"] if field == "fail"] != [len(fail_map)]:
            raise RtlError(f"the status holds {tap['status']}, the controller {len(fail_map)} fail bits")
        run_time = re.search(r"Done is set (about [\d.]+ us) after the start", read_doc(args.doc))
        with open(args.doc) as source:
            reset_length = re.search(r"``trst_n``\s+(\d+)\s+``tck``", source.read())
        if not run_time or not reset_length:
            raise RtlError(f"{args.doc}: no BIST run time in the TAP section or no trst_n length under Resets")
        differences = check_doc(args.doc, tap, fail_map)
    except (OSError, ValueError, RtlError) as error:
        print(f"tap instructions: FAIL: {error}")
        return 1

    # Every macro named in the final netlists, a partition's under each of its instances
    if args.netlist:
        text = ""
        for path in args.netlist:
            with open(path) as source:
                text += source.read()
        for _, macro, cell in fail_map:
            local = macro.split("/")[-1]
            if not re.search(rf"\b{cell}\s+\\{re.escape(local)}\s", text):
                differences.append(f"no final netlist holds {cell} {local}")

    if differences:
        for difference in differences:
            print(f"tap instructions: FAIL: {difference}")
        return 1
    write_instructions(args.out, tap, fail_map, run_time.group(1), int(reset_length.group(1)))
    print(f"tap instructions: {len(tap['instructions'])} instructions, IDCODE 0x{tap['idcode']:08X}, "
          f"{len(fail_map)} fail bits, document agrees, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
