#!/usr/bin/env bash
# Murphi model run

set -euo pipefail

model=$1
out=$2
variant=${3:-0}
expect=${4:-pass}
limit=${MODEL_SECONDS:-300}
threads=${MODEL_THREADS:-4}

name=$(basename "$model" .m)
if [[ $variant != 0 ]]; then
  name=$name.variant$variant
fi

if ! command -v rumur > /dev/null; then
  echo "model: rumur not found (apt-get install rumur)"
  exit 1
fi
mkdir -p "$out"

# Set the variant and generate the verifier
sed "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$model" > "$out/$name.m"
if ! grep -q "^  VARIANT: $variant;" "$out/$name.m"; then
  echo "model: $model has no VARIANT constant to set"
  exit 1
fi
# Keep the states unpacked and size the state set for the map pipeline's 61
# million states from the start, which trades memory for speed.
echo "model: $name: generating the verifier"
rumur --threads "$threads" --value-type int16_t --pack-state off --set-capacity 1073741824 \
  --output "$out/$name.c" "$out/$name.m"

# Compile it
echo "model: $name: compiling"
cc -std=gnu11 -O3 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# Run it with a time limit
echo "model: $name: checking (limit ${limit} s, $threads threads)"
start=$(date +%s)
set +e
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))

# Report the verdict and the error, if any
summary=$(grep -A2 "State Space Explored" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
if [[ $status == 124 ]]; then
  echo "model: $name: FAIL, cut off after $limit s (log in $out/$name.log)"
  exit 1
fi
if grep -q "No error found" "$out/$name.log" && [[ $status == 0 ]]; then
  verdict=pass
else
  verdict=fail
  grep -m1 -A2 "error trace for the error" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*/model: found: /'
fi
echo "model: $name: $verdict in $seconds s, $summary"

if [[ $verdict != "$expect" ]]; then
  echo "model: $name: FAIL, expected $expect (log in $out/$name.log)"
  exit 1
fi
echo "model: $name: OK"
