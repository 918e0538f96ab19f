#!/bin/bash
# Protocol model check

set -euo pipefail

# Take the arguments: [--expect TEXT] NAME SOURCE [CONSTANT=VALUE ...]. A run
# with --expect breaks a rule on purpose and passes only when the verifier
# fails with TEXT in its report.
expect=""
if [ "${1:-}" = "--expect" ]; then
  expect=$2
  shift 2
fi
name=$1
source=$2
shift 2

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME:-300}

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur is not installed (apt-get install rumur)"
  exit 1
fi

# Copy the model and set its constants
mkdir -p "$build"
model=$build/$name.m
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$model"; then
    echo "$name: FAIL, $source has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

# Generate and compile the verifier
echo "$name: generating the verifier"
rumur --threads "$threads" --pack-state off --deadlock-detection stuck \
  --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1
echo "$name: compiling"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it within the time limit
echo "$name: checking, at most $limit s on $threads threads"
status=0
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1 || true)
problem=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)
if [ -z "$problem" ]; then
  problem=$(grep -m1 'property .* violated' "$build/$name.log" | sed 's/^[[:space:]]*//' || true)
fi
missed=$(grep 'not hit' "$build/$name.log" | sed 's/^[[:space:]]*//' || true)

# Report
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s (log in $build/$name.log)"
  exit 1
fi
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ]; then
    echo "$name: PASS, $explored in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, ${problem:-verifier exit $status} (trace in $build/$name.log)"
  if [ -n "$missed" ]; then
    echo "$missed"
  fi
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: PASS, counterexample found: $problem ($seconds s, trace in $build/$name.log)"
  exit 0
fi
echo "$name: FAIL, expected a counterexample with \"$expect\", got: ${problem:-none}"
exit 1
