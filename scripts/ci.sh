#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step, keep its log, count it
step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -n 30 "build/ci/$name.log"
  fi
  grep -E "^SIGNOFF|^(FAIL|OPEN|PASS) " "build/ci/$name.log" | tail -n 40 || true
}

# Verdict of a signoff run: PARTIAL is the best that --only and --early give
signoff_step() {
  local log="build/ci/$1.log"
  step "$@"
  if ! grep -q "^SIGNOFF PARTIAL" "$log"; then
    if ! echo "$failures" | grep -qw "$1"; then
      passed=$((passed - 1))
      failed=$((failed + 1))
      failures="$failures $1"
      echo "=== $1 FAILED: no SIGNOFF PARTIAL verdict"
    fi
  fi
}

# Sources: lock, design, bench, mutants and coverage of the whole block
signoff_step top_function signoff run signoff/aff_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci.top.function

# Partition flow to global placement, with the floorplan and scan check
step band_flow make band-ci THREADS=8

# Constraints and taps before routing, each level
signoff_step band_early signoff run signoff/aff_band.toml --early build/aff_band/4_1_gplace.odb --out build/signoff/ci.band.early
step top_synth make top-synth THREADS=4
signoff_step top_early signoff run signoff/aff_top.toml --early build/aff_top/1_synth.v --out build/signoff/ci.top.early

echo "CI: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "CI failures:$failures"
  exit 1
fi
