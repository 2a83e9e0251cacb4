#!/usr/bin/env python3
"""Builds the unit of a surviving mutant, and its mutant, as Yosys gate netlists."""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent
CHECKS = Path(__file__).resolve().parent / "checks.json"

# Kit cells that the RTL instantiates. The proof reads them as boxes; the
# clock gate is turned into an enable later, and a macro without a model is
# compared at its pins.
KIT_CELLS = {
    "ICGx1_ASAP7_75t_R": "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n",
    "fakeram_256x128": "  input clk;\n  input ce_in;\n  input we_in;\n  input [7:0] addr_in;\n"
                       "  input [127:0] wd_in;\n  output [127:0] rd_out;\n",
    "fakeram7_64x256": "  input clk;\n  input ce_in;\n  input we_in;\n  input [5:0] addr_in;\n"
                       "  input [255:0] wd_in;\n  output [255:0] rd_out;\n",
}


def load_checks(path=CHECKS):
    return json.loads(Path(path).read_text())["checks"]


def yosys(script, log):
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {log}")


def mutate(check, folder):
    """A copy of the mutated file. The text must be found exactly once, so a change of the RTL stops the check."""
    mutation = check["mutation"]
    source = PROJECT / mutation["file"]
    text = source.read_text()
    count = text.count(mutation["from"])
    if count != 1:
        raise ValueError(f"{mutation['file']}: the text to mutate is found {count} times")
    copy = folder / ("mutant_" + source.name)
    copy.write_text(text.replace(mutation["from"], mutation["to"]))
    return source, copy


def kit_cells(check, folder):
    modelled = set(check.get("macro_models", []))
    path = folder / "kit_cells.v"
    text = ""
    for name, body in KIT_CELLS.items():
        if name in modelled:
            continue
        ports = ", ".join(re.findall(r"(\w+);", body))
        text += f"(* blackbox *)\nmodule {name} ({ports});\n{body}endmodule\n"
    path.write_text(text)
    return path


def read_slang(check, files):
    return ("read_slang -DSYNTHESIS --unroll-limit=100000 -Wno-undefined-param-override "
            f"--top {check['top']} " + " ".join(str(f) for f in files))


def write_boxes(check, files, kit, folder):
    """Port lists of the boxed modules, elaborated with the design's parameters."""
    boxes = check.get("boxes", [])
    target = folder / "in" / "boxes.v"
    if not boxes:
        target.write_text("")
        return target
    parameters = " ".join(f"-G {name}={value}" for name, value in check.get("parameters", {}).items())
    tops = " ".join(f"--top {name}" for name in boxes)
    script = (f"read_slang -DSYNTHESIS --unroll-limit=100000 {parameters} {tops} "
              + " ".join(str(f) for f in files + [kit])
              + f"; blackbox =*; write_verilog -noattr -blackboxes {target}")
    yosys(script, folder / "boxes.log")

    pattern = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", re.M | re.S)
    kept = [m.group(0) for m in pattern.finditer(target.read_text()) if m.group(1) in boxes]
    if len(kept) != len(boxes):
        raise RuntimeError(f"boxes: found {len(kept)} of {len(boxes)} modules")
    stubs = ["(* blackbox *)\n" + re.sub(r"^\s*wire\b[^;]*;\n", "", text, flags=re.M) for text in kept]
    target.write_text("".join(stubs))
    return target


def netlist(check, files, side, kit, boxes_file, folder):
    """One side as a flat module of Yosys gate cells, boxed modules and kit cells left as cells.

    With "hierarchy": "keep" every instance gets a module of its own, and
    the boxes are patterns on those names (cse_slice$cse_top.u_slice1), so
    single instances can be boxed.
    """
    keep = check.get("hierarchy") == "keep"
    boxes = set(check.get("boxes", []))
    models = [PROJECT / model for model in check.get("models", [])]
    target = folder / "in" / f"{side}.v"
    free = "".join(f"expose -input w:{pattern}; " for pattern in check.get("free", []))
    free += "".join(f"expose w:{pattern}; " for pattern in check.get("observe", []))
    if keep:
        read = (read_slang(check, files + models + [kit]).replace("read_slang ", "read_slang --keep-hierarchy ", 1)
                + f"; hierarchy -top {check['top']}; blackbox " + " ".join(sorted(boxes))
                + f"; hierarchy -top {check['top']}; write_verilog -noattr -blackboxes {folder / (side + '_boxes.v')}")
    else:
        kept = [f for f in files if f.stem not in boxes]
        read = f"read_verilog -sv -lib {boxes_file}; " + read_slang(check, kept + models + [kit]) + f"; hierarchy -top {check['top']}"
    script = (read + f"; proc; flatten; {free}"
              "opt_clean; memory -nomap; opt -fast; memory_map; opt -fast; techmap; opt -fast; "
              "setundef -zero; dfflegalize -cell $_DFF_P_ 01 -cell $_DFF_PN0_ 01 -cell $_DFF_PN1_ 01; opt_clean; "
              f"write_verilog -noexpr -noattr {target}; write_json {folder / (side + '.json')}")
    yosys(script, folder / f"yosys_{side}.log")

    text = target.read_text()
    if keep:
        # the boxed instances' port lists, without the kit cells
        pattern = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", re.M | re.S)
        stubs = ["(* blackbox *)\n" + re.sub(r"^\s*wire\b[^;]*;\n", "", m.group(0), flags=re.M)
                 for m in pattern.finditer((folder / (side + "_boxes.v")).read_text())
                 if m.group(1).lstrip("\\") not in KIT_CELLS]
        if side == "golden":
            boxes_file.write_text("".join(stubs))
    else:
        # boxes are compared by name at their pins, so their parameters go
        for name in boxes:
            text = re.sub(r"(\b" + re.escape(name) + r")\s*#\((?:[^()]|\([^()]*\))*\)", r"\1", text)
    target.write_text(text)
    return target


def build(check, folder):
    """Golden and mutant netlists of one check in folder/in, and their JSON in folder."""
    (folder / "in").mkdir(parents=True, exist_ok=True)
    files = [PROJECT / name for name in json.loads((PROJECT / check["design"]).read_text())["files"]]
    source, mutant = mutate(check, folder)
    kit = kit_cells(check, folder)
    if check.get("hierarchy") == "keep":
        boxes_file = folder / "in" / "boxes.v"
    else:
        boxes_file = write_boxes(check, files, kit, folder)
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        golden = pool.submit(netlist, check, files, "golden", kit, boxes_file, folder)
        changed = pool.submit(netlist, check, [mutant if f == source else f for f in files], "mutant",
                              kit, boxes_file, folder)
        golden.result()
        changed.result()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    checks = {check["name"]: check for check in load_checks()}
    build(checks[args.name], args.out.resolve())
    return 0


if __name__ == "__main__":
    sys.exit(main())
