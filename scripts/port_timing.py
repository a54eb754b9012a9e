#!/usr/bin/env python3
# Port timing of the hand-off, mode by mode at slow and fast

import json
import os
import subprocess
import sys
from pathlib import Path

MODES = ("func", "bist", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
TOLERANCE_NS = 0.001


def say(text):
    print(f"port_timing: {text}", flush=True)


def cannot_run(reason):
    say(f"FAIL cannot run, {reason}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [header, ["-" * width for width in widths]] + rows)


if len(sys.argv) not in (3, 4):
    cannot_run("usage: port_timing.py HANDOFF OUT_FILE [SIGNOFF_OUT]")
handoff = Path(sys.argv[1])
out_file = Path(sys.argv[2])
signoff = Path(sys.argv[3]) if len(sys.argv) == 4 else None
modes = os.environ.get("PORT_TIMING_MODES", " ".join(MODES)).split()
corners = os.environ.get("PORT_TIMING_CORNERS", " ".join(CORNERS)).split()
if not (handoff / "aff_top").is_dir():
    cannot_run(f"{handoff / 'aff_top'} is missing; gather the hand-off first")
logs = out_file.parent / "port_timing"
logs.mkdir(parents=True, exist_ok=True)

# Time each mode and corner in a session of its own, two at a time
sessions = [(mode, corner) for corner in corners for mode in modes]
results = {}
for start in range(0, len(sessions), 2):
    running = []
    for mode, corner in sessions[start:start + 2]:
        say(f"timing {mode} at {corner}")
        log = logs / f"{mode}.{corner}.log"
        running.append((mode, corner, log, subprocess.Popen(
            ["sta", "-no_init", "-no_splash", "-exit", str(Path(__file__).parent / "port_timing.tcl")],
            stdout=open(log, "w"), stderr=subprocess.STDOUT,
            env={**os.environ, "HANDOFF": str(handoff), "MODE": mode, "CORNER": corner})))
    for mode, corner, log, process in running:
        process.wait()
        text = log.read_text()
        if "port_timing: done" not in text:
            print("\n".join(line for line in text.splitlines() if "FAIL" in line or "Error" in line)
                  or "\n".join(text.splitlines()[-5:]))
            cannot_run(f"the session of {mode} at {corner} did not finish (log {log})")
        rows = [line.split("port_timing: row ", 1)[1].split("\t") for line in text.splitlines()
                if line.startswith("port_timing: row ")]
        worst = {side: float(value) for side, value in
                 (line.split()[2:4] for line in text.splitlines() if line.startswith("port_timing: worst "))}
        references = [line.split()[2:6] for line in text.splitlines() if line.startswith("port_timing: reference ")]
        results[mode, corner] = (rows, worst, references)

# Compare the worst slacks with the sign-off run's own sessions
differences = []
comparison = []
if signoff:
    path = signoff / "aff_top" / "report.json"
    if not path.exists():
        cannot_run(f"{path} is missing")
    items = {entry["name"]: entry["text"] for entry in json.loads(path.read_text())["checks"]["slack"]["items"]}
    for (mode, corner), (rows, worst, references) in results.items():
        name = CORNERS[corner]
        figures = {}
        for check in ("setup", "recovery", "hold", "removal", "output_setup", "output_hold"):
            text = items.get(f"{check}/{mode}/{name}")
            if text is not None:
                figures[check] = float(text.split()[0])
        if not figures:
            cannot_run(f"{path} has no slack of {mode} at {name}")
        outputs = [row for row in rows if row[1] == "output"]
        ours = {"max": worst["max"], "min": worst["min"],
                "output max": min((float(row[4]) for row in outputs if row[4] != "-"), default=None),
                "output min": min((float(row[9]) for row in outputs if row[9] != "-"), default=None)}
        theirs = {"max": min(figures.get("setup", 1e9), figures.get("recovery", 1e9)),
                  "min": min(figures.get("hold", 1e9), figures.get("removal", 1e9)),
                  "output max": figures.get("output_setup"), "output min": figures.get("output_hold")}
        for key in ours:
            if ours[key] is None or theirs[key] is None:
                continue
            agree = abs(ours[key] - theirs[key]) <= TOLERANCE_NS
            comparison.append([mode, corner, key, f"{ours[key]:.4f}", f"{theirs[key]:.4f}", "same" if agree else "DIFFERS"])
            if not agree:
                differences.append(f"{mode} {corner} {key}: {ours[key]:.4f} ns here, {theirs[key]:.4f} ns in sign-off")

# Write one table per mode and corner
lines = ["Port timing of aff_top from the hand-off", "",
         "Each session reads aff_top.v, the partition's Liberty view, the top's SPEF and the effective SDC of the "
         "mode and corner,",
         "with the kit's cell and SRAM Liberty of that corner. Budgets count from the clock at the register clock pin "
         "that the",
         "effective SDC names (the registers' mean arrival). allowed is budget + setup slack (max) and budget - hold "
         "slack (min):",
         "for an input, the latest and earliest arrival after that clock edge; for an output, the longest and shortest "
         "delay",
         "outside the block to the capturing register. Each bus shows its worst bit. A dash means that no path is timed "
         "(a port",
         "held by case analysis, or a hold check that the constraints drop).", ""]
header = ["port", "dir", "clock", "max budget", "setup slack", "allowed max", "worst bit", "clock", "min budget",
          "hold slack", "allowed min", "worst bit"]
for corner in corners:
    for mode in modes:
        rows, worst, references = results[mode, corner]
        lines += [f"{mode} at {CORNERS[corner]} (ns)", ""]
        lines += [f"{clock} budgets count from {pin}, where the clock arrives {late} ns (late) and {early} ns (early) "
                  f"after the edge at the {clock} port." for clock, pin, late, early in references]
        lines += ["", table(header, rows), ""]
if comparison:
    lines += ["Worst slacks against sign-off's sessions (ns)", "",
              table(["mode", "corner", "slack", "here", "sign-off", ""], comparison), ""]
lines += [f"FAIL {difference}" for difference in differences]
out_file.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if differences:
    say(f"FAIL {len(differences)} worst slacks differ from sign-off's; the hand-off does not time as signed off")
    sys.exit(1)
say(f"wrote {out_file}" + (", every worst slack as in sign-off" if comparison else ""))
