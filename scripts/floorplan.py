#!/usr/bin/env python3
"""Floorplan of cse_slice and cse_top inside their frozen outlines.

Each level's die is an input, frozen at RTL freeze and derived in the plan
("Sizes and margins"). The script places macros and pins by query in that
outline, and writes the die and core for the flow (outline.mk), the Tcl file
that places them (floorplan.tcl), and the figures that the floorplan check
reads (floorplan.json).
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROW = 0.27
SITE = 0.054

# Pin positions line up with the top's M4 and M5 tracks (pitch 0.048) and a
# macro's bottom edge with a row, so slices go on multiples of these.
PLACE_X = 0.432
PLACE_Y = 2.16

CORE_MARGIN_X = 1.08
CORE_MARGIN_Y = 2.16

BAND_MIN = 25.0
COLUMN_MIN = 60.0
CHANNEL = 10.0
END_GAP = 4.32
BANK_GAP = 4.32
SOUTH_ROWS = 4.32
PIN_SIDE_KEEPOUT = 4.0

BANK = "fakeram_256x128"
TABLE = "fakeram7_64x256"
SLICE = "cse_slice"


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def netlist_masters(path, sizes):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    counts = {}
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) in sizes:
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def scan_twin(master):
    found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}" if found else master


def cell_area(counts, sizes, macros):
    cells = 0.0
    macro_area = 0.0
    for master, count in counts.items():
        width, height = sizes[scan_twin(master)] if scan_twin(master) in sizes else sizes[master]
        if master in macros:
            macro_area += count * width * height
        else:
            cells += count * width * height
    return cells, macro_area


def tcl_header(level):
    return f"""# Floorplan of {level}, written by scripts/floorplan.py
set ::block [ord::get_db_block]
set ::db [ord::get_db]

proc instances_of {{master}} {{
  set found {{}}
  foreach inst [$::block getInsts] {{
    if {{[[$inst getMaster] getName] eq $master}} {{
      lappend found [$inst getName]
    }}
  }}
  return [lsort -dictionary $found]
}}

proc fix_macro {{name x y orientation}} {{
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$::block findInst $name] setPlacementStatus LOCKED
}}

proc ports_of {{patterns}} {{
  set names {{}}
  foreach pattern $patterns {{
    foreach port [get_ports -quiet $pattern] {{
      lappend names [get_name $port]
    }}
  }}
  return [lsort -dictionary -unique $names]
}}

# Spreads ports evenly along one edge between two positions in microns.
proc spread_pins {{patterns edge layer from to}} {{
  set names [ports_of $patterns]
  if {{![llength $names]}} {{
    error "no port matches $patterns"
  }}
  set die [$::block getDieArea]
  set unit [$::block getDbUnitsPerMicron]
  set die_width [expr {{[$die xMax] / double($unit)}}]
  set die_height [expr {{[$die yMax] / double($unit)}}]
  set step [expr {{($to - $from) / [llength $names]}}]
  set at [expr {{$from + $step / 2}}]
  foreach name $names {{
    switch $edge {{
      south {{ set location [list $at 0] }}
      north {{ set location [list $at $die_height] }}
      west {{ set location [list 0 $at] }}
      east {{ set location [list $die_width $at] }}
    }}
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {{$at + $step}}]
  }}
}}

proc soft_keepout {{x0 y0 x1 y1}} {{
  set unit [$::block getDbUnitsPerMicron]
  set box [odb::dbBlockage_create $::block [expr {{round($x0 * $unit)}}] [expr {{round($y0 * $unit)}}] [expr {{round($x1 * $unit)}}] [expr {{round($y1 * $unit)}}]]
  $box setSoft
}}
"""


def fmt(value):
    return f"{value:.3f}"


def slice_floorplan(args, sizes):
    counts = netlist_masters(args.netlist, sizes)
    cells, macros = cell_area(counts, sizes, {BANK})
    banks = counts.get(BANK, 0)
    if banks != 4:
        sys.exit(f"floorplan: cse_slice holds {banks} staging banks, not 4")
    die_width, die_height = args.die
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, die_width - CORE_MARGIN_X, die_height - CORE_MARGIN_Y)
    bank_width, bank_height = sizes[BANK]

    lower = core[1]
    upper = snap_up(lower + bank_height + BANK_GAP, ROW)
    upper_top = upper + bank_height
    west = core[0]
    east = snap_down(core[2] - bank_width, SITE)
    if upper_top > core[3] - 10:
        sys.exit("floorplan: the staging banks do not fit under the lanes")
    centre = die_width / 2

    lines = [tcl_header("cse_slice")]
    lines.append("# Staging banks, two on each side, pins facing inwards")
    lines.append(f"set banks [instances_of {BANK}]")
    lines.append(f"fix_macro [lindex $banks 0] {fmt(west)} {fmt(lower)} MY")
    lines.append(f"fix_macro [lindex $banks 1] {fmt(east)} {fmt(lower)} R0")
    lines.append(f"fix_macro [lindex $banks 2] {fmt(west)} {fmt(upper)} MY")
    lines.append(f"fix_macro [lindex $banks 3] {fmt(east)} {fmt(upper)} R0")
    lines.append("")
    lines.append("# Room for the hold buffers at the banks' pins")
    for y0 in (lower, upper):
        lines.append(f"soft_keepout {fmt(west + bank_width)} {fmt(y0)} {fmt(west + bank_width + PIN_SIDE_KEEPOUT)} {fmt(y0 + bank_height)}")
        lines.append(f"soft_keepout {fmt(east - PIN_SIDE_KEEPOUT)} {fmt(y0)} {fmt(east)} {fmt(y0 + bank_height)}")
    lines.append("")
    lines.append("# Rank beats enter under the stream reader")
    lines.append(f"spread_pins {{rank_valid rank_data[*]}} south M5 {fmt(centre - 0.2 * die_width)} {fmt(centre + 0.2 * die_width)}")
    lines.append("")
    lines.append("# Command, control, result and status along the band")
    lines.append(f"spread_pins {{cmd_*}} north M5 {fmt(0.05 * die_width)} {fmt(0.40 * die_width)}")
    lines.append(f"spread_pins {{clk rst_n test_mode scan_en bist_*}} north M5 {fmt(0.42 * die_width)} {fmt(0.52 * die_width)}")
    lines.append(f"spread_pins {{result_* busy done done_tag[*] stage_free[*] overflow error}} north M5 {fmt(0.54 * die_width)} {fmt(0.95 * die_width)}")
    lines.append("")
    lines.append("# Scan chains cross from west to east above the banks")
    lines.append(f"spread_pins {{scan_in[*]}} west M4 {fmt(upper_top + 6)} {fmt(core[3] - 6)}")
    lines.append(f"spread_pins {{scan_out[*]}} east M4 {fmt(upper_top + 6)} {fmt(core[3] - 6)}")

    figures = {
        "level": "cse_slice",
        "die": [0, 0, die_width, die_height],
        "core": list(core),
        "cell_area_um2": cells,
        "macro_area_um2": macros,
        "utilization": (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1])),
        "cells": sum(count for master, count in counts.items() if master != BANK),
    }
    return lines, figures


def top_floorplan(args, sizes):
    counts = netlist_masters(args.netlist, sizes)
    cells, macros = cell_area(counts, sizes, {BANK, TABLE, SLICE})
    for master, wanted in ((SLICE, 4), (BANK, 4), (TABLE, 1)):
        if counts.get(master, 0) != wanted:
            sys.exit(f"floorplan: cse_top holds {counts.get(master, 0)} of {master}, not {wanted}")
    slice_width, slice_height = sizes[SLICE]
    bank_width, bank_height = sizes[BANK]
    table_width, table_height = sizes[TABLE]

    width, height = args.die
    if abs(width - 2 * height) > 0.01:
        sys.exit(f"floorplan: the top's die {width} x {height} is not 2:1")
    band = height - 2 * CORE_MARGIN_Y - slice_height
    if band < SOUTH_ROWS + BAND_MIN:
        sys.exit(f"floorplan: the band above the slices is {band - SOUTH_ROWS:.2f} um, under {BAND_MIN}")
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, width - CORE_MARGIN_X, height - CORE_MARGIN_Y)

    slice_x = [snap_up(core[0] + END_GAP, PLACE_X)]
    slice_x.append(snap_up(slice_x[0] + slice_width + CHANNEL, PLACE_X))
    slice_x.append(0.0)
    slice_x.append(snap_down(core[2] - END_GAP - slice_width, PLACE_X))
    slice_x[2] = snap_down(slice_x[3] - CHANNEL - slice_width, PLACE_X)
    column_left = slice_x[1] + slice_width + CHANNEL
    column_right = slice_x[2] - CHANNEL
    if column_right - column_left < COLUMN_MIN:
        sys.exit(f"floorplan: the column is {column_right - column_left:.2f} um wide, under {COLUMN_MIN}")
    # A strip of rows along the south edge under the slices holds the rank
    # ports' buffers and the logic between them and the slices
    slice_y = core[1] + SOUTH_ROWS

    # Banks' pins on the M4 tracks, like the slices'
    table_y = slice_y
    pair_y = [snap_up(table_y + table_height + BANK_GAP, PLACE_Y)]
    pair_y.append(snap_up(pair_y[0] + bank_height + BANK_GAP, PLACE_Y))
    if pair_y[1] + bank_height > core[3]:
        sys.exit("floorplan: the column's macros do not fit in the core")
    bank_left = snap_up(column_left, SITE)
    bank_right = snap_down(column_right - bank_width, SITE)
    table_x = snap_down(column_right - table_width, SITE)

    lines = [tcl_header("cse_top")]
    lines.append("# Slices in rank order along the south edge")
    lines.append(f"set slices [instances_of {SLICE}]")
    for index in range(4):
        lines.append(f"fix_macro [lindex $slices {index}] {fmt(slice_x[index])} {fmt(slice_y)} R0")
    lines.append("")
    lines.append("# Write-buffer banks as two facing pairs in the column, the descriptor table below")
    lines.append(f"set banks [instances_of {BANK}]")
    lines.append(f"fix_macro [lindex $banks 0] {fmt(bank_left)} {fmt(pair_y[0])} MY")
    lines.append(f"fix_macro [lindex $banks 1] {fmt(bank_right)} {fmt(pair_y[0])} R0")
    lines.append(f"fix_macro [lindex $banks 2] {fmt(bank_left)} {fmt(pair_y[1])} MY")
    lines.append(f"fix_macro [lindex $banks 3] {fmt(bank_right)} {fmt(pair_y[1])} R0")
    lines.append(f"fix_macro [lindex [instances_of {TABLE}] 0] {fmt(table_x)} {fmt(table_y)} R0")
    lines.append("")
    lines.append("# Room for the hold buffers at the macros' pins")
    for y0 in pair_y:
        lines.append(f"soft_keepout {fmt(bank_left + bank_width)} {fmt(y0)} {fmt(bank_left + bank_width + PIN_SIDE_KEEPOUT)} {fmt(y0 + bank_height)}")
        lines.append(f"soft_keepout {fmt(bank_right - PIN_SIDE_KEEPOUT)} {fmt(y0)} {fmt(bank_right)} {fmt(y0 + bank_height)}")
    lines.append(f"soft_keepout {fmt(table_x - PIN_SIDE_KEEPOUT)} {fmt(table_y)} {fmt(table_x)} {fmt(table_y + table_height)}")
    lines.append("")
    lines.append(r"""# Rank pins straight below each slice's own, scan pins level with the
# chains that they feed
proc align_pins {inst_name from_pattern names edge layer} {
  set inst [$::block findInst $inst_name]
  set unit [$::block getDbUnitsPerMicron]
  set die [$::block getDieArea]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match $from_pattern $pin]} continue
    set port [string map $names $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    switch $edge {
      south { set location [list $x 0] }
      west { set location [list 0 $y] }
      east { set location [list [expr {[$die xMax] / double($unit)}] $y] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}
for {set rank 0} {$rank < 4} {incr rank} {
  align_pins [lindex $slices $rank] rank_* [list rank_ rank${rank}_] south M5
}
align_pins [lindex $slices 0] scan_in* {} west M4
align_pins [lindex $slices 3] scan_out* {} east M4""")
    lines.append("")
    band_bottom = slice_y + slice_height + 2
    lines.append("# Result stream and clock above the column, register port and TAP west")
    lines.append(f"spread_pins {{result_*}} north M5 {fmt(column_left)} {fmt(column_right - 12)}")
    lines.append(f"spread_pins {{clk rst_n}} north M5 {fmt(column_right - 10)} {fmt(column_right)}")
    west_ports = "reg_* tck tms tdi tdo tdo_en trst_n test_mode scan_en scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]"
    east_ports = "scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]"
    lines.append(f"spread_pins {{{west_ports}}} west M4 {fmt(band_bottom)} {fmt(core[3])}")
    lines.append(f"spread_pins {{{east_ports}}} east M4 {fmt(band_bottom)} {fmt(core[3])}")

    gaps = [slice_x[1] - (slice_x[0] + slice_width), column_left - (slice_x[1] + slice_width),
            slice_x[2] - column_right, slice_x[3] - (slice_x[2] + slice_width)]
    figures = {
        "level": "cse_top",
        "die": [0, 0, width, height],
        "core": list(core),
        "band_um": band,
        "column_um": [column_left, column_right],
        "channels_um": gaps,
        "cell_area_um2": cells,
        "macro_area_um2": macros,
        "cells": sum(count for master, count in counts.items() if master not in (BANK, TABLE, SLICE)),
    }
    return lines, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["cse_slice", "cse_top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the level's frozen die in microns")
    parser.add_argument("--out", required=True, help="folder for outline.mk, floorplan.tcl and floorplan.json")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    if args.level == "cse_slice":
        lines, figures = slice_floorplan(args, sizes)
    else:
        lines, figures = top_floorplan(args, sizes)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die = " ".join(fmt(value) for value in figures["die"])
    core = " ".join(fmt(value) for value in figures["core"])
    results = {
        "outline.mk": f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n",
        "floorplan.tcl": "\n".join(lines) + "\n",
        "floorplan.json": json.dumps(figures, indent=2) + "\n",
    }
    # Files keep their date unless their content changes, so that later
    # stages see only real changes
    for name, text in results.items():
        path = out / name
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
    print(json.dumps(figures, indent=2))


if __name__ == "__main__":
    main()
