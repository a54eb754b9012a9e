#!/usr/bin/env python3
# IR drop and supply EM at 1.25 times the workload

import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SCALE = 1.25
LEVELS = ("aff_band", "aff_top")

# Build folder of each level
BUILDS = {"aff_band": "build/aff_band", "aff_top": os.environ.get("HANDOFF_TOP_BUILD", "build/aff_top")}
RAILS = ("VDD", "VSS")
SUM_LIMIT_PCT = 2.0
STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
em_runs = {}


def say(text):
    print(f"power_reports: {text}", flush=True)


def cannot_run(reason):
    say(f"FAIL cannot run, {reason}")
    for process, log in em_runs.values():
        process.kill()
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header, ["-" * width for width in widths]] + rows]
    return "\n".join(lines)


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    cannot_run(f"the {check} check of {report['name']} has no item {name}")


def match(pattern, text, what):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        cannot_run(f"cannot read {what}")
    return found


if len(sys.argv) != 3:
    cannot_run("usage: power_reports.py SIGNOFF_OUT OUT_DIR")
signoff_out = Path(sys.argv[1])
out_dir = Path(sys.argv[2])

# Check that every source is there before reading any
missing = []
for level in LEVELS:
    for part in ["report.json", "ir", "power/power.log", "power/unannotated.txt", "activity/run.log",
                 "activity/run.log.cmd", "layout/final.odb"] + [f"ir/{rail}.log" for rail in RAILS] \
            + [f"ir/{rail}.current.csv" for rail in RAILS]:
        if not (signoff_out / level / part).exists():
            missing.append(str(signoff_out / level / part))
if missing:
    cannot_run(f"{missing[0]} is missing" + (f", and {len(missing) - 1} more sources" if len(missing) > 1 else "")
               + "; run make signoff first, or give SIGNOFF_OUT=DIR")
out_dir.mkdir(parents=True, exist_ok=True)

# Start the EM check of both levels, one thread each
say(f"EM of {' and '.join(LEVELS)} at {SCALE} times the sign-off currents, one OpenROAD session each")
for level in LEVELS:
    currents = " ".join(str(path) for path in sorted((signoff_out / level / "ir").glob("*.current.csv")))
    log = open(out_dir / f"em_{level}.log", "w")
    em_runs[level] = (subprocess.Popen(
        ["openroad", "-exit", "-no_init", "-threads", "1", str(Path(__file__).parent / "em_layers.tcl")],
        stdout=log, stderr=subprocess.STDOUT,
        env={**os.environ, "LAYOUT": str(signoff_out / level / "layout/final.odb"),
             "CURRENTS": currents}), log)

# Read power, activity and IR drop of each level
levels = {}
for level in LEVELS:
    say(f"reading {signoff_out / level}")
    folder = signoff_out / level
    try:
        report = json.loads((folder / "report.json").read_text())
    except (ValueError, OSError) as error:
        cannot_run(f"{folder / 'report.json'}: {error}")
    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw", "clock_power_mw", "workload_ns"):
        if figure not in figures:
            cannot_run(f"{folder / 'report.json'} has no figure {figure}")
    # Take the level's own database: an ECO's run also reads the database that it started from
    databases = [digest for name, digest in report.get("inputs", {}).items()
                 if name.endswith(".odb") and name.startswith(BUILDS[level] + "/")]
    if len(databases) != 1:
        cannot_run(f"{folder / 'report.json'} names {len(databases)} databases in {BUILDS[level]} among its inputs, not one")
    database = databases[0]

    # Find the workload run that gave the activity
    total = match(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", item(report, "power", "total"),
                  f"the power total of {level}")
    command = (folder / "activity/run.log.cmd").read_text()
    seed = match(r"\+verilator\+seed\+(\d+)", command, f"the seed in {folder / 'activity/run.log.cmd'}").group(1)
    run_log = (folder / "activity/run.log").read_text()
    if "BENCH PASS" not in run_log:
        cannot_run(f"{folder / 'activity/run.log'} does not end in BENCH PASS")
    rate = float(match(r"^FIGURE mevents_per_s (\S+)", run_log, "the workload's event rate").group(1))
    window = [float(match(rf"^FIGURE window_{edge}_ns (\S+)", run_log, "the measuring window").group(1)) / 1000
              for edge in ("start", "end")]
    cycles = int(match(r"^\[.*\] \d+ errors, (\d+) cycles$", run_log, "the workload's length").group(1))
    accepted = sum(int(count) for count in re.findall(r"band \d: accepted (\d+),", run_log))
    instance = ""
    design = Path("designs") / f"{level}.json"
    if design.exists():
        bench = json.loads(design.read_text()).get("bench", {})
        instance = bench.get("instance", "")
        recorded = report.get("inputs", {}).get(str(design))
        if instance and recorded != hashlib.sha256(design.read_bytes()).hexdigest():
            instance += " (as the checkout's design description names it, changed since the run)"

    # Count the annotated pins as sign-off's power session left them
    pins = int(match(r"^PINS (\d+)$", (folder / "power/power.log").read_text(), f"{folder / 'power/power.log'}").group(1))
    unannotated = len([line for line in (folder / "power/unannotated.txt").read_text().splitlines() if line.strip()])
    annotated = item(report, "power", "annotated")

    # Read each rail's worst drop at 1.0 times and scale it
    rails = {}
    for rail in RAILS:
        text = item(report, "ir", f"drop/{rail}")
        found = match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", text, f"the {rail} drop of {level}")
        solver = (folder / f"ir/{rail}.log").read_text()
        supply = float(match(r"^Supply voltage\s*:\s*(\S+) V", solver, f"{folder}/ir/{rail}.log").group(1))
        solver_power = float(match(r"^Total power\s*:\s*(\S+) W", solver, f"{folder}/ir/{rail}.log").group(1))
        if abs(solver_power * 1000 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
            cannot_run(f"{folder}/ir/{rail}.log solves for {solver_power * 1000:.1f} mW, not the workload's "
                       f"{figures['power_mw']:.1f} mW")
        solver_drop = float(match(r"^Worstcase IR drop\s*:\s*(\S+) V", solver, f"{folder}/ir/{rail}.log").group(1))
        percent = float(found.group(1))
        rails[rail] = {"percent": percent, "limit": float(found.group(2)), "mv": float(found.group(3)),
                       "where": found.group(4), "supply": supply}
        if abs(solver_drop * 1000 - float(found.group(3))) > 0.01:
            cannot_run(f"{folder}/ir/{rail}.log gives {solver_drop * 1000:.3f} mV, the report {found.group(3)} mV")
    levels[level] = {"report": report, "figures": figures, "database": database, "total": total, "seed": seed,
                     "rate": rate, "window": window, "cycles": cycles, "accepted": accepted, "instance": instance,
                     "pins": pins, "unannotated": unannotated, "annotated": annotated, "rails": rails,
                     "ir_notes": report["checks"]["ir"].get("notes", []),
                     "power_notes": report["checks"]["power"].get("notes", [])}

# Collect the EM figures by layer
for level in LEVELS:
    process, log = em_runs[level]
    process.wait()
    log.close()
    text = (out_dir / f"em_{level}.log").read_text()
    verdict = re.search(r"^em_check: (PASS, worst|FAIL \S+ is) ", text, re.MULTILINE)
    if not verdict:
        for line in re.findall(r"^(?:em_check|em_layers): FAIL.*$", text, re.MULTILINE) or text.splitlines()[-5:]:
            print(line)
        cannot_run(f"the EM check of {level} gave no verdict (log {out_dir / f'em_{level}.log'})")
    scale = float(match(r"^em_check: \d+ wires and vias judged at (\S+) times", text, f"the EM scale of {level}").group(1))
    if scale != SCALE:
        cannot_run(f"em_check.tcl judges at {scale} times the sign-off currents, not {SCALE}")
    bar_share = float(match(r"^em_check: \S+\s+\S+\s+worst \S+ of (\d+)% of the limit", text, f"the EM bar of {level}")
                      .group(1)) / 100
    limits = dict((name, float(value)) for name, value in re.findall(
        r"(\w+) ([\d.eE+-]+)", match(r"^em_check: DC limits from \S+: (.*)$", text, "the DC limits").group(1)))
    worst = {}
    for status, layer, ratio, net, rest in re.findall(
            r"^em_check: (ok|FAIL)\s+(\S+)\s+worst (\S+) of \d+% of the limit: (\S+) (.*)$", text, re.MULTILINE):
        wire = re.match(r"(\S+) mA in (\S+) um at (.*)$", rest)
        via = re.match(r"(\S+) mA per cut, (\d+) cuts sharing, at (.*)$", rest)
        if wire:
            worst[layer] = (float(ratio), net, f"{wire.group(1)} mA", f"{wire.group(2)} um", wire.group(3))
        elif via:
            worst[layer] = (float(ratio), net, f"{via.group(1)} mA per cut", f"{via.group(2)} cuts share the segment",
                            via.group(3))
        else:
            cannot_run(f"cannot read the EM line of {level} {layer}: {rest}")
    counts = {layer: (int(judged), int(over)) for layer, judged, over in
              re.findall(r"^em_layers: (\S+) judged (\d+) over (\d+)$", text, re.MULTILINE)}
    if set(counts) != set(worst):
        cannot_run(f"the EM check of {level} gave worst figures on {sorted(worst)} but counts on {sorted(counts)}")
    levels[level]["em"] = {"limits": limits, "worst": worst, "counts": counts, "bar_share": bar_share}
    say(f"EM of {level}: worst {max(entry[0] for entry in worst.values()):.3f} of the bar, "
        f"{sum(over for judged, over in counts.values())} wires and vias over it")

# Write the report
lines = [f"IR drop and supply EM at {SCALE} times the workload power", ""]
lines.append(f"Sources: {signoff_out}, one sign-off run per level.")
for level in LEVELS:
    data = levels[level]
    lines.append(f"  {level}: {data['report']['verdict']}, database sha256 {data['database'][:16]}")
lines.append("")

lines += ["Workload and power", "------------------", ""]
rows = []
for level in LEVELS:
    data = levels[level]
    power, run, mode, corner = data["total"].groups()
    rows.append([level, f"{run}, seed {data['seed']}", mode, corner, f"{data['figures']['power_mw']:.2f} mW",
                 f"{data['figures']['macro_power_mw']:.2f} mW",
                 f"{data['figures']['workload_ns'] / 1000:.1f} us",
                 f"{100.0 * (data['pins'] - data['unannotated']) / data['pins']:.1f} % of {data['pins']}"])
lines.append(table(["level", "activity run", "mode", "corner", "power", "macros", "run length", "annotated pins"], rows))
lines.append("")
for level in LEVELS:
    data = levels[level]
    average = data["accepted"] / (data["cycles"] * 10.0e-3)
    lines.append(f"{level}: the bench measured {data['rate']:.1f} Mevents/s from {data['window'][0]:.1f} to "
                 f"{data['window'][1]:.1f} us; over the whole run it took {data['accepted']} events in "
                 f"{data['cycles']} cycles ({average:.1f} Mevents/s), and the power is that run's mean.")
    if data["instance"]:
        lines.append(f"{level}: the activity is that of {data['instance']}.")
    for note in data["power_notes"]:
        lines.append(f"{level}: {note}.")
    lines.append(f"{level}: sign-off's power check says {data['annotated']} annotated.")
lines.append("")

lines += ["Static IR drop", "--------------", ""]
lines.append("Sign-off solves each rail once, at the workload's power (1.0 times). Every figure at "
             f"{SCALE} times below is sign-off's worst drop times {SCALE}: the grid is a linear resistive")
lines.append("network fed by fixed cell currents, so every drop scales with the current.")
for level in LEVELS:
    for note in levels[level]["ir_notes"]:
        lines.append(f"{level}: {note}.")
lines.append("")
rows = []
for level in LEVELS:
    for rail in RAILS:
        data = levels[level]["rails"][rail]
        millivolts = data["percent"] * levels[level]["rails"]["VDD"]["supply"] * 10.0
        rows.append([level, rail, f"{levels[level]['figures']['power_mw']:.2f} mW", f"{millivolts:.3f} mV",
                     f"{data['percent']:.4f} %", f"{millivolts * SCALE:.3f} mV", f"{data['percent'] * SCALE:.4f} %",
                     f"{data['limit'] * SCALE:.2f} %", data["where"]])
lines.append(table(["level", "rail", "power", "drop at 1.0", "", f"drop at {SCALE}", "", "level budget",
                    "worst place at 1.0"], rows))
lines.append("")
lines.append(f"Both levels at {SCALE} times. Each rail's sum adds the worst drop of each level wherever it lies, "
             "so it bounds the drop at every partition cell.")
lines.append("")
rows = []
for rail in RAILS:
    parts = [levels[level]["rails"][rail]["percent"] * SCALE for level in LEVELS]
    rows.append([rail] + [f"{part:.4f} %" for part in parts] + [f"{sum(parts):.4f} %", f"{SUM_LIMIT_PCT:.1f} %",
                "within" if sum(parts) <= SUM_LIMIT_PCT else "OVER"])
lines.append(table(["rail"] + list(LEVELS) + ["sum", "limit", "verdict"], rows))
lines.append("")

lines += ["Supply EM", "---------", ""]
lines.append(f"Currents are sign-off's per-segment currents of both rails times {SCALE}, judged by "
             f"scripts/em_check.tcl. The bar is {100 * levels[LEVELS[0]]['em']['bar_share']:.0f} % of the technology "
             "LEF's DCCURRENTDENSITY (0.7 x 0.6):")
lines.append("per um of width on a metal layer, per cut on a via layer. A via is judged by its worst cut.")
for level in LEVELS:
    em = levels[level]["em"]
    lines += ["", f"{level}", ""]
    rows = []
    layers = sorted(em["limits"], key=lambda name: STACK.index(name) if name in STACK else len(STACK))
    for layer in layers:
        unit = "mA/um" if layer.startswith(("Metal", "TopMetal")) else "mA per cut"
        bar = f"{em['bar_share'] * em['limits'][layer]:.4g} {unit}"
        if layer not in em["worst"]:
            rows.append([layer, bar, "-", "no supply segment", "", "", "", "0", "0"])
            continue
        ratio, net, current, width, place = em["worst"][layer]
        judged, over = em["counts"][layer]
        rows.append([layer, bar, f"{ratio:.3f}", current, width, net, place, str(judged), str(over)])
    lines.append(table(["layer", "bar", "worst", "current", "width or cuts", "net", "place (um)", "judged", "over bar"], rows))
    over_total = sum(over for judged, over in em["counts"].values())
    lines.append("")
    lines.append(f"{level}: {over_total} wires and vias over the bar, of "
                 f"{sum(judged for judged, over in em['counts'].values())} judged.")

report_path = out_dir / "ir_em.txt"
report_path.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
say(f"wrote {report_path}, {out_dir / 'em_aff_band.log'} and {out_dir / 'em_aff_top.log'}")
