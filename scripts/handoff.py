#!/usr/bin/env python3
# Hand-off of both levels from one sign-off run each

import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("aff_band", "aff_top")
MODES = ("func", "bist", "shift")
CORNERS = {"slow": ("slow_1p08V_125C", 1.08, 125.0), "typ": ("typ_1p20V_25C", 1.20, 25.0),
           "fast": ("fast_1p32V_m40C", 1.32, -40.0)}


def say(text):
    print(f"handoff: {text}", flush=True)


def fail(reason):
    say(f"FAIL {reason}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


if len(sys.argv) != 4 or sys.argv[3] not in ("gather", "manifest"):
    fail("usage: handoff.py SIGNOFF_OUT HANDOFF gather|manifest")
signoff_out = Path(sys.argv[1])
handoff = Path(sys.argv[2])
sources_file = handoff / ".sources.json"


# Read each level's sign-off report and the record of a flow stage's inputs
def report_of(level):
    path = signoff_out / level / "report.json"
    if not path.exists():
        fail(f"{path} is missing; run make signoff first, or give SIGNOFF_OUT=DIR")
    return json.loads(path.read_text())


def recorded_inputs(hash_file):
    if not hash_file.exists():
        fail(f"{hash_file} is missing, so the views cannot be tied to a database")
    return {name: digest for digest, name in re.findall(r"^([0-9a-f]{64})\s+(\S+)$", hash_file.read_text(),
                                                         re.MULTILINE)}


if sys.argv[3] == "manifest":
    if not sources_file.exists():
        fail(f"{sources_file} is missing; gather the hand-off first")
    sources = json.loads(sources_file.read_text())
    sources_file.unlink()
    files = sorted(path for path in handoff.rglob("*") if path.is_file() and path.name not in ("MANIFEST", "SHA256SUMS"))
    rows = []
    for path in files:
        name = str(path.relative_to(handoff))
        rows.append((name, path.stat().st_size, sha256(path), sources["files"].get(name, "written for the hand-off")))
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.strip()
    lines = ["WINCANTON-AFF hand-off", "",
             f"checkout {commit or 'unknown'}" + (", with uncommitted changes" if changed else ""),
             f"sign-off runs in {signoff_out}:"]
    lines += [f"  {level}: {entry['verdict']}, database {entry['database']}, sha256 {entry['database_sha256']}"
              for level, entry in sources["levels"].items()]
    lines += ["", f"{'bytes':>12}  {'sha256':64}  file  (from)"]
    lines += [f"{size:>12}  {digest}  {name}  ({source})" for name, size, digest, source in rows]
    (handoff / "MANIFEST").write_text("\n".join(lines) + "\n")
    (handoff / "SHA256SUMS").write_text("".join(f"{digest}  {name}\n" for name, size, digest, source in rows))
    say(f"{len(rows)} files listed in {handoff / 'MANIFEST'}, with SHA256SUMS for sha256sum -c")
    sys.exit(0)

# Find each level's signed-off files and the run's hash of each
reports = {level: report_of(level) for level in LEVELS}
for level, report in reports.items():
    say(f"{level}: sign-off run {signoff_out / level}, verdict {report['verdict']}")
    if report["verdict"] != "PASS":
        say(f"{level} is not signed off; the manifest records verdict {report['verdict']}")

copies = []


def take(source, target, expected=None, what=""):
    source = Path(source)
    if not source.exists():
        fail(f"{source} is missing{what}")
    if expected is not None and sha256(source) != expected:
        fail(f"{source} is not the file that the sign-off run read{what}")
    copies.append((source, target))


def run_input(level, pattern):
    found = [(name, digest) for name, digest in reports[level]["inputs"].items() if re.fullmatch(pattern, name)]
    if len(found) != 1:
        fail(f"the {level} sign-off run lists {len(found)} inputs like {pattern}, not one")
    return found[0]

# Build folder of each level
BUILDS = {"aff_band": "build/aff_band", "aff_top": os.environ.get("HANDOFF_TOP_BUILD", "build/aff_top")}

levels = {}
for level in LEVELS:
    database, database_digest = run_input(level, rf"{BUILDS[level]}/[^/]+\.odb")
    gds, gds_digest = run_input(level, rf"{BUILDS[level]}/[^/]+\.gds")
    levels[level] = {"verdict": reports[level]["verdict"], "database": database, "database_sha256": database_digest}
    say(f"{level}: layout {gds}, database {database}")

    # Take the layout and the netlist, parasitics and constraints that sign-off judged
    take(gds, f"{level}/{level}.gds", gds_digest)
    take(signoff_out / level / "layout/final.v", f"{level}/{level}.v")
    for corner, (name, volts, celsius) in CORNERS.items():
        take(signoff_out / level / f"parasitics/{name}.spef", f"{level}/{level}_{corner}.spef")
    for mode in MODES:
        sdc = f"constraints/{level}.{mode}.sdc"
        take(sdc, f"{level}/{level}.{mode}.sdc", reports[level]["inputs"].get(sdc), " (constraints as signed off)")
        for name in (name for name, volts, celsius in CORNERS.values()):
            take(signoff_out / level / f"timing/{mode}/{name}/effective.sdc", f"{level}/effective/{level}.{mode}.{name}.sdc")

    # Tie the views to the signed-off database through the flow's record of their inputs
    views = Path(f"{BUILDS[level]}/views")
    recorded = recorded_inputs(views / f"{level}.hash")
    if recorded.get(database) != database_digest:
        fail(f"{views}/{level}.hash records {database} as {recorded.get(database, 'absent')[:16]}, "
             f"but sign-off read {database_digest[:16]}: the views come from another database")
    common = f"constraints/{level}.common.sdc"
    take(common, f"{level}/{level}.common.sdc", recorded.get(common), " (shared constraints of the views' run)")
    take(views / f"{level}.lef", f"{level}/{level}.lef", reports["aff_top"]["inputs"].get(str(views / f"{level}.lef")))
    for corner, (name, volts, celsius) in CORNERS.items():
        liberty = views / f"{level}_{corner}.lib"
        take(liberty, f"{level}/{level}_{corner}.lib", reports["aff_top"]["inputs"].get(str(liberty)))

        # Check that each view was written at its own corner alone
        header = liberty.read_text()[:4000]
        found = re.search(r"nom_temperature\s*:\s*(\S+);\s*nom_voltage\s*:\s*(\S+);", header)
        if not found or float(found.group(1)) != celsius or float(found.group(2)) != volts:
            fail(f"{liberty} is not at {volts} V and {celsius} C")
    say(f"{level}: views tied to {database} through {views}/{level}.hash")

    # Take the memory BIST runs on the final netlist
    logs = sorted((signoff_out / level / "gatesim/final").glob("run.test=mbist*.log"))
    if not logs:
        fail(f"no BIST run on the final netlist under {signoff_out / level / 'gatesim/final'}")
    for log in logs:
        take(log, f"mbist/{level}/{log.name}")

# The partition's layout in the top's run must be the one that the partition's run signed off
partition_gds = run_input("aff_band", r"build/aff_band/[^/]+\.gds")
if reports["aff_top"]["inputs"].get(partition_gds[0]) != partition_gds[1]:
    fail(f"the top's sign-off run read another {partition_gds[0]} than the partition's")

# Take the BIST runs of both final netlists together, where that run exists. It
# must have passed on exactly the netlists handed off.
combined = Path(os.environ.get("BIST_FINAL_BUILD", "build/checks/bist_final"))
record_file = combined / "record.txt"
if not record_file.exists():
    say(f"no BIST run of both final netlists together in {combined}; the hand-off holds each level's runs alone")
else:
    record = record_file.read_text()
    verdict = re.findall(r"^BIST_FINAL .*$", record, re.MULTILINE)
    if verdict != ["BIST_FINAL PASS"]:
        fail(f"the BIST run of both final netlists in {combined} ended with {' '.join(verdict) or 'no verdict'}")
    for level in LEVELS:
        netlist = signoff_out / level / "layout/final.v"
        found = re.search(rf"^netlist {level} (\S+) sha256 ([0-9a-f]{{64}})$", record, re.MULTILINE)
        if not found or found.group(2) != sha256(netlist):
            fail(f"the BIST run in {combined} did not simulate {netlist}, the {level} netlist handed off")
    for name in ("record.txt", "mbist_pass.log", "mbist_pass.log.cmd", "mbist_fault.log", "mbist_fault.log.cmd"):
        take(combined / name, f"mbist/both_final/{name}")
    say(f"BIST runs of both final netlists together from {combined}")

# Copy everything into a fresh folder
if handoff.exists():
    shutil.rmtree(handoff)
for source, target in copies:
    (handoff / target).parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, handoff / target)
sources_file.write_text(json.dumps({"levels": levels, "files": {target: str(source) for source, target in copies}}))
say(f"{len(copies)} files gathered in {handoff}")
