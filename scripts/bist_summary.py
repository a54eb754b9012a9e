#!/usr/bin/env python3
# Memory BIST runs on the final netlists

import hashlib
import os
import re
import sys
from pathlib import Path

LEVELS = ("aff_band", "aff_top")
SRAM_COUNT = 18


def say(text):
    print(f"bist_summary: {text}", flush=True)


def cannot_run(reason):
    say(f"FAIL cannot run, {reason}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [header, ["-" * width for width in widths]] + rows)


# Name the MBIST_FAIL bit of an SRAM from its instance path: bank k of band b
# at bit 4b+k, estimator SRAM A at 16 and B at 17
def fail_bit(path):
    bank = re.search(r"u_band(\d)\.(?:u_)?g_bank\[(\d)\]\.", path)
    if bank:
        return 4 * int(bank.group(1)) + int(bank.group(2)), f"band {bank.group(1)} bank {bank.group(2)}"
    estimator = re.search(r"u_estimator\.u_state_([ab])\.", path)
    if estimator:
        return 16 + "ab".index(estimator.group(1)), f"estimator SRAM {estimator.group(1).upper()}"
    return None, path


# Judge one run from its log
def judge(log, test):
    text = log.read_text()
    command_file = Path(str(log) + ".cmd")
    command = command_file.read_text() if command_file.exists() else ""
    seeds = re.findall(r"\+verilator\+seed\+(\d+)", command)
    reset = re.search(r"\+verilator\+rand\+reset\+(\d)", command)
    start = {"0": "zeros", "1": "ones", "2": f"random, seed {seeds[-1] if seeds else '?'}"}.get(
        reset.group(1) if reset else "", "unknown")
    problems = []

    # Read the march, its end and the bench's verdict
    march = re.search(r"mbist: march on all (\d+) SRAMs, stuck-at cells in ([0-9a-fA-F]+)", text)
    done = re.search(r"mbist: done (\d+) cycles after the core reset was released, mbist_fail (\S+)", text)
    ending = re.search(r"^\[.*\] (\d+) errors, (\d+) cycles$", text, re.MULTILINE)
    if not march or not done or not ending:
        problems.append("the log lacks the march, its end or the bench's count of errors")
        return [start, "?", "?", "?", "?", "?"], problems
    srams = int(march.group(1))
    mask = int(march.group(2), 16)
    if srams != SRAM_COUNT:
        problems.append(f"the march covers {srams} SRAMs, not {SRAM_COUNT}")
    errors = re.findall(r"^ERROR .*$", text, re.MULTILINE)
    problems += errors
    if int(ending.group(1)) != 0 or "BENCH PASS" not in text:
        problems.append(f"the bench counts {ending.group(1)} errors and does not pass")

    # Match the stuck cells put in against the flags that the bench expects
    injected = []
    for path, word, bit, value in re.findall(r"^SRAM fault: (\S+), word (\d+) bit (\d+) stuck at (\d)", text,
                                             re.MULTILINE):
        number, name = fail_bit(path)
        if number is None:
            problems.append(f"a stuck cell in {path}, which is no known SRAM")
            continue
        injected.append((number, name))
        detail = f"{name}: word {word} bit {bit} stuck at {value}"
        if detail not in details:
            details.append(detail)
    injected_mask = sum(1 << number for number, name in injected)
    if injected_mask != mask:
        problems.append(f"stuck cells put in at flags {injected_mask:05x}, but the bench expects {mask:05x}")
    if test == "mbist_fault":
        banks = [number for number, name in injected if number < 16]
        estimators = [number for number, name in injected if number >= 16]
        if len(banks) != 1 or len(estimators) != 1:
            problems.append(f"{len(banks)} map banks and {len(estimators)} estimator SRAMs are faulty, "
                            "not one of each")
    if done.group(2) != ("1" if mask else "0"):
        problems.append(f"mbist_fail is {done.group(2)} with stuck cells at {mask:05x}")
    return [start, str(srams), ", ".join(name for number, name in injected) or "none", done.group(1), done.group(2),
            f"{mask:05x}"], problems


if len(sys.argv) < 3:
    cannot_run("usage: bist_summary.py SIGNOFF_OUT OUT_FILE [LEVEL ...]")
signoff_out = Path(sys.argv[1])
out_file = Path(sys.argv[2])
levels = sys.argv[3:] or list(LEVELS)

rows = []
faults = []
notes = []
details = []
placed = {}
for level in levels:
    folder = signoff_out / level / "gatesim" / "final"
    say(f"reading {folder}")
    for name in ("flatten.log.cmd", "build.log.cmd"):
        if not (folder / name).exists():
            cannot_run(f"{folder / name} is missing; run make signoff first, or give SIGNOFF_OUT=DIR")
    logs = sorted(path for path in folder.glob("run.test=mbist*.log"))
    if not any("mbist_pass" in path.name for path in logs) or not any("mbist_fault" in path.name for path in logs):
        cannot_run(f"{folder} lacks a BIST pass run or a fault run (run.test=mbist*.log)")

    # Find which netlist was simulated, and what stood in for the other level
    flatten = (folder / "flatten.log.cmd").read_text()
    found = re.search(r'read_verilog "([^"]+)".*hierarchy -top (\S+);', flatten)
    if not found:
        cannot_run(f"cannot read the netlist from {folder / 'flatten.log.cmd'}")
    netlist = Path(found.group(1))
    if netlist.is_absolute() and Path("build").exists() and netlist.resolve().is_relative_to(Path("build").resolve()):
        netlist = Path("build") / netlist.resolve().relative_to(Path("build").resolve())
    module = found.group(2)
    if not netlist.exists():
        cannot_run(f"the simulated netlist {netlist} is missing")
    digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:16]
    build = (folder / "build.log.cmd").read_text()
    as_rtl = [name for name in LEVELS if name != module and f"rtl/{name}.sv" in build]
    delays = "yes" if re.search(r"\bsdf\b", build, re.IGNORECASE) else "none"
    simulated = f"{module} {netlist.name} {digest[:8]}"
    other = ", ".join(f"{name} RTL" for name in as_rtl) or "none"
    notes.append(f"{level}: {netlist} (sha256 {digest}), with {other}; "
                 + ("functional cell models, " if "-DFUNCTIONAL" in build else "")
                 + ("with SDF" if delays == "yes" else "zero delay, no SDF"))

    for log in logs:
        test = re.search(r"run\.test=(mbist_\w+)", log.name).group(1)
        row, problems = judge(log, test)
        text = log.read_text()
        if "SIGNOFF netlist" not in text:
            problems.append("the run does not say that it simulated a netlist")
        places = re.findall(r"^SIGNOFF place aff_tb\.(\S+)\.signoff_place$", text, re.MULTILINE)
        if places and places != placed.setdefault(level, places):
            problems.append(f"the netlist stands at {', '.join(places)}, unlike the level's other runs")
        rows.append([level, simulated, other, delays, test] + row + ["pass" if not problems else "FAIL"])
        if problems:
            faults.append((level, log.name, problems))

# Add the run of both final netlists together (scripts/bist_final.sh), when
# both levels are summarised and that run exists
combined = Path(os.environ.get("BIST_FINAL_BUILD", "build/checks/bist_final"))
combined_note = None
if sorted(levels) == sorted(LEVELS):
    record_file = combined / "record.txt"
    if not record_file.exists():
        combined_note = f"both: no run of both final netlists together in {combined}"
    else:
        say(f"reading {combined}")
        record = record_file.read_text()
        problems = []
        simulated = []
        sources = []
        for module in ("aff_top", "aff_band"):
            found = re.search(rf"^netlist {module} (\S+) sha256 ([0-9a-f]{{64}})$", record, re.MULTILINE)
            if not found:
                problems.append(f"{record_file} names no {module} netlist with its sha256")
                continue
            signed_off = signoff_out / module / "layout/final.v"
            digest = hashlib.sha256(signed_off.read_bytes()).hexdigest() if signed_off.exists() else "missing"
            if found.group(2) != digest:
                problems.append(f"the run simulated {found.group(1)} (sha256 {found.group(2)[:16]}), not the "
                                f"netlist of the sign-off run {signed_off} (sha256 {digest[:16]})")
            simulated.append(f"{module} {Path(found.group(1)).name} {found.group(2)[:8]}")
            sources.append(f"{found.group(1)} (sha256 {found.group(2)[:16]})")
        srams = re.search(r"^srams (\d+)$", record, re.MULTILINE)
        if not srams or int(srams.group(1)) != SRAM_COUNT:
            problems.append(f"the netlists hold {srams.group(1) if srams else 'no counted'} SRAMs, not {SRAM_COUNT}")
        verdict = re.findall(r"^BIST_FINAL .*$", record, re.MULTILINE)
        if verdict != ["BIST_FINAL PASS"]:
            problems.append(f"scripts/bist_final.sh ended with {' '.join(verdict) or 'no verdict'}")
        if problems:
            faults.append(("both", record_file.name, problems))
        combined_note = (f"both: {' with '.join(sources)} in each of its partitions, simulated together in Verilator with "
                         f"cell models from the kit's Liberty, zero delay, no SDF; logs in {combined}")
        for test in ("mbist_pass", "mbist_fault"):
            log = combined / f"{test}.log"
            if not log.exists():
                log_problems = [f"{log} is missing"]
                row = ["?"] * 6
            else:
                row, log_problems = judge(log, test)
            rows.append(["both", " + ".join(simulated), "none", "none", test] + row
                        + ["pass" if not log_problems and not problems else "FAIL"])
            if log_problems:
                faults.append(("both", log.name, log_problems))

lines = ["Memory BIST on the final netlists", ""]
for note, level in zip(notes, levels):
    lines.append(note + (f"; the netlist stands at {', '.join(placed[level])}" if level in placed else ""))
if combined_note:
    lines.append(combined_note)
lines.append("")
lines.append(table(["level", "netlist", "other level", "SDF", "test", "start state", "SRAMs", "stuck cells",
                    "cycles to done", "mbist_fail",
                    "MBIST_FAIL", "result"], rows))
lines.append("")
lines += [f"Stuck cell in {detail}." for detail in details]
lines.append("cycles to done count from the release of the core reset. MBIST_FAIL is the register value that "
             "the bench reads and compares, all 32 bits, after the march; a run passes only when it matches.")
for level, name, problems in faults:
    for problem in problems:
        lines.append(f"FAIL {level} {name}: {problem}")

out_file.parent.mkdir(parents=True, exist_ok=True)
out_file.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if faults:
    say(f"FAIL {len(faults)} BIST runs failed; summary in {out_file}")
    sys.exit(1)
say(f"PASS {len(rows)} BIST runs on the final netlists of {', '.join(levels)}"
    + (" and of both together" if any(row[0] == "both" for row in rows) else "") + f"; summary in {out_file}")
