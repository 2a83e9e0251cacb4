#!/usr/bin/env python3
"""Prints chosen signals of a counterexample trace (VCD), one row per clock cycle."""

import argparse
import re
import sys


def read_vcd(path):
    names = {}
    changes = {}
    scope = []
    time = 0
    with open(path) as vcd:
        for line in vcd:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                parts = line.split()
                names.setdefault(parts[3], []).append(".".join(scope + [parts[4]]))
            elif line.startswith("#"):
                time = int(line[1:])
            elif line and line[0] in "01xz" and len(line) > 1 and not line.startswith("$"):
                changes.setdefault(line[1:], []).append((time, line[0]))
            elif line.startswith("b"):
                value, code = line[1:].split()
                changes.setdefault(code, []).append((time, value))
    return names, changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("patterns", nargs="+", help="regular expressions on the full signal names")
    parser.add_argument("--clock", default="proof_bench.clk")
    args = parser.parse_args()

    names, changes = read_vcd(args.vcd)
    code_of = {name: code for code, all_names in names.items() for name in all_names}
    clock = code_of.get(args.clock)
    edges = [t for t, v in changes.get(clock, []) if v == "1"] if clock else []
    if not edges:
        edges = sorted({t for values in changes.values() for t, _ in values})
    chosen = [name for name in sorted(code_of) if any(re.search(p, name) for p in args.patterns)]
    if not chosen:
        print("trace: no signal matches")
        return 1

    def value_at(code, time):
        current = "x"
        for t, v in changes.get(code, []):
            if t > time:
                break
            current = v
        if set(current) <= {"0", "1"} and len(current) > 1:
            return f"{int(current, 2):x}"
        return current

    for name in chosen:
        row = [value_at(code_of[name], t) for t in edges]
        print(f"{name}: " + " ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
