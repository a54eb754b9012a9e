#!/usr/bin/env python3
"""Correlation of the flow's timing with sign-off's"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SLACK_BAR_NS = 0.050
SLEW_BAR = 0.10
CORNER = "slow_1p08V_125C"
MODE = "func"

# Record kinds of sign-off's sta.tsv, with their field counts (None: any from the minimum)
RECORDS = {
    "call": (5, 5), "cell": (3, None), "cell_arc": (6, 6), "clock": (4, None), "derived": (2, 2),
    "diode": (2, 2), "end": (1, 1), "included": (2, 2), "loaded": (2, 2), "macro_pin": (2, 2),
    "nearest": (2, 2), "no_view": (2, 2), "origin": (4, 4), "pad": (3, 3), "pin_latency": (1, 1),
    "port": (6, None), "reference": (4, 4), "register": (8, 8), "sdc": (2, None), "sink": (4, 4),
    "slack": (7, 7), "unannotated": (2, 2), "warning": (4, 4), "width": (3, 3), "worst": (3, 3),
}


class Unreadable(Exception):
    pass


def say(text):
    print(f"correlation: {text}", flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


def read_facts(path):
    """Read sta.tsv: every endpoint's setup slack, the worst slack, register clock-pin slews."""
    slacks = {}
    roles = {}
    worst = None
    clock_pins = {}
    references = {}
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: the last record is not 'end', so the file is cut short")
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if fields[0] not in RECORDS:
            raise Unreadable(f"{where}: unknown record '{fields[0]}'")
        least, most = RECORDS[fields[0]]
        if len(fields) < least or (most is not None and len(fields) > most):
            raise Unreadable(f"{where}: {len(fields)} fields in a '{fields[0]}' record")
        if fields[0] == "end" and index != len(lines):
            raise Unreadable(f"{where}: 'end' before the last record")
        if fields[0] == "slack":
            side, role, port, slack, pin = fields[1], fields[2], fields[3], fields[4], fields[5]
            if side not in ("max", "min") or port not in ("0", "1") or not pin:
                raise Unreadable(f"{where}: malformed slack record")
            value = number(slack, where)
            if side == "max":
                if pin not in slacks or value < slacks[pin]:
                    slacks[pin] = value
                    roles[pin] = role
        elif fields[0] == "worst":
            if fields[1] not in ("max", "min"):
                raise Unreadable(f"{where}: malformed worst record")
            if fields[1] == "max":
                worst = number(fields[2], where)
        elif fields[0] == "register":
            if fields[2] not in ("0", "1"):
                raise Unreadable(f"{where}: malformed register record")
            if fields[2] == "1":
                clock_pins[fields[1]] = (number(fields[6], where), number(fields[7], where))
        elif fields[0] == "reference":
            references[fields[1]] = (fields[2], number(fields[3], where))
    if not slacks or worst is None:
        raise Unreadable(f"{path}: no setup slack or no worst setup slack")
    if abs(min(slacks.values()) - worst) > 1e-6:
        raise Unreadable(f"{path}: the worst setup slack {worst} is not the least endpoint slack {min(slacks.values())}")
    return slacks, roles, clock_pins, references


COLUMNS = ((0, 6), (6, 16), (16, 26), (26, 36), (36, 46))


def read_paths(path):
    """Read a report_checks text (full_clock_expanded with slew, cap and fanout) into paths."""
    paths = []
    current = None
    after_point = False
    for index, line in enumerate(read_text(path).split("\n"), 1):
        where = f"{path}:{index}"
        if line.strip() == "":
            after_point = False
            continue
        head = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): (\S.*)$", line)
        if head:
            key, value = head.groups()
            if key == "Startpoint":
                current = {"start": value, "rows": [], "slack": None}
                paths.append(current)
            elif current is None or current["slack"] is not None:
                raise Unreadable(f"{where}: '{key}' outside a path")
            current[key.lower().replace(" ", "_")] = value
            after_point = key in ("Startpoint", "Endpoint")
            continue
        if after_point and re.match(r"^\s+\(.*\)$", line):
            after_point = False
            continue
        after_point = False
        if current is None or current["slack"] is not None:
            raise Unreadable(f"{where}: text outside a path: {line.strip()}")
        if re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", line) or re.match(r"^-+$", line):
            continue
        values = []
        for first, last in COLUMNS:
            cell = line[first:last].strip()
            if cell and not re.match(r"^-?\d+(\.\d+)?$", cell):
                raise Unreadable(f"{where}: unreadable line: {line.strip()}")
            values.append(float(cell) if cell else None)
        text = line[46:].strip()
        if values[4] is None or not text or len(line) < 47 or line[46] != " ":
            raise Unreadable(f"{where}: unreadable line: {line.strip()}")
        status = re.match(r"^slack \((MET|VIOLATED)\)$", text)
        if status:
            current["slack"] = values[4]
            continue
        edge = re.match(r"^([v^]) (\S+)(?: \((\S+)\))?$", text)
        row = {"fanout": values[0], "cap": values[1], "slew": values[2], "delay": values[3], "time": values[4],
               "text": text, "pin": edge.group(2) if edge else None, "cell": edge.group(3) if edge else None}
        current["rows"].append(row)
    for found in paths:
        if found["slack"] is None or "endpoint" not in found:
            raise Unreadable(f"{path}: the path from {found['start']} has no endpoint or no slack")
        arrival = [row for row in found["rows"] if row["text"] == "data arrival time"]
        if not arrival:
            raise Unreadable(f"{path}: the path from {found['start']} has no data arrival time")
        ahead = found["rows"][:found["rows"].index(arrival[0])]
        pins = [row["pin"] for row in ahead if row["pin"]]
        if not pins:
            raise Unreadable(f"{path}: the path from {found['start']} ends on no pin")
        found["end_pin"] = pins[-1]
    return paths


def read_max_slew(path):
    """Read max_slew.rpt: each pin's limit, slew and slack."""
    rows = {}
    sections = 0
    for index, line in enumerate(read_text(path).split("\n"), 1):
        where = f"{path}:{index}"
        if line.strip() == "" or re.match(r"^-+$", line):
            continue
        if line == "max slew":
            sections += 1
            continue
        if re.match(r"^Pin\s+Limit\s+Slew\s+Slack$", line):
            continue
        row = re.match(r"^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
        if not row or not sections:
            raise Unreadable(f"{where}: unreadable line: {line.strip()}")
        rows[row.group(1)] = tuple(number(value, where) for value in row.groups()[1:4])
    if not sections:
        raise Unreadable(f"{path}: no 'max slew' section")
    return rows


def read_session(path):
    """Read sign-off's timer script for its Liberty list, layout, parasitics, corner and mode."""
    text = read_text(path)
    found = {}
    for key in ("libs", "odb", "spef", "vars"):
        match = re.search(rf'^set ::so::{key} (.*)$', text, re.M)
        if not match:
            raise Unreadable(f"{path}: no ::so::{key}")
        found[key] = re.findall(r'"([^"]*)"', match.group(1))
        if not found[key]:
            raise Unreadable(f"{path}: ::so::{key} is empty")
    settings = dict(zip(found["vars"][0::2], found["vars"][1::2]))
    if settings.get("SIGNOFF_CORNER") != CORNER or settings.get("SIGNOFF_MODE") != MODE:
        raise Unreadable(f"{path}: times {settings}, not {MODE} at {CORNER}")
    return found["libs"], found["odb"][0], found["spef"][0]


def read_table(path, width):
    rows = []
    for index, line in enumerate(read_text(path).split("\n"), 1):
        if line == "":
            continue
        fields = line.split("\t")
        if len(fields) != width:
            raise Unreadable(f"{path}:{index}: {len(fields)} fields, expected {width}")
        rows.append(fields)
    return rows


def time_side(side, environment, work, threads):
    log = work / f"{side}.log"
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), "scripts/correlation.tcl"]
    say(f"timing the {side} side, log in {log}")
    with open(log, "w") as stream:
        return subprocess.Popen(command, env={**os.environ, **environment, "SIDE": side, "OUT": str(work), "THREADS": str(threads)},
                                stdout=stream, stderr=subprocess.STDOUT, cwd=Path(__file__).resolve().parent.parent)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="the level's flow database")
    parser.add_argument("--spef-slow", required=True, help="the flow's parasitics for the slow corner")
    parser.add_argument("--spef-fast", help="the flow's parasitics for the fast corner, loaded beside slow as the flow does")
    parser.add_argument("--band-lib-slow", help="the partition's slow Liberty view, at the top")
    parser.add_argument("--band-lib-fast", help="the partition's fast Liberty view, at the top")
    parser.add_argument("--constraints", choices=("flow", "mode"), default="flow",
                        help="func as the repair stages read it (flow) or as the mode timing reads it (mode)")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder of the level, build/signoff/NAME")
    parser.add_argument("--bank-slews", action="store_true", help="judge the slew at every SRAM input pin")
    parser.add_argument("--count", type=int, default=100, help="endpoints to compare, worst first")
    parser.add_argument("--work", required=True, help="folder for the sessions' files")
    parser.add_argument("--report", required=True, help="report file to write")
    options = parser.parse_args()

    lines = []

    def out(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        for name in ("DESIGN", "MACROS", "SDC_DIR", "FLOW_HOME", "PDK_ROOT"):
            if not os.environ.get(name):
                raise Unreadable(f"{name} is not set")
        if bool(options.band_lib_slow) != bool(options.band_lib_fast):
            raise Unreadable("give both partition views or neither")
        if options.band_lib_fast and not options.spef_fast:
            raise Unreadable("the partition's fast view needs the fast parasitics beside it")
        work = Path(options.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        for old in work.glob("*.tsv"):
            old.unlink()
        files = {key: str(Path(value).resolve()) if value else "" for key, value in (
            ("ODB", options.odb), ("SPEF_SLOW", options.spef_slow), ("SPEF_FAST", options.spef_fast),
            ("BAND_LIB_SLOW", options.band_lib_slow), ("BAND_LIB_FAST", options.band_lib_fast))}

        # Read sign-off's run
        run = Path(options.signoff).resolve() / "timing" / MODE / CORNER
        say(f"reading sign-off's run in {run}")
        log = read_text(run / "sta.log")
        if "SCRIPT FINISHED" not in log.split("\n") or re.search(r"^Error", log, re.M):
            raise Unreadable(f"{run / 'sta.log'}: sign-off's timer did not finish")
        slacks, roles, clock_pins, references = read_facts(run / "sta.tsv")
        reported = read_paths(run / "setup.rpt")
        for found in reported:
            pin = found["end_pin"]
            if pin not in slacks:
                raise Unreadable(f"{run / 'setup.rpt'}: endpoint {pin} is not in sta.tsv")
        worst_reported = min(found["slack"] for found in reported)
        if abs(worst_reported - min(slacks.values())) > 0.0001:
            raise Unreadable(f"{run / 'setup.rpt'}: worst slack {worst_reported} differs from sta.tsv's")
        max_slew = read_max_slew(run / "max_slew.rpt")
        libraries, layout, parasitics = read_session(run / "sta.tcl")
        for file in [*libraries, layout, parasitics, str(run / "effective.sdc")]:
            if not Path(file).is_file():
                raise Unreadable(f"{file}, which sign-off's timer read, is missing")
        endpoints = sorted(slacks, key=lambda pin: (slacks[pin], pin))[:options.count]
        if len(endpoints) < options.count:
            raise Unreadable(f"sign-off timed {len(endpoints)} setup endpoints, fewer than {options.count}")
        (work / "endpoints.txt").write_text("".join(f"{pin}\n" for pin in endpoints))
        say(f"{len(slacks)} setup endpoints in sign-off's run, worst {min(slacks.values()):+.3f} ns; "
            f"comparing the {len(endpoints)} worst")

        # Time both sides, each in a session of its own
        threads = max(1, int(os.environ.get("THREADS") or 4) // 2)
        common = {"ENDPOINTS": str(work / "endpoints.txt")}
        flow = {**common, **files, "CONSTRAINTS": options.constraints}
        signoff = {**common, "LIBERTY": " ".join(libraries), "ODB": layout, "SPEF": parasitics,
                   "SDC": str(run / "effective.sdc")}
        sessions = {"flow": time_side("flow", flow, work, threads), "signoff": time_side("signoff", signoff, work, threads)}
        results = {side: session.wait() for side, session in sessions.items()}
        for side, result in results.items():
            if result != 0:
                log = (work / f"{side}.log").read_text().strip().split("\n")
                cause = [line for line in log if re.match(r"^(correlation: FAIL|Error|\[ERROR)", line)] or log[-1:]
                raise Unreadable(f"the {side} side's session failed: {' | '.join(cause)}")
        timed = {}
        for side in sessions:
            rows = read_table(work / f"{side}.slacks.tsv", 2)
            timed[side] = {name: number(slack, f"{side}.slacks.tsv") for name, slack in rows}
            if list(timed[side]) != endpoints:
                raise Unreadable(f"{side}.slacks.tsv does not hold exactly the endpoints asked for")

        # Hold the sign-off side's timing to sign-off's own figures
        for pin in endpoints:
            if abs(timed["signoff"][pin] - slacks[pin]) > 0.00001:
                raise Unreadable(f"timed again, sign-off's layout gives {timed['signoff'][pin]:+.6f} ns at {pin}, "
                                 f"and sign-off gave {slacks[pin]:+.6f}: this session is not sign-off's")
        paths = {side: read_paths(work / f"{side}.paths.rpt") for side in sessions}
        for side in sessions:
            for pin in endpoints:
                worst = min((found["slack"] for found in paths[side] if found["end_pin"] == pin), default=None)
                if worst is None or abs(worst - timed[side][pin]) > 0.0001:
                    raise Unreadable(f"{side}.paths.rpt: the worst path to {pin} does not carry its slack")
        say("the sign-off side reproduces sign-off's slack at every endpoint compared")

        # Compare the slacks
        out(f"Correlation of {os.environ['DESIGN']}, {MODE} at {CORNER}")
        out(f"flow: {options.odb} with {options.spef_slow}" + (f" and {options.spef_fast}" if options.spef_fast else ""))
        out(f"sign-off: {options.signoff}")
        out()
        out(f"Setup slack at sign-off's {len(endpoints)} worst endpoints (ns), bar {SLACK_BAR_NS * 1000:.0f} ps")
        out()
        out(f"{'rank':>4}  {'sign-off':>9}  {'flow':>9}  {'flow - sign-off':>15}  {'check':<12}  endpoint")
        differences = []
        for rank, pin in enumerate(endpoints, 1):
            difference = timed["flow"][pin] - slacks[pin]
            differences.append((abs(difference), difference, pin))
            out(f"{rank:>4}  {slacks[pin]:>+9.3f}  {timed['flow'][pin]:>+9.3f}  {difference:>+15.3f}  {roles[pin]:<12}  {pin}")
        largest, signed, largest_pin = max(differences)
        slack_misses = sum(1 for size, _, _ in differences if size > SLACK_BAR_NS)
        out()
        out(f"largest difference {signed * 1000:+.1f} ps at {largest_pin}; {slack_misses} of {len(endpoints)} endpoints over the bar")

        # Name the port budgets' reference registers on each side
        chosen = {row[0]: row[1] for row in read_table(work / "flow.references.tsv", 2)}
        for clock, (pin, _) in sorted(references.items()):
            flow_pin = chosen.get(clock, "none")
            note = "the same" if flow_pin == pin else "differs"
            out(f"{clock}: port budgets count from {pin} at sign-off, {flow_pin} in the flow ({note})")

        # Show the worst differing path stage by stage
        out()
        out(f"Worst path to {largest_pin}, stage by stage (ns, fF)")
        out()
        worst_paths = {side: min((found for found in paths[side] if found["end_pin"] == largest_pin),
                                 key=lambda found: found["slack"]) for side in sessions}
        for side in sessions:
            out(f"{side}: from {worst_paths[side]['start']}, slack {worst_paths[side]['slack']:+.4f}")
        out(f"{'sign-off':>33}   {'flow':>33}   {'flow - sign-off':>17}")
        out(f"{'delay':>8} {'time':>8} {'slew':>7} {'cap':>8}   {'delay':>8} {'time':>8} {'slew':>7} {'cap':>8}   "
            f"{'delay':>8} {'time':>8}  point")
        flow_rows = list(worst_paths["flow"]["rows"])
        for row in worst_paths["signoff"]["rows"]:
            match = next((other for other in flow_rows if other["text"] == row["text"]), None)
            if match:
                flow_rows = flow_rows[flow_rows.index(match) + 1:]
            else:
                match = dict.fromkeys(row)
            cells = [row["delay"], row["time"], row["slew"], row["cap"], match["delay"], match["time"], match["slew"], match["cap"]]
            for key in ("delay", "time"):
                cells.append(match[key] - row[key] if match[key] is not None and row[key] is not None else None)
            digits = (4, 4, 4, 2, 4, 4, 4, 2, 4, 4)
            widths = (8, 8, 7, 8, 8, 8, 7, 8, 8, 8)
            text = [f"{value:>{width}.{places}f}" if value is not None else " " * width
                    for value, width, places in zip(cells, widths, digits)]
            out(f"{' '.join(text[0:4])}   {' '.join(text[4:8])}   {' '.join(text[8:10])}  {row['text']}")
        missing = [row["text"] for row in worst_paths["flow"]["rows"] if row["text"] not in
                   {other["text"] for other in worst_paths["signoff"]["rows"]}]
        if missing:
            out(f"flow's path also passes: {', '.join(missing)}")

        # Compare the slews at the SRAM input pins
        slew_misses = 0
        if options.bank_slews:
            sides = {}
            for side in sessions:
                sides[side] = {row[0]: row for row in read_table(work / f"{side}.slews.tsv", 6)}
            if set(sides["flow"]) != set(sides["signoff"]) or not sides["flow"]:
                raise Unreadable("the two sides list different SRAM input pins, or none")
            for pin, (rise, fall) in clock_pins.items():
                if pin not in sides["signoff"]:
                    raise Unreadable(f"sign-off's clock pin {pin} is not among the SRAM input pins")
                row = sides["signoff"][pin]
                if abs(number(row[4], pin) - rise) > 1e-5 or abs(number(row[5], pin) - fall) > 1e-5:
                    raise Unreadable(f"timed again, {pin} has slews {row[4]} and {row[5]} ns, sign-off gave {rise} and {fall}")
            for pin, (_, slew, _) in max_slew.items():
                if pin in sides["signoff"] and abs(number(sides["signoff"][pin][3], pin) - slew) > 1e-5:
                    raise Unreadable(f"timed again, {pin} has a slew of {sides['signoff'][pin][3]} ns, sign-off gave {slew}")
            say("the sign-off side reproduces sign-off's slews at the SRAM clock pins and its worst slew pin")
            out()
            out(f"Slew at each SRAM input pin (ns), bar {SLEW_BAR * 100:.0f}%")
            out()
            out(f"{'sign-off':>9}  {'flow':>9}  {'flow / sign-off - 1':>19}  pin")
            worst_ratio = (0.0, "")
            constants = 0
            for pin in sorted(sides["signoff"]):
                flow_row = sides["flow"][pin]
                signoff_row = sides["signoff"][pin]
                if flow_row[2] != signoff_row[2]:
                    slew_misses += 1
                    out(f"{'':>9}  {'':>9}  {'constant on one side':>19}  {pin}")
                    continue
                if signoff_row[2] == "1":
                    constants += 1
                    continue
                signoff_slew = number(signoff_row[3], pin)
                flow_slew = number(flow_row[3], pin)
                if signoff_slew <= 0:
                    raise Unreadable(f"{pin} has no slew on the sign-off side")
                ratio = flow_slew / signoff_slew - 1
                over = abs(ratio) > SLEW_BAR
                slew_misses += over
                worst_ratio = max(worst_ratio, (abs(ratio), pin))
                out(f"{signoff_slew:>9.3f}  {flow_slew:>9.3f}  {ratio * 100:>+18.1f}%  {pin}{'  over' if over else ''}")
            out()
            out(f"{len(sides['signoff']) - constants} pins compared, {constants} held constant on both sides; "
                f"largest difference {worst_ratio[0] * 100:.1f}% at {worst_ratio[1]}; {slew_misses} over the bar")

        out()
        verdict = "PASS" if slack_misses == 0 and slew_misses == 0 else "FAIL"
        summary = f"correlation: {verdict} {os.environ['DESIGN']}: largest setup slack difference {signed * 1000:+.1f} ps " \
                  f"over {len(endpoints)} endpoints"
        if options.bank_slews:
            summary += f", SRAM input slew {worst_ratio[0] * 100:.1f}% at worst"
        out(summary)
        Path(options.report).parent.mkdir(parents=True, exist_ok=True)
        Path(options.report).write_text("\n".join(lines) + "\n")
        say(f"report written to {options.report}")
        return 0 if verdict == "PASS" else 1
    except Unreadable as error:
        print(f"correlation: FAIL cannot run, {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
