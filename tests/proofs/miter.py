#!/usr/bin/env python3
"""Sequential miter of a unit and its mutant, for proofs with Yosys and ABC."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import units  # noqa: E402

CLOCK_GATE = "ICGx1_ASAP7_75t_R"
ENABLE_FLOPS = {"$_DFF_P_": "$_DFFE_PP_", "$_DFF_PN0_": "$_DFFE_PN0P_", "$_DFF_PN1_": "$_DFFE_PN1P_"}


class Netlist:
    """One flat module of Yosys gate cells, as Yosys writes it in JSON."""

    def __init__(self, path, top):
        self.design = json.loads(Path(path).read_text())
        self.module = self.design["modules"][top]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.next_bit = 1 + max(bit for port in self.ports.values() for bit in port["bits"] if isinstance(bit, int))
        for cell in self.cells.values():
            for bits in cell["connections"].values():
                self.next_bit = max([self.next_bit] + [bit + 1 for bit in bits if isinstance(bit, int)])

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def gate(self, kind, inputs):
        output = self.new_bit()
        pins = dict(zip("AB", [[bit] for bit in inputs]))
        pins["Y"] = [output]
        directions = {pin: "input" for pin in pins}
        directions["Y"] = "output"
        self.cells[f"$proof${kind}${output}"] = {"type": kind, "connections": pins, "port_directions": directions,
                                                 "parameters": {}, "attributes": {}, "hide_name": 1}
        return output

    def ungate(self, boxes):
        """Flops behind a latch clock gate become enable flops on the gate's clock.

        The gate takes its enable while the clock is low, so a flop behind it
        steps exactly at the edges that follow a cycle with the enable set.
        Gates in series give the AND of their enables. A box clocked through
        a gate gets the enable on its clock pin, since the box is cut later.
        """
        gates = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] == CLOCK_GATE:
                pins = cell["connections"]
                enable = self.gate("$_OR_", [pins["ENA"][0], pins["SE"][0]])
                gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
                del self.cells[name]

        def root(bit):
            enables = []
            while bit in gates:
                bit, enable = gates[bit]
                enables.append(enable)
            enable = enables[0]
            for other in enables[1:]:
                enable = self.gate("$_AND_", [enable, other])
            return bit, enable

        for name, cell in list(self.cells.items()):
            pins = cell["connections"]
            if cell["type"] in boxes:
                for pin, bits in pins.items():
                    if cell["port_directions"][pin] == "input":
                        pins[pin] = [root(bit)[1] if bit in gates else bit for bit in bits]
                continue
            if "C" not in pins or pins["C"][0] not in gates:
                continue
            if cell["type"] not in ENABLE_FLOPS:
                raise ValueError(f"{name}: {cell['type']} behind a clock gate")
            clock, enable = root(pins["C"][0])
            cell["type"] = ENABLE_FLOPS[cell["type"]]
            pins["C"] = [clock]
            pins["E"] = [enable]
            cell["port_directions"]["E"] = "input"

        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input" and pin != "C" and any(b in gates for b in bits):
                    raise ValueError(f"{name}.{pin}: a gated clock used as data")
        return len(gates)

    def cut(self, boxes):
        """Each boxed cell goes: its outputs become inputs of the unit, its inputs outputs."""
        count = 0
        for name, cell in list(self.cells.items()):
            if cell["type"] not in boxes:
                continue
            label = name.replace("\\", "").replace(".", "__").replace("[", "_").replace("]", "_")
            for pin, bits in cell["connections"].items():
                direction = "input" if cell["port_directions"][pin] == "output" else "output"
                self.ports[f"box__{label}__{pin}"] = {"direction": direction, "bits": bits}
            del self.cells[name]
            count += 1
        return count

    def write(self, path):
        Path(path).write_text(json.dumps(self.design))


def wrapper(ports, top, reset, reset_cycles, constants, guarded=(), unchecked=(), helpers=""):
    """A bench of both sides: shared inputs, the reset held at first, outputs compared after it.

    A guarded output is compared only in cycles in which its guard, an
    output of the golden side, is 1.
    """
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]

    def width(name):
        size = len(ports[name]["bits"])
        return f"[{size - 1}:0] " if size > 1 else ""

    def escaped(name):
        return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else "\\" + name + " "

    clock = "clk"
    lines = ["module proof_bench (", f"  input {clock},"]
    free = [name for name in inputs if name != clock and name not in constants]
    lines += [f"  input {width(name)}{escaped('free__' + name)}," for name in free]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "", f"  reg [5:0] boot = 6'd0;", f"  wire booted = boot == 6'd{reset_cycles};", "",
              f"  always @(posedge {clock})", "    if (!booted)", "      boot <= boot + 6'd1;", ""]
    for name in inputs:
        if name == clock:
            continue
        lines.append(f"  wire {width(name)}{escaped('in__' + name)};")
        if name in constants:
            lines.append(f"  assign {escaped('in__' + name)} = {constants[name]};")
        elif name in reset:
            lines.append(f"  assign {escaped('in__' + name)} = booted ? {escaped('free__' + name)} : 1'b{reset[name]};")
        else:
            lines.append(f"  assign {escaped('in__' + name)} = {escaped('free__' + name)};")
    for side in ("golden", "mutant"):
        for name in outputs:
            lines.append(f"  wire {width(name)}{escaped(side + '__' + name)};")
    for side in ("golden", "mutant"):
        connections = [f"    .{escaped(name)}({escaped('in__' + name) if name != clock else clock})" for name in inputs]
        connections += [f"    .{escaped(name)}({escaped(side + '__' + name)})" for name in outputs]
        lines += [f"  {top}_{side} {side} (", ",\n".join(connections), "  );"]
    lines += ["", "  always @*", "    if (booted) begin"]
    guarded_values = {entry["value"] for entry in guarded}
    for name in outputs:
        if name not in guarded_values and name not in unchecked:
            lines.append(f"      assert ({escaped('golden__' + name)} == {escaped('mutant__' + name)});")
    for entry in guarded:
        value = entry["value"]
        guard = escaped("golden__" + entry["when"]) + (f"[{entry['bit']}]" if "bit" in entry else "")
        lines.append(f"      if ({guard})")
        lines.append(f"        assert ({escaped('golden__' + value)} == {escaped('mutant__' + value)});")
    if helpers:
        text = re.sub(r"\{g:([^}]+)\}", lambda m: escaped("golden__" + m.group(1)), helpers)
        text = re.sub(r"\{m:([^}]+)\}", lambda m: escaped("mutant__" + m.group(1)), text)
        lines += [line for line in text.splitlines() if not line.startswith("//")]
    lines += ["    end", "", "endmodule", ""]
    return "\n".join(lines)


def build_miter(check, folder):
    """The miter of folder/golden.json and folder/mutant.json as folder/miter/miter.aig."""
    target = folder / "miter"
    target.mkdir(exist_ok=True)
    ports = None
    notes = []
    for side in ("golden", "mutant"):
        netlist = Netlist(folder / f"{side}.json", check["top"])
        cut = {cell["type"] for cell in netlist.cells.values()
               if not cell["type"].startswith("$") and cell["type"] != CLOCK_GATE}
        gates = netlist.ungate(cut)
        boxes = netlist.cut(cut)
        notes.append(f"{side}: {gates} clock gates turned into enables, {boxes} boxes cut")
        netlist.design["modules"] = {f"{check['top']}_{side}": netlist.module}
        netlist.write(target / f"{side}_cut.json")
        if ports is None:
            ports = netlist.ports
        elif set(ports) != set(netlist.ports):
            raise RuntimeError("the two sides have different ports")

    constants = {name: f"1'b{value}" for name, value in check.get("constants", {}).items()}
    helpers = (units.PROJECT / check["helpers"]).read_text() if "helpers" in check else ""
    bench = wrapper(ports, check["top"], check["reset"], check["reset_cycles"], constants, check.get("guarded", []),
                    check.get("unchecked", []), helpers)
    (target / "proof_bench.v").write_text(bench)
    script = (f"read_json {target / 'golden_cut.json'}; read_json {target / 'mutant_cut.json'}; "
              f"read_verilog -formal {target / 'proof_bench.v'}; hierarchy -top proof_bench; proc; "
              "flatten; opt_clean; setundef -undriven -zero; setundef -init -zero; "
              "async2sync; techmap; opt -fast; dffunmap; techmap; aigmap; opt_clean; "
              f"write_aiger -zinit -ywmap {target / 'miter.ywmap'} {target / 'miter.aig'}")
    (target / "prepare.ys").write_text(script.replace("; ", "\n").split("\nwrite_aiger")[0] + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(target / "miter.log"), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {target / 'miter.log'}")
    return target, notes


def prove(check, folder, wall):
    """ABC's sequential equivalence engine on the miter: 0 proved, 1 a difference, 2 no answer."""
    target, notes = build_miter(check, folder)
    command = ["yosys-abc", "-c", f"read {target / 'miter.aig'}; print_stats; dprove -v; write_cex -a {target / 'cex.aiw'}"]
    try:
        run = subprocess.run(command, cwd=target, capture_output=True, text=True, timeout=wall, env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + f"\nstopped after {wall} s\n"
    (target / "dprove.log").write_text("\n".join(notes) + "\n" + output)
    if "Networks are equivalent" in output:
        return 0, "networks are equivalent"
    found = re.search(r"was asserted in frame (\d+)", output)
    if found:
        return 1, replay(target, int(found.group(1)))
    return 2, "no answer"


def replay(target, frame):
    """The difference that ABC found, with the failing comparison named and waves of both sides."""
    names = json.loads((target / "miter.ywmap").read_text())
    index = int(re.search(r"Output (\d+) of miter", (target / "dprove.log").read_text()).group(1))
    steps = [["yosys-witness", "aiw2yw", "cex.aiw", "miter.ywmap", "cex.yw"],
             ["yosys", "-q", "-l", "replay.log", "-p", "script prepare.ys; sim -r cex.yw -vcd difference.vcd"]]
    for step in steps:
        run = subprocess.run(step, cwd=target, capture_output=True, text=True,
                             env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
        if run.returncode != 0:
            return f"a difference in frame {frame}; the waves could not be written ({step[0]})"
    failed = names["asserts"][index] if index < len(names.get("asserts", [])) else [f"output {index}"]
    location = " ".join(str(part) for part in failed)
    line = ""
    found = re.search(r"proof_bench\.v:(\d+)", location)
    if found:
        line = (target / "proof_bench.v").read_text().splitlines()[int(found.group(1)) - 1].strip()
    return f"{line or location} fails in frame {frame}, waves in miter/difference.vcd"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()
    checks = {check["name"]: check for check in units.load_checks()}
    check = checks[args.name]
    folder = args.out.resolve()
    units.build(check, folder)
    status, detail = prove(check, folder, args.wall)
    print(f"miter {args.name}: {detail}")
    return status


if __name__ == "__main__":
    sys.exit(main())
