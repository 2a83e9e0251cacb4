#!/usr/bin/env python3
"""Holds the placed slice and top to the floorplan and scan targets.

Reads each level's placed DEF, its synthesized netlist, the flow settings
and the LEF views, and fails on any target that is missed or can't be
measured: outline, starting utilization, channels, band, macro places and
orientations, keep-outs, pin sides, routing layers, scan flops and chains.
"""

import argparse
import re
import sys
from pathlib import Path

SLICE = "cse_slice"
BANK = "fakeram_256x128"
TABLE = "fakeram7_64x256"
UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX = 12.0
BAND_MIN = 25.0
BUMP_PITCH = 50.0
CHAIN_SPREAD = 0.03
# DEF orientations without a quarter turn
UPRIGHT = {"N", "S", "FN", "FS"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_lef(paths):
    sizes = {}
    pin_layers = {}
    obstructions = {}
    for path in paths:
        macro = None
        pin = None
        in_obs = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin_layers[macro] = {}
                obstructions[macro] = set()
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "OBS":
                in_obs = True
            elif macro and words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    obstructions[macro].add(layer)
                elif pin:
                    pin_layers[macro].setdefault(pin, set()).add(layer)
            elif macro and words[0] == "END":
                if len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) > 1 and words[1] == macro:
                    macro = None
                    in_obs = False
                elif in_obs and len(words) == 1:
                    in_obs = False
    return sizes, pin_layers, obstructions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in found.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[unescape(name)] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            components[unescape(name)] = (master, None, None, None)
    pins = {}
    supply_pins = set()
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for found in re.finditer(r"^\s*- (\S+) \+ NET.*?;", section, re.M | re.S):
        block = found.group(0)
        if re.search(r"\+ USE (POWER|GROUND)", block):
            supply_pins.add(unescape(found.group(1)))
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
        pins[unescape(found.group(1))] = (layer.group(1) if layer else None,
                                          int(place.group(1)) / units if place else None,
                                          int(place.group(2)) / units if place else None)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for found in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        nets[unescape(found.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", found.group(2))]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "supply_pins": supply_pins, "nets": nets}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def edge_of(design, location):
    _, x, y = location
    die = design["die"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, rules, max_layer):
    pins = design["pins"]
    for pattern, edge in rules:
        names = [name for name in pins if re.fullmatch(pattern, name)]
        check(bool(names), f"ports {pattern} exist")
        wrong = [name for name in names if pins[name][1] is None or edge_of(design, pins[name]) != edge]
        check(not wrong, f"ports {pattern} on the {edge} edge" + (f" (not: {wrong[:3]})" if wrong else ""))
    high = [name for name, (layer, _, _) in pins.items()
            if name not in design["supply_pins"] and layer not in LAYERS[:LAYERS.index(max_layer) + 1]]
    check(not high, f"every signal pin on {max_layer} or below" + (f" (not: {high[:3]})" if high else ""))


def box(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_keepouts(design, sizes, macros, halo_x, halo_y):
    cells = [(name, c) for name, c in design["components"].items()
             if c[0] in sizes and c[0] not in macros and not c[0].startswith("TAPCELL") and c[1] is not None]
    for name, component in design["components"].items():
        if component[0] not in macros:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        x0 -= halo_x - 0.001
        x1 += halo_x - 0.001
        y0 -= halo_y - 0.001
        y1 += halo_y - 0.001
        inside = [cell for cell, c in cells if x0 < c[1] + sizes[c[0]][0] and c[1] < x1 and y0 < c[2] + sizes[c[0]][1] and c[2] < y1]
        check(not inside, f"keep-out of {halo_x} x {halo_y} um round {name} holds no cell" + (f" (holds {inside[:2]})" if inside else ""))


def netlist_area(path, sizes, macros):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    area = 0.0
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) in sizes:
            master = found.group(1)
            twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
            width, height = sizes[twin if twin in sizes else master]
            area += width * height
    return area


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H"}


def check_scan(design, settings):
    components = design["components"]
    nets = design["nets"]
    driver_of = {}
    readers = {}
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                driver_of.setdefault(net, ("PIN", pin))
            elif pin in OUTPUT_PINS:
                driver_of[net] = (inst, pin)
            else:
                readers.setdefault(net, []).append((inst, pin))

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            net = net_of.get((driver[0], "CLK"), net_of.get((driver[0], "A")))
        return None

    scan_clocks = settings["SCAN_CLOCKS"].split()
    plain = [name for name, c in components.items() if c[0].startswith("DFFHQN") and clock_root(name) in scan_clocks]
    check(not plain, f"no plain DFFHQN flop left on {', '.join(scan_clocks)}" + (f" ({len(plain)} left, such as {plain[:2]})" if plain else ""))
    flops = {name for name, c in components.items() if c[0].startswith("SDFH")}
    check(bool(flops), f"{len(flops)} scan flops")

    def buffered(net):
        """The net and the nets behind its buffers and inverters."""
        found = [net]
        for current in found:
            for inst, pin in readers.get(current, []):
                if pin == "A" and components[inst][0][:3] in ("BUF", "INV") and len(found) < 256:
                    found.append(net_of.get((inst, "Y")))
        return [n for n in found if n is not None]

    def next_in_chain(net, seen):
        for current in buffered(net):
            for inst, pin in readers.get(current, []):
                if inst in seen:
                    continue
                if pin == "SI" or (pin == "D" and components[inst][0].startswith("DLL")):
                    return inst, pin
        return None

    def reaches_port(net, port):
        return any(("PIN", port) in nets.get(current, []) for current in buffered(net))

    first, last = (int(v) for v in settings["SCAN_PORTS"].split())
    lengths = []
    covered = set()
    for port in range(first, last + 1):
        net = net_of.get(("PIN", f"scan_in[{port}]"))
        count = 0
        seen = set()
        ends_right = False
        while net is not None:
            step = next_in_chain(net, seen)
            if step is None:
                ends_right = reaches_port(net, f"scan_out[{port}]") and count > 0
                break
            inst, pin = step
            seen.add(inst)
            if pin == "SI":
                count += 1
                covered.add(inst)
                net = net_of.get((inst, "QN"))
            else:
                net = net_of.get((inst, "Q"))
        check(ends_right, f"chain {port} runs from scan_in[{port}] to scan_out[{port}] ({count} flops)")
        lengths.append(count)
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        check(spread <= CHAIN_SPREAD, f"longest chain {max(lengths)} within 3% of the shortest {min(lengths)} ({100 * spread:.1f}%)")
    check(covered == flops, f"every scan flop is on a chain ({len(flops - covered)} off)")


def check_slice(build, sizes, pin_layers, obstructions):
    print("== cse_slice")
    design = read_def(build / SLICE / "place" / "placed.def")
    settings = read_settings(Path("flow") / SLICE / "config.mk")
    die = design["die"]
    core = core_box(design)
    components = design["components"]

    area = netlist_area(build / SLICE / "synth" / "synth.v", sizes, {BANK})
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {100 * utilization:.1f}% is 63% within 1 point")

    banks = sorted((c[1], c[2], c[3], name) for name, c in components.items() if c[0] == BANK)
    check(len(banks) == 4, f"four staging banks ({len(banks)})")
    for x, y, orientation, name in banks:
        check(orientation in UPRIGHT, f"{name} is not turned by a quarter ({orientation})")
        west = x < (die[0] + die[2]) / 2
        wanted = "FN" if west else "N"
        check(orientation == wanted, f"{name} on the {'west' if west else 'east'} edge faces inwards ({orientation}, wanted {wanted})")
    west_banks = [b for b in banks if b[0] < (die[0] + die[2]) / 2]
    check(len(west_banks) == 2 and abs(west_banks[0][0] - west_banks[1][0]) < 0.01, "two banks stacked on the west edge")
    east_banks = [b for b in banks if b[0] >= (die[0] + die[2]) / 2]
    check(len(east_banks) == 2 and abs(east_banks[0][0] - east_banks[1][0]) < 0.01, "two banks stacked on the east edge")
    check_keepouts(design, sizes, {BANK}, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))

    check_pins(design, [
        (r"rank_.*", "south"),
        (r"clk|rst_n|test_mode|scan_en|cmd_.*|result_.*|busy|done|done_tag\[\d+\]|stage_free\[\d+\]|overflow|error|bist_.*", "north"),
        (r"scan_in\[\d+\]", "west"),
        (r"scan_out\[\d+\]", "east"),
    ], "M6")
    rank_x = [p[1] for name, p in design["pins"].items() if name.startswith("rank_")]
    centre = (die[0] + die[2]) / 2
    check(max(abs(x - centre) for x in rank_x) <= 0.25 * (die[2] - die[0]), "rank pins at the south centre")
    check(settings.get("MAX_ROUTING_LAYER") == "M6", f"signals routed up to M6 ({settings.get('MAX_ROUTING_LAYER')})")
    supply = pin_layers.get(SLICE, {})
    check(supply.get("VDD") == {"M6"} and supply.get("VSS") == {"M6"}, f"supply pins on M6 ({supply.get('VDD')}, {supply.get('VSS')})")
    check(set(LAYERS[:6]) <= obstructions.get(SLICE, set()), "the abstract blocks M1 to M6 over the slice")
    check_scan(design, settings)
    return design


def check_top(build, sizes):
    print("== cse_top")
    design = read_def(build / "cse_top" / "place" / "placed.def")
    settings = read_settings(Path("flow") / "cse_top" / "config.mk")
    die = design["die"]
    components = design["components"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    check(abs(width - 2 * height) <= 0.001 * width, f"die {width:.2f} x {height:.2f} um is 2:1, long sides south and north")

    slices = sorted((c[1], name, c) for name, c in components.items() if c[0] == SLICE)
    check([name for _, name, _ in slices] == [f"u_slice{k}" for k in range(4)],
          f"slices u_slice0 to u_slice3 west to east ({[name for _, name, _ in slices]})")
    slice_width, slice_height = sizes[SLICE]
    core = core_box(design)
    for _, name, c in slices:
        check(c[3] in UPRIGHT, f"{name} is not turned by a quarter ({c[3]})")
        check(c[2] - core[1] <= 5.0, f"{name} stands on the south edge, {c[2] - core[1]:.2f} um above the core's")
    boxes = [box(c, sizes) for _, _, c in slices]
    banks = sorted((c[2], c[1], c[3], name) for name, c in components.items() if c[0] == BANK)
    tables = [(c[2], c[1], c[3], name) for name, c in components.items() if c[0] == TABLE]
    column = [box(components[name], sizes) for *_, name in banks + tables]
    column_left = min(b[0] for b in column)
    column_right = max(b[2] for b in column)
    gaps = [("slices 0 and 1", boxes[1][0] - boxes[0][2]), ("slices 2 and 3", boxes[3][0] - boxes[2][2]),
            ("slice 1 and the column", column_left - boxes[1][2]), ("the column and slice 2", boxes[2][0] - column_right)]
    for label, gap in gaps:
        check(0 <= gap <= CHANNEL_MAX, f"channel between {label} is {gap:.2f} um, at most 12")
    band = die[3] - max(b[3] for b in boxes)
    check(band >= BAND_MIN, f"north band {band:.2f} um, at least 25")
    check(column_right - column_left <= 75, f"column {column_right - column_left:.2f} um wide")

    check(len(banks) == 4 and len(tables) == 1, f"four write-buffer banks and the descriptor table ({len(banks)}, {len(tables)})")
    for y, x, orientation, name in banks + tables:
        check(orientation in UPRIGHT, f"{name} is not turned by a quarter ({orientation})")
    pairs = [banks[0:2], banks[2:4]]
    for index, pair in enumerate(pairs):
        left, right = sorted(pair, key=lambda b: b[1])
        check(abs(left[0] - right[0]) < 0.01 and left[2] == "FN" and right[2] == "N",
              f"banks {left[3]} and {right[3]} face each other ({left[2]}, {right[2]})")
    check(tables and tables[0][0] < banks[0][0], "the descriptor table below the banks")
    expected_names = {f"u_write_buffer.u_bank{k}.u_macro" for k in range(4)}
    check({b[3] for b in banks} == expected_names, "write-buffer banks are u_write_buffer.u_bank0..3.u_macro")
    check(bool(tables) and tables[0][3] == "u_desc.u_table.u_macro", "descriptor table is u_desc.u_table.u_macro")
    check_keepouts(design, sizes, {BANK, TABLE, SLICE}, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))

    check_pins(design, [
        (r"rank\d_.*", "south"),
        (r"result_.*|clk|rst_n", "north"),
        (r"reg_.*|tck|tms|tdi|tdo|tdo_en|trst_n|test_mode|scan_en|scan_in\[\d+\]", "west"),
        (r"scan_out\[\d+\]", "east"),
    ], "M7")
    pins = design["pins"]
    for rank, (x0, _, x1, _) in enumerate(boxes):
        xs = [p[1] for name, p in pins.items() if name.startswith(f"rank{rank}_")]
        check(bool(xs) and min(xs) >= x0 and max(xs) <= x1, f"rank{rank} pins straight below u_slice{rank}")
    north = [p[1] for name, p in pins.items() if re.fullmatch(r"result_.*|clk|rst_n", name)]
    check(min(north) >= column_left - CHANNEL_MAX and max(north) <= column_right + CHANNEL_MAX, "result, clk and rst_n pins above the column")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", f"signals routed up to M7 ({settings.get('MAX_ROUTING_LAYER')})")
    pdn = Path(settings["PDN_TCL"].replace("$(PROJECT)/", "")).read_text()
    m9_pitches = re.findall(r"-layer M9 .*?-pitch (\S+)", pdn)
    m8_pitches = re.findall(r"-layer M8 .*?-pitch (\S+)", pdn)
    check(bool(m9_pitches) and all(float(pitch) == BUMP_PITCH for pitch in m9_pitches),
          f"M9 straps on the {BUMP_PITCH:g} um bump grid ({', '.join(m9_pitches)})")
    check(bool(m8_pitches) and all((BUMP_PITCH / float(pitch)).is_integer() for pitch in m8_pitches),
          f"M8 straps repeat within the bump grid ({', '.join(m8_pitches)})")
    check_scan(design, settings)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=["cse_slice", "cse_top", "both"], default="both")
    args = parser.parse_args()
    sizes, pin_layers, obstructions = read_lef(args.lef)
    try:
        if args.level in ("cse_slice", "both"):
            check_slice(args.build, sizes, pin_layers, obstructions)
        if args.level in ("cse_top", "both"):
            check_top(args.build, sizes)
    except (OSError, KeyError, ValueError, IndexError) as error:
        failures.append(f"the check could not run: {error!r}")
        print(f"FAIL  the check could not run: {error!r}")
    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
