#!/usr/bin/env bash
# Run one protocol model

set -euo pipefail

mode=$1
name=$2
source=$3
settings=${4:-}
expected=${5:-}

rumur=${RUMUR:-rumur}
compiler=${MODEL_CC:-cc}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
build=${MODEL_BUILD:-build/model}

if [ "$mode" = fail ] && [ -z "$expected" ]; then
  echo "model: $name: a fail run needs the text of its expected report" >&2
  exit 1
fi

if ! command -v "$rumur" >/dev/null 2>&1; then
  echo "model: $rumur not found, install it with: apt-get install rumur" >&2
  exit 1
fi

mkdir -p "$build"
model="$build/$name.m"
cp "$source" "$model"

# Set the constants of a fail run (KEY=VALUE,KEY=VALUE)
if [ -n "$settings" ]; then
  for setting in ${settings//,/ }; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: [0-9]*;" "$model"; then
      echo "model: $name: constant $key not found in $source" >&2
      exit 1
    fi
    sed -i "s/^  $key: [0-9]*;/  $key: $value;/" "$model"
  done
fi

# Fail runs use one thread so that the shortest trace is reported
if [ "$mode" = fail ]; then
  threads=1
fi

echo "model: $name: generating the verifier"
"$rumur" --threads "$threads" --pack-state off --output "$build/$name.c" "$model"

echo "model: $name: compiling"
"$compiler" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

echo "model: $name: running on $threads threads, limit ${limit}s"
status=0
timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1 || status=$?
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//' || true)

if [ "$status" -eq 124 ]; then
  echo "model: $name: did not finish within ${limit}s" >&2
  exit 1
fi

# Pass runs must reach every cover and find no error
if [ "$mode" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "model: $name: FAILED, see $build/$name.log" >&2
    grep -A3 -E 'error trace for|violated|not hit' "$build/$name.log" | head -20 >&2 || true
    exit 1
  fi
  echo "model: $name: passed, $explored"
  exit 0
fi

# A fail run that finds nothing, or the wrong thing, means the check is blind
if grep -q 'No error found' "$build/$name.log" || [ -z "$explored" ]; then
  echo "model: $name: expected an error report but got none, see $build/$name.log" >&2
  exit 1
fi
if ! grep -q -F "$expected" "$build/$name.log"; then
  echo "model: $name: error report does not mention '$expected', see $build/$name.log" >&2
  exit 1
fi
echo "model: $name: failed as expected ($expected), $explored"
