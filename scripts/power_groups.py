#!/usr/bin/env python3
# Workload power by group of cells

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

GROUPS = ("clock tree", "registers", "SRAMs", "combinational logic", "repair buffers", "tie cells",
          "fill, tap and antenna", "partitions")
CLASSES = ("registers", "clock buffers", "clock inverters", "clock gates", "other clock cells", "repair buffers",
           "tie cells", "logic", "fill, tap and antenna", "SRAM macros", "partitions")
GROUP_OF_CLASS = {"registers": "registers", "clock buffers": "clock tree", "clock inverters": "clock tree",
                  "clock gates": "clock tree", "other clock cells": "clock tree", "repair buffers": "repair buffers",
                  "tie cells": "tie cells", "logic": "combinational logic",
                  "fill, tap and antenna": "fill, tap and antenna", "SRAM macros": "SRAMs", "partitions": "partitions"}
PARTS = ("internal", "switching", "leakage")

# Buffers that placement, repair, ECO and the port and pin buffering insert, by name
REPAIR_NAME = re.compile(r"^(place|rebuffer|split|hold|eco|input|output|wire|fanout|max_cap|max_length|load_slew|"
                         r"place_crossing_|route_crossing_|repair_crossing_|clock_crossing_|port_buffer_|bank_pin_buffer_|"
                         r"sram_read_buffer_|sram_input_buffer_|sram_pin_buffer_)\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

# Half of the last digit printed in mW
TOLERANCE_MW = 0.00005


def say(text):
    print(f"power_groups: {text}", flush=True)


def cannot_run(reason):
    say(f"FAIL {reason}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        cannot_run(f"{path} is missing")
    return path.read_text()


def liberty_cells(path):
    """{cell: {"area", "pins": {name: (direction, function)}, "kinds": set of group types}} from one Liberty file."""
    text = read(path).replace("\\\n", " ")
    tokens = re.finditer(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|//[^\n]*|\n|[{}();:,]|[^\s{}();:,"]+', text, re.S)
    cells, stack, statement = {}, [], []
    for token in tokens:
        word = token.group()
        if word.startswith(("/*", "//")):
            continue
        if word == "\n":
            # A simple attribute may end at its line without a semicolon
            if len(statement) >= 3 and statement[1] == ":":
                word = ";"
            else:
                continue
        if word == "{":
            if len(statement) < 3 or statement[1] != "(" or statement[-1] != ")":
                cannot_run(f"{path}: cannot read the group {' '.join(statement)}")
            kind, names = statement[0], [name.strip('"') for name in statement[2:-1] if name != ","]
            if kind == "cell" and names:
                cells[names[0]] = {"area": None, "pins": {}, "kinds": set()}
                stack.append((kind, names, names[0]))
            else:
                stack.append((kind, names, stack[-1][2] if stack else None))
                cell = stack[-1][2]
                if cell is not None:
                    cells[cell]["kinds"].add(kind)
            statement = []
        elif word == "}":
            if not stack:
                cannot_run(f"{path}: unbalanced braces")
            stack.pop()
            statement = []
        elif word == ";":
            if stack and len(statement) >= 3 and statement[1] == ":":
                kind, names, cell = stack[-1]
                value = " ".join(statement[2:]).strip('"')
                if cell is not None and kind == "cell" and statement[0] == "area":
                    cells[cell]["area"] = float(value)
                elif cell is not None and kind == "cell":
                    cells[cell]["kinds"].add(statement[0])
                elif cell is not None and kind in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                    for name in names:
                        base = re.sub(r"\[.*", "", name)
                        direction, function = cells[cell]["pins"].get(base, (None, None))
                        if statement[0] == "direction":
                            direction = value
                        elif statement[0] == "function":
                            function = value
                        cells[cell]["pins"][base] = (direction, function)
            statement = []
        else:
            statement.append(word)
    if stack:
        cannot_run(f"{path}: {len(stack)} groups are not closed")
    return cells


def lef_areas(path):
    """{macro: area in um2} from a LEF file."""
    areas = {}
    for name, width, height in re.findall(r"^\s*MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read(path),
                                          re.S | re.M):
        areas[name] = float(width) * float(height)
    if not areas:
        cannot_run(f"{path} gives no cell size")
    return areas


def netlist(path):
    """{instance: (cell, {pin: [nets]})} and the aliases that assign statements make, from a flat Verilog netlist."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read(path), flags=re.S)
    words = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{};=\[\]:]", text)
    instances, aliases, index = {}, [], 0
    modules = 0

    def name(word):
        return re.sub(r"\s+", "", word[1:] if word.startswith("\\") else word)

    def statement_end(start):
        end = start
        while end < len(words) and words[end] != ";":
            end += 1
        if end == len(words):
            cannot_run(f"{path}: a statement is not closed after {' '.join(words[start:start + 5])}")
        return end

    while index < len(words):
        word = words[index]
        if word == "module":
            modules += 1
            index = statement_end(index) + 1
        elif word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            index = statement_end(index) + 1
        elif word == "endmodule":
            index += 1
        elif word == "assign":
            end = statement_end(index)
            part = words[index + 1:end]
            if len(part) != 3 or part[1] != "=":
                cannot_run(f"{path}: cannot read assign {' '.join(part)}")
            aliases.append((name(part[0]), name(part[2])))
            index = end + 1
        else:
            end = statement_end(index)
            part = words[index:end]
            if len(part) < 4 or part[2] != "(" or part[-1] != ")":
                cannot_run(f"{path}: cannot read the statement {' '.join(part[:8])}")
            pins, position = {}, 3
            while position < len(part) - 1:
                if part[position] == ",":
                    position += 1
                    continue
                if part[position] != "." or part[position + 2] != "(":
                    cannot_run(f"{path}: cannot read the connections of {name(part[1])}")
                pin, depth, nets, position = part[position + 1], 1, [], position + 3
                while depth:
                    if part[position] == "(":
                        depth += 1
                    elif part[position] == ")":
                        depth -= 1
                    elif part[position] not in ("{", "}", ","):
                        nets.append(name(part[position]))
                    position += 1
                pins[pin] = nets
            instances[name(part[1])] = (part[0], pins)
            index = end + 1
    if modules != 1:
        cannot_run(f"{path} holds {modules} modules, where a flat netlist of one was expected")
    return instances, aliases


def figure(report, name, what):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        cannot_run(f"{what} has no figure {name}")
    return float(value)


def write_table(path, header, rows, title):
    if path.suffix == ".csv":
        with path.open("w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(header)
            writer.writerows(rows)
    else:
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                 for row in [header] + rows]
        path.write_text("\n".join([title, "", rule, lines[0], rule] + lines[1:] + [rule, ""]))
    say(f"wrote {path}")


def milliwatts(value):
    return f"{round(value, 4) + 0.0:.4f}"


def show(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        print("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())


parser = argparse.ArgumentParser(description="Sort sign-off's workload power of one level into groups of cells.")
parser.add_argument("run", type=Path, help="the level's sign-off folder, build/signoff/NAME")
parser.add_argument("--out", type=Path, action="append", default=[], help="write the table to FILE.csv or FILE.rst")
parser.add_argument("--cells", action="store_true", help="count cells and area by class instead of power by group")
arguments = parser.parse_args()
for path in arguments.out:
    if path.suffix not in (".csv", ".rst"):
        cannot_run(f"--out {path}: name a .csv or .rst file")
run = arguments.run
power_folder = run / "power"

# Read sign-off's figures
try:
    report = json.loads(read(run / "report.json"))
except json.JSONDecodeError as error:
    cannot_run(f"{run / 'report.json'} cannot be read: {error}")
level = report.get("name", run.name)
check = report.get("checks", {}).get("power")
if not check or check.get("status") != "pass":
    cannot_run(f"sign-off's power check of {level} did not pass, so it gives no total")
total_item = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), None)
if not total_item or not (condition := re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total_item)):
    cannot_run(f"cannot read the run, mode and corner of {level}'s power")
say(f"{level}: sign-off's power on the run {condition[1]}, mode {condition[2]}, corner {condition[3]}")
signoff_mw = {"total": figure(report, "power_mw", level)}
signoff_mw |= {part: figure(report, f"{part}_power_mw", level) for part in PARTS}

# Read the power session's inputs and log
script = read(power_folder / "power.tcl")
libraries = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
layout = re.search(r'^set ::so::odb "(.*)"$', script, re.M)
spef = re.search(r'^set ::so::spef "(.*)"$', script, re.M)
if not libraries or not layout or not spef:
    cannot_run(f"cannot read the Liberty, layout and parasitics of {power_folder / 'power.tcl'}")
library_paths = [Path(path) for path in re.findall(r'"([^"]+)"', libraries[1])]
say(f"{level}: Liberty {', '.join(path.name for path in library_paths)}; parasitics {Path(spef[1]).name}")
log = read(power_folder / "power.log")
if "SCRIPT FINISHED" not in log or re.search(r"^Error", log, re.M):
    cannot_run(f"{power_folder / 'power.log'} does not end its session cleanly")
pins = re.search(r"^PINS (\d+)$", log, re.M)
unannotated = read(power_folder / "unannotated.txt").splitlines()
if not pins:
    cannot_run(f"{power_folder / 'power.log'} gives no pin count")
say(f"{level}: {int(pins[1]) - len(unannotated)} of {pins[1]} pins annotated from the simulation")

# Read every instance's power
lines = read(power_folder / "instances.tsv").splitlines()
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    cannot_run(f"{power_folder / 'instances.tsv'} lacks its header")
power = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        values = [float(field) for field in fields[2:]]
    except ValueError:
        values = []
    if len(fields) != 6 or len(values) != 4 or not all(map(math.isfinite, values)) \
            or abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
        cannot_run(f"{power_folder / 'instances.tsv'} line {number} cannot be read: {line[:120]}")
    if fields[0] in power:
        cannot_run(f"{power_folder / 'instances.tsv'} names {fields[0]} twice")
    power[fields[0]] = (fields[1], values[:3])
say(f"{level}: {len(power)} instances in instances.tsv")

# Read the Liberty that the power was computed with
cells, macro_cells = {}, set()
for path in library_paths:
    found = liberty_cells(path)
    cells |= found
    if re.fullmatch(r"macro\d+\.lib", path.name):
        macro_cells |= found.keys()
say(f"{level}: {len(cells)} cells in the Liberty, macros {', '.join(sorted(macro_cells)) or 'none'}")

# Read the standard cells' sizes from the kit's LEF beside its Liberty
kit_lefs = sorted((library_paths[0].parent.parent / "lef").glob("*stdcell*.lef"))
if not kit_lefs:
    cannot_run(f"no standard cell LEF beside {library_paths[0]}")
sizes = {}
for path in kit_lefs:
    sizes |= lef_areas(path)
say(f"{level}: cell sizes from {', '.join(str(path) for path in kit_lefs)}")

# Hold the rows to the layout's instances
def_path = Path(layout[1]).with_suffix(".def")
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", read(def_path), re.S | re.M)
if not section:
    cannot_run(f"{def_path} has no COMPONENTS section")
placed_cells = {name.replace("\\", ""): cell for name, cell in re.findall(r"^\s*- (\S+) (\S+)", section[2], re.M)}
if len(placed_cells) != int(section[1]):
    cannot_run(f"{def_path} announces {section[1]} components and lists {len(placed_cells)}")
for name in placed_cells.keys() - power.keys():
    cannot_run(f"{name} ({placed_cells[name]}) of the layout has no row in instances.tsv")
for name in power.keys() - placed_cells.keys():
    cannot_run(f"{name} of instances.tsv is not in the layout")
say(f"{level}: every one of the layout's {len(placed_cells)} instances has a row")

# Read the netlist of the layout that was measured
netlist_path = Path(layout[1]).with_suffix(".v")
instances, aliases = netlist(netlist_path)
say(f"{level}: {len(instances)} instances in {netlist_path}")
for name, (cell, _) in instances.items():
    if name not in power:
        cannot_run(f"{name} ({cell}) of the netlist has no power in instances.tsv")
    if power[name][0] != cell:
        cannot_run(f"{name} is a {cell} in the netlist and a {power[name][0]} in instances.tsv")
for name, (cell, _) in power.items():
    if cell not in cells:
        cannot_run(f"{name} is a {cell}, which no Liberty of the power session describes")
    if name not in instances and any(direction for direction, _ in cells[cell]["pins"].values()):
        cannot_run(f"{name} ({cell}) has pins but is missing from {netlist_path}")

# Read the clock network as sign-off's timer saw it
clocks_log = read(power_folder / "clocks.log")
clock_drivers = set(re.findall(r"^GROUP clock (\S+)$", clocks_log, re.M))
sources = re.findall(r"^CLOCK (\S+) \S+ \d+$", clocks_log, re.M)
if not sources:
    cannot_run(f"{power_folder / 'clocks.log'} names no clock source")
for name in clock_drivers - instances.keys():
    cannot_run(f"{power_folder / 'clocks.log'} names {name}, which the netlist lacks")
say(f"{level}: {len(clock_drivers)} cells drive clocks from {', '.join(sources)}")

# Collect the clock nets
clock_nets = set()
for source in sources:
    if "/" in source:
        instance, pin = source.rsplit("/", 1)
        clock_nets |= set(instances.get(instance, ("", {}))[1].get(pin, []))
    else:
        clock_nets.add(source)
for name in clock_drivers:
    cell, connections = instances[name]
    for pin, nets in connections.items():
        if cells[cell]["pins"].get(pin, (None,))[0] == "output":
            clock_nets |= set(nets)
changed = True
while changed:
    changed = False
    for first, second in aliases:
        if (first in clock_nets) != (second in clock_nets):
            clock_nets |= {first, second}
            changed = True

# Find each hardened partition and its own power
partitions = {}
notes = " ".join(check.get("notes", []))
for master, note_mw in re.findall(r"each (\S+) counts with the (\S+) mW of its own run", notes):
    partition_report_path = run.parent / master / "report.json"
    try:
        partition_report = json.loads(read(partition_report_path))
    except json.JSONDecodeError as error:
        cannot_run(f"{partition_report_path} cannot be read: {error}")
    partition_mw = {"total": figure(partition_report, "power_mw", partition_report_path)}
    partition_mw |= {part: figure(partition_report, f"{part}_power_mw", partition_report_path) for part in PARTS}
    if f"{partition_mw['total']:.4g}" != note_mw:
        cannot_run(f"{level} counts each {master} with {note_mw} mW, but {partition_report_path} gives "
                   f"{partition_mw['total']:.4g} mW")
    partitions[master] = (partition_mw, figure(partition_report, "die_area_um2", partition_report_path))
    say(f"{level}: each {master} counts with {partition_mw['total']:.4f} mW from {partition_report_path}")


# Sort each instance into a class
def cell_class(name, cell):
    library = cells[cell]
    directions = [direction for direction, _ in library["pins"].values()]
    inputs = [pin for pin, (direction, _) in library["pins"].items() if direction == "input"]
    outputs = [function for direction, function in library["pins"].values() if direction == "output"]
    connections = instances.get(name, ("", {}))[1]
    on_clock = name in clock_drivers or any(
        set(nets) & clock_nets for pin, nets in connections.items() if library["pins"].get(pin, (None,))[0] == "input")
    single = len(inputs) == 1 and len(outputs) == 1 and len(directions) == 2
    function = re.sub(r"[\s()]", "", outputs[0] or "") if single else None
    buffer = single and function == inputs[0]
    inverter = single and function in (f"!{inputs[0]}", f"{inputs[0]}'")
    if cell in partitions:
        return "partitions"
    if cell in macro_cells:
        return "SRAM macros"
    if not outputs:
        return "fill, tap and antenna"
    if not inputs and all(function in ("0", "1") for function in outputs):
        return "tie cells"
    if "clock_gating_integrated_cell" in library["kinds"]:
        return "clock gates"
    if library["kinds"] & {"ff", "latch", "ff_bank", "latch_bank"}:
        return "registers"
    if on_clock:
        return "clock buffers" if buffer else "clock inverters" if inverter else "other clock cells"
    if (buffer or inverter) and REPAIR_NAME.match(name):
        return "repair buffers"
    if buffer and not SYNTHESIS_NAME.match(name):
        cannot_run(f"the buffer {name} ({cell}) has a name from no known inserting step")
    return "logic"


def delay_cell(cell):
    return "dly" in cell


def repair_source(name):
    return re.sub(r"\d+$", "", name).rstrip("_")


classes = {name: cell_class(name, cell) for name, (cell, _) in power.items()}
if any(cell in macro_cells and cell not in partitions and not cell.startswith("RM_") for cell, _ in power.values()):
    say(f"{level}: note that a macro other than an SRAM is counted among the SRAMs")


# Take each instance's area from the layout's view of its cell
def cell_area(cell):
    if cell in partitions:
        return partitions[cell][1]
    if cell in macro_cells and cells[cell]["area"] is not None:
        return cells[cell]["area"]
    if cell not in sizes:
        cannot_run(f"the kit's LEF gives no size for {cell}")
    return sizes[cell]


areas = {name: cell_area(cell) for name, (cell, _) in power.items()}

# Check the area against sign-off's cells in rows
placed = sum(areas[name] for name, (cell, _) in power.items()
             if classes[name] not in ("SRAM macros", "partitions") and any(cells[cell]["pins"]))
if abs(placed - figure(report, "cell_area_um2", level)) > 0.05:
    cannot_run(f"the standard cells with pins take {placed:.2f} um2, but sign-off's cell area is "
               f"{figure(report, 'cell_area_um2', level):.2f} um2")
say(f"{level}: standard cells with pins take {placed:.1f} um2, as in sign-off")

# Cell counts and area by class
if arguments.cells:
    totals = {}
    for name, (cell, _) in power.items():
        keys = [("class", classes[name])]
        if cell.endswith("buf_1"):
            keys.append(("detail", "buf_1 cells"))
        if delay_cell(cell):
            keys.append(("detail", "delay cells"))
        if classes[name] == "repair buffers":
            keys.append(("repair buffers by source", repair_source(name)))
        if classes[name] == "fill, tap and antenna":
            keys.append(("fill, tap and antenna by cell", cell))
        for key in keys:
            count, summed = totals.get(key, (0, 0.0))
            totals[key] = (count + 1, summed + areas[name])
    header = ["kind", "class", "cells", "area_um2"]
    rows = [["class", name, *totals.get(("class", name), (0, 0.0))] for name in CLASSES
            if name != "partitions" or partitions]
    every = sum(summed for (kind, _), (_, summed) in totals.items() if kind == "class")
    rows.append(["class", "all", len(power), every])
    rows += [["detail", name, *totals.get(("detail", name), (0, 0.0))] for name in ("buf_1 cells", "delay cells")]
    for detail in ("repair buffers by source", "fill, tap and antenna by cell"):
        rows += [[kind, name, *value] for (kind, name), value in sorted(totals.items()) if kind == detail]
    rows = [[kind, name, count, f"{area:.1f}"] for kind, name, count, area in rows]
    show(header, rows)
    for path in arguments.out:
        write_table(path, header, rows, f"Cells of {level} by class")
    sys.exit(0)

# Add up each group's power
groups = {group: [0, 0.0, [0.0, 0.0, 0.0]] for group in GROUPS}
for name, (cell, watts) in power.items():
    group = groups[GROUP_OF_CLASS[classes[name]]]
    group[0] += 1
    group[1] += areas[name]
    for index, value in enumerate(watts):
        group[2][index] += value * 1e3
    if cell in partitions:
        for index, part in enumerate(PARTS):
            group[2][index] += partitions[cell][0][part]

# Hold the sums to sign-off's figures
own = [sum(watts[index] for _, watts in power.values()) * 1e3 for index in range(3)]
for index, part in enumerate(PARTS):
    if abs(own[index] - signoff_mw[part]) > TOLERANCE_MW:
        cannot_run(f"{level}'s {part} power adds up to {own[index]:.4f} mW, but sign-off gives "
                   f"{signoff_mw[part]:.4f} mW")
total = sum(sum(group[2]) for group in groups.values())
if abs(total - signoff_mw["total"]) > TOLERANCE_MW:
    cannot_run(f"{level}'s groups add up to {total:.4f} mW, but sign-off's total is {signoff_mw['total']:.4f} mW")
say(f"{level}: the groups add up to {total:.4f} mW, sign-off's total is {signoff_mw['total']:.4f} mW")

# Name cells of no function that draw power
physical = {}
for name, (cell, watts) in power.items():
    if classes[name] == "fill, tap and antenna" and any(watts):
        count, parts, largest = physical.get(cell, (0, [0.0, 0.0, 0.0], name))
        physical[cell] = (count + 1, [summed + value * 1e3 for summed, value in zip(parts, watts)],
                          max(largest, name, key=lambda other: sum(power[other][1])))
for cell, (count, parts, largest) in sorted(physical.items()):
    say(f"{level}: {count} {cell} draw {sum(parts) * 1e6:.3f} nW (internal {parts[0] * 1e6:.3f}, switching "
        f"{parts[1] * 1e6:.3f}, leakage {parts[2] * 1e6:.3f} nW), most {largest} with "
        f"{sum(power[largest][1]) * 1e12:.3f} pW")

# Print and write the table
own_total = total - sum(groups["partitions"][2])
header = ["group", "instances", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
if partitions:
    header.append("share_without_partitions_pct")
rows = []
for name, (count, area, parts) in groups.items():
    if name == "partitions" and not partitions:
        continue
    row = [name, count, f"{area:.1f}", *map(milliwatts, parts), milliwatts(sum(parts)),
           f"{100 * sum(parts) / total:.2f}"]
    if partitions:
        row.append("" if name == "partitions" else f"{100 * sum(parts) / own_total:.2f}")
    rows.append(row)
sums = [sum(group[2][index] for group in groups.values()) for index in range(3)]
rows.append(["total", len(power), f"{sum(group[1] for group in groups.values()):.1f}", *map(milliwatts, sums),
             milliwatts(total), "100.00"] + (["100.00"] if partitions else []))
show(header, rows)
for path in arguments.out:
    write_table(path, header, rows, f"Workload power of {level} by group ({condition[1]}, mode {condition[2]}, "
                                    f"corner {condition[3]})")
