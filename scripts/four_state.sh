#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT is not set}"
build=${FOUR_STATE_BUILD:-build/checks/four_state}
mkdir -p "$build"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Take the RTL, or the netlists given
if [ $# -eq 0 ]; then
  view=rtl
  sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_FILE:-designs/aff_top.json}")
else
  view=netlist
  sources="$*"
fi
for file in $sources tb/models/*.v "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "four_state: FAIL cannot run, $file is missing"
    exit 1
  fi
done
echo "four_state: $view view: $sources"

# Give every flop and latch output 100 ps of delay. With none, Icarus lets a
# flop behind a buffered clock see the new value of its driver in the same edge.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
if ! grep -q 'buf #(0.1) (Q, ' "$build/sg13g2_stdcell.v"; then
  echo "four_state: FAIL cannot run, no flop output found to delay in $cells/sg13g2_stdcell.v"
  exit 1
fi

# Compile, leaving out the notes on the cells' unused specify blocks
echo "four_state: compiling"
if ! iverilog -g2012 -o "$build/$view.vvp" -s four_state scripts/four_state.sv $sources tb/models/*.v \
    "$build/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/$view.compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/$view.compile.log" | head -n 30
  echo "four_state: FAIL cannot run, the $view view does not compile"
  exit 1
fi

# Simulate
echo "four_state: simulating"
status=0
vvp -n "$build/$view.vvp" > "$build/$view.log" 2>&1 || status=$?
grep -E "^(four_state|FIGURE|FOUR_STATE)" "$build/$view.log" | sed -E "s/^FIGURE four_state_/FIGURE four_state_${view}_/" || true
if [ $status -ne 0 ] || [ "$(grep -E '^FOUR_STATE ' "$build/$view.log" | tail -n 1)" != "FOUR_STATE PASS" ]; then
  grep -q "^FOUR_STATE " "$build/$view.log" || tail -n 5 "$build/$view.log"
  echo "four_state: FAIL on the $view view (log $build/$view.log)"
  exit 1
fi
echo "four_state: PASS on the $view view"
