#!/usr/bin/env python3
# Outline and pins of a hand-off abstract

import re
import sys
from pathlib import Path

RUN_GAP_UM = 50.0


def cannot_run(reason):
    print(f"pin_report: FAIL cannot run, {reason}", flush=True)
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [header, ["-" * width for width in widths]] + rows)


# Write bit numbers as ranges, highest first: 11,9:2
def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else str(high) for high, low in ranges)


if len(sys.argv) < 3:
    cannot_run("usage: pin_report.py OUT_FILE LEF ...")
lines = []
for lef in map(Path, sys.argv[2:]):
    if not lef.exists():
        cannot_run(f"{lef} is missing")
    text = lef.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.MULTILINE)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.MULTILINE)
    if not macro or not size:
        cannot_run(f"{lef} has no MACRO with a SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    print(f"pin_report: {lef}, {macro.group(1)} {width} x {height} um", flush=True)

    # Collect each pin's shapes and sort them to the edges that they touch
    buses = {}
    supplies = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        for layer, shapes in re.findall(r"LAYER (\S+) ;\s*((?:RECT [^;]+;\s*)+)", body):
            for rect in re.findall(r"RECT ([\d.\s-]+);", shapes):
                x0, y0, x1, y1 = map(float, rect.split())
                edges = [edge for edge, touches in (("west", x0 <= 0.0), ("east", x1 >= width),
                                                    ("south", y0 <= 0.0), ("north", y1 >= height)) if touches]
                edge = "/".join(edges) or "inside"
                along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
                if use and use.group(1) in ("POWER", "GROUND"):
                    supplies.append([name, layer, edge, f"{x0:.2f}", f"{y0:.2f}", f"{x1:.2f}", f"{y1:.2f}"])
                    continue
                bus = re.sub(r"\[\d+\]$", "", name)
                bit = re.search(r"\[(\d+)\]$", name)
                entry = buses.setdefault((bus, edge), {"direction": direction.group(1).lower() if direction else "?",
                                                       "pins": {}})
                entry["pins"].setdefault(name, (along, int(bit.group(1)) if bit else None, set()))[2].add(layer)

    # Split each bus into runs of pins that lie close together, such as one band's
    rows = []
    for (bus, edge), entry in buses.items():
        pins = sorted(entry["pins"].values(), key=lambda pin: pin[0])
        runs = [[pins[0]]]
        for pin in pins[1:]:
            if pin[0] - runs[-1][-1][0] > RUN_GAP_UM:
                runs.append([])
            runs[-1].append(pin)
        for run in runs:
            bits = sorted(pin[1] for pin in run if pin[1] is not None)
            name = f"{bus}[{bit_ranges(bits)}]" if bits else bus
            layers = ", ".join(sorted(set().union(*(pin[2] for pin in run))))
            rows.append([name, entry["direction"], str(len(run)), edge, layers, f"{run[0][0]:.2f}", f"{run[-1][0]:.2f}"])
    rows.sort(key=lambda row: (row[3], float(row[5])))

    # List the supply pins, or summarise rows of straps by net and layer
    supply_rows = []
    for net, layer in sorted({(shape[0], shape[1]) for shape in supplies}):
        shapes = [shape for shape in supplies if shape[0] == net and shape[1] == layer]
        straps = [shape for shape in shapes if shape[2] == "south/north"]
        if len(straps) > 4:
            centres = sorted((float(shape[3]) + float(shape[5])) / 2 for shape in straps)
            pitch = (centres[-1] - centres[0]) / (len(centres) - 1)
            supply_rows.append([net, layer, f"{len(straps)} full-height straps",
                                f"{float(straps[0][5]) - float(straps[0][3]):.2f} um wide",
                                f"x {centres[0]:.2f} to {centres[-1]:.2f}, pitch {pitch:.2f}"])
            shapes = [shape for shape in shapes if shape[2] != "south/north"]
            if shapes:
                supply_rows.append([net, layer, f"{len(shapes)} edge stubs on the straps", "", ""])
            continue
        for shape in shapes:
            supply_rows.append([net, layer, shape[2], f"{float(shape[5]) - float(shape[3]):.2f} um wide",
                                f"x {shape[3]} to {shape[5]}, y {shape[4]} to {shape[6]}"])

    lines += [f"{macro.group(1)}: {width:.2f} x {height:.2f} um ({lef.name})", "",
              "Signal pins by edge. from and to are the pin centres along the edge: x on the south and north "
              "edges, y on the west and east edges (um).", "",
              table(["pins", "dir", "bits", "edge", "layers", "from", "to"], rows), "",
              "Supply pins (um)", "",
              table(["net", "layer", "edge", "width", "place"], supply_rows) if supply_rows else "none", ""]

out_file = Path(sys.argv[1])
out_file.parent.mkdir(parents=True, exist_ok=True)
out_file.write_text("\n".join(lines))
print("\n".join(lines))
