#!/usr/bin/env bash
# Memory BIST on both final netlists
set -euo pipefail

cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT is not set}"
signoff_out=${SIGNOFF_OUT:-build/signoff}
top_netlist=${1:-$signoff_out/aff_top/layout/final.v}
band_netlist=${2:-$signoff_out/aff_band/layout/final.v}
build=${BIST_FINAL_BUILD:-build/checks/bist_final}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
fault_mask=10020
seed=1

say() {
  echo "bist_final: $*"
}

cannot_run() {
  say "FAIL cannot run, $*"
  echo "BIST_FINAL FAIL cannot run, $*" >> "$build/record.txt"
  exit 1
}

# Clear the last run, so that no old log or verdict outlives a failed one
mkdir -p "$build"
rm -rf "$build/obj"
rm -f "$build"/{record.txt,cells.log,cells.v,clock_gate.v,compile.log}
rm -f "$build"/mbist_{pass,fault}.log{,.cmd}

# Record the netlists first, so that a run that stops later still shows as failed
{
  for netlist in "$top_netlist" "$band_netlist"; do
    if [ -f "$netlist" ]; then
      echo "netlist $(sed -nE 's/^module ([A-Za-z0-9_]+).*/\1/p' "$netlist" | head -n 1) $netlist" \
        "sha256 $(sha256sum "$netlist" | cut -d ' ' -f 1)"
    else
      echo "netlist ? $netlist missing"
    fi
  done
} > "$build/record.txt"

# Find the bench and its inputs
design_file=${DESIGN_FILE:-designs/aff_top.json}
read -r -a bench_files < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")
read -r -a bench_includes < <(python3 -c 'import json, sys; print(" ".join("-I" + p for p in json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design_file")
[ ${#bench_files[@]} -gt 0 ] || cannot_run "$design_file lists no bench files"
for file in "$top_netlist" "$band_netlist" "$liberty" tb/models/*.v "${bench_files[@]}"; do
  [ -f "$file" ] || cannot_run "$file is missing"
done
for tool in yosys verilator; do
  command -v $tool > /dev/null || cannot_run "$tool is not installed"
done
say "top netlist $top_netlist"
say "partition netlist $band_netlist"

# Count the SRAMs that the two netlists hold
top_module=$(sed -nE 's/^module ([A-Za-z0-9_]+).*/\1/p' "$top_netlist" | head -n 1)
band_module=$(sed -nE 's/^module ([A-Za-z0-9_]+).*/\1/p' "$band_netlist" | head -n 1)
[ "$top_module" = aff_top ] || cannot_run "$top_netlist holds module ${top_module:-none}, not aff_top"
[ "$band_module" = aff_band ] || cannot_run "$band_netlist holds module ${band_module:-none}, not aff_band"
top_srams=$(grep -cE '^\s*RM_IHPSG13_\w+\s' "$top_netlist" || true)
band_srams=$(grep -cE '^\s*RM_IHPSG13_\w+\s' "$band_netlist" || true)
bands=$(grep -cE '^\s*aff_band\s' "$top_netlist" || true)
srams=$((top_srams + bands * band_srams))
say "$top_srams SRAMs in the top, $bands partitions of $band_srams SRAMs each: $srams in all"
echo "srams $srams" >> "$build/record.txt"
[ "$srams" -eq 18 ] || cannot_run "the netlists hold $srams SRAMs, not 18"

# Write the cells' functions from the kit's Liberty
say "writing the cell models from $liberty"
yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || cannot_run "yosys cannot read $liberty (log $build/cells.log)"

# Gate each asynchronous set and reset with a flag that rises at time 0. An
# edge-triggered model misses a reset that is already low when the simulation
# starts, and the flop then keeps its random start value until its first clock.
perl -0777 -i -pe 's{(module \w+\(.*?\);\n)(.*?endmodule)}{
  my ($header, $body) = ($1, $2);
  $header .= "  reg power_on = 1\x27b0;\n  initial power_on = 1\x27b1;\n" if $body =~ s/, posedge (\w+)/, posedge ($1 & power_on)/g;
  "$header$body" }gse' "$build/cells.v"
grep -q "posedge (_[0-9]*_ & power_on)" "$build/cells.v" || cannot_run "no asynchronous reset found in $build/cells.v"

# Model the clock gate, which yosys leaves out since its Liberty has no function
cat > "$build/clock_gate.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Translate the bench with both netlists
say "translating in Verilator (log $build/compile.log)"
start=$SECONDS
if ! timeout 1800 verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT --x-assign unique --x-initial unique --output-split-cfuncs 1000 --Mdir "$build/obj" \
    --top-module aff_tb -o bench "${bench_includes[@]}" "$top_netlist" "$band_netlist" "$build/cells.v" \
    "$build/clock_gate.v" tb/models/*.v "${bench_files[@]}" > "$build/compile.log" 2>&1; then
  grep -E "%Error" "$build/compile.log" | head -n 20 || tail -n 20 "$build/compile.log"
  cannot_run "the bench does not translate with the netlists"
fi

# Build the bench's own initial blocks at -O0. They form one coroutine of some
# 195,000 lines, which gcc takes five minutes over at -O1, and they do not set
# the simulation's speed. Their files then cannot use the -O1 header cache.
for file in $(grep -lE '^VlCoroutine \w+___eval_initial__TOP__aff_tb\w*\(.*\{$' "$build"/obj/*.cpp | grep -v __Slow); do
  object=$(basename "$file" .cpp).o
  echo "$object: override OPT_FAST = -O0"
  echo "$object: override VK_PCH_I_FAST = -include Vaff_tb__pch.h"
done > "$build/obj/bench_initial.mk"

# Build the simulator
say "building the simulator"
if ! timeout 3600 make -C "$build/obj" -f Vaff_tb.mk -f bench_initial.mk -j 4 OPT_FAST=-O1 OPT_SLOW=-O1 \
    OPT_GLOBAL=-O1 >> "$build/compile.log" 2>&1 || [ ! -x "$build/obj/bench" ]; then
  grep -E "error" "$build/compile.log" | head -n 20 || tail -n 20 "$build/compile.log"
  cannot_run "the simulator does not build"
fi
say "compiled in $((SECONDS - start)) s"

# Run the march without and with stuck cells
failed=0
for test in mbist_pass mbist_fault; do
  arguments="+test=$test +verilator+rand+reset+2 +verilator+seed+$seed"
  [ $test = mbist_pass ] || arguments="$arguments +mbist_fault=$fault_mask"
  log=$build/$test.log
  echo "$build/obj/bench $arguments" > "$log.cmd"
  say "running $test ($arguments)"
  start=$SECONDS
  status=0
  timeout 1800 "$build/obj/bench" $arguments > "$log" 2>&1 || status=$?
  say "$test ran for $((SECONDS - start)) s"
  grep -E "^(SRAM fault|ERROR|BENCH|%Error)|mbist: (march|done)|errors, [0-9]+ cycles" "$log" || true

  # Judge the bench's verdict and the stuck cells that it put in
  problems=()
  [ $status -eq 0 ] || problems+=("the bench exited with $status")
  [ "$(grep -cE '^BENCH ' "$log" || true)" -eq 1 ] || problems+=("no single verdict line")
  grep -qx "BENCH PASS" "$log" || problems+=("the bench does not pass")
  ! grep -qE "^(ERROR|%Error)" "$log" || problems+=("the log holds errors")
  grep -qE "mbist: done [0-9]+ cycles after the core reset was released" "$log" || problems+=("the march did not end")
  faults=$(grep -oE "^SRAM fault: [^ ,]+" "$log" | sed -E 's/^SRAM fault: aff_tb\.dut\.//; s/\.unnamedblk[0-9]+$//' | sort | tr '\n' ' ' || true)
  if [ $test = mbist_pass ]; then
    [ -z "$faults" ] || problems+=("stuck cells put in: $faults")
  else
    expected="u_band1.g_bank[1].u_port.u_bank.u_sram u_estimator.u_state_a.u_sram "
    [ "$faults" = "$expected" ] || problems+=("stuck cells in ${faults:-none}, not in $expected")
  fi
  if [ ${#problems[@]} -eq 0 ]; then
    say "$test PASS"
    echo "run $test PASS" >> "$build/record.txt"
  else
    for problem in "${problems[@]}"; do
      say "$test FAIL: $problem"
    done
    echo "run $test FAIL" >> "$build/record.txt"
    failed=1
  fi
done

# Give the verdict
if [ $failed -ne 0 ]; then
  echo "BIST_FINAL FAIL" >> "$build/record.txt"
  say "FAIL on the final netlists (logs in $build)"
  exit 1
fi
echo "BIST_FINAL PASS" >> "$build/record.txt"
say "PASS: all $srams SRAMs pass the march, and the fault run flags exactly band 1 bank 1 and estimator SRAM A"
