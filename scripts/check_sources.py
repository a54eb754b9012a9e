#!/usr/bin/env python3
# Supply taps against the sign-off configuration

import sys
import tomllib


def sources(path):
    with open(path, "rb") as file:
        power = tomllib.load(file).get("power", {})
    found = power.get("sources")
    if not found:
        sys.exit(f"check_sources: FAIL cannot run, {path} has no [power] sources")
    return {net: sorted(tuple(point) for point in points) for net, points in found.items()}


# Compare the taps that the grid stage placed with those that sign-off feeds
placed_file, configured_file = sys.argv[1:3]
placed = sources(placed_file)
configured = sources(configured_file)
failed = False
for net in sorted(set(placed) | set(configured)):
    if placed.get(net) != configured.get(net):
        print(f"check_sources: FAIL {net}: the grid has {placed.get(net)}, {configured_file} has {configured.get(net)}")
        failed = True
if failed:
    sys.exit(1)
print(f"check_sources: PASS, {configured_file} feeds the {sum(len(p) for p in placed.values())} taps of {placed_file}")
