#!/usr/bin/env python3
# Weak buffers in series on the worst paths

import argparse
import re
import sys

CELL = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){2,4}[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
START = re.compile(r"^Startpoint:\s+(\S+)")
END = re.compile(r"(?m)^Endpoint:\s+(\S+)")
LAUNCH = re.compile(r"/(CLK|A_CLK|B_CLK)\s+\(|\s\(in\)\s*$")


def say(text):
    print(f"buffer_chains: {text}", flush=True)


def cannot_run(reason):
    say(f"FAIL cannot run, {reason}")
    sys.exit(1)


def paths(text):
    """Split a report_checks report into paths of (start, end, [(pin, cell), ...])."""
    found = []
    for block in re.split(r"(?m)^(?=Startpoint:)", text):
        if not block.startswith("Startpoint:"):
            continue
        start = START.search(block)
        end = END.search(block)
        if not start or not end or "data arrival time" not in block:
            cannot_run(f"a path from {start.group(1) if start else '?'} has no endpoint or no arrival")
        lines = block.split("data arrival time")[0].splitlines()
        first = 0
        for index, line in enumerate(lines):
            if LAUNCH.search(line):
                first = index + 1
        cells = []
        for line in lines[first:]:
            match = CELL.match(line)
            if match:
                cells.append((match.group(1), match.group(2)))
        if not cells:
            cannot_run(f"no data cell read on the path to {end.group(1)}")
        found.append((start.group(1), end.group(1), cells))
    return found


def longest_run(cells, master):
    run = best = 0
    for _, cell in cells:
        run = run + 1 if cell == master else 0
        best = max(best, run)
    return best


def main():
    parser = argparse.ArgumentParser(description="Weak buffers in series on the worst paths")
    parser.add_argument("report", help="report_checks paths, one full path to each endpoint")
    parser.add_argument("--level", required=True)
    parser.add_argument("--master", default="sg13g2_buf_1")
    parser.add_argument("--count", type=int, default=100, help="paths that the report must hold")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            text = stream.read()
    except OSError as error:
        cannot_run(f"{args.report}: {error.strerror}")
    found = paths(text)
    if len(found) != args.count:
        cannot_run(f"{args.report} holds {len(found)} paths, not {args.count}")

    # Count the weak buffers and the longest series on each path
    total = sum(sum(1 for _, cell in cells if cell == args.master) for _, _, cells in found)
    worst = max(found, key=lambda path: longest_run(path[2], args.master))
    series = longest_run(worst[2], args.master)
    in_series = sum(1 for path in found if longest_run(path[2], args.master) > 1)
    say(f"{args.level}: {len(found)} paths, {total} {args.master} in all, "
        f"{in_series} paths with two or more in series, longest series {series}")
    if series > 1:
        say(f"FAIL {args.level}: {series} {args.master} in series on the path from {worst[0]} to {worst[1]}")
        sys.exit(1)
    say(f"PASS {args.level}: no {args.master} in series")


if __name__ == "__main__":
    main()
