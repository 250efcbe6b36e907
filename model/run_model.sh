#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_model.sh
# Build and run one Murphi model with rumur
# ----------------------------------------------------------------------------
#
# Usage: run_model.sh RUN_NAME MODEL [CONSTANT=VALUE ...]

set -euo pipefail

run=$1
model=$2
shift 2

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

if ! command -v rumur >/dev/null; then
  echo "FAIL $run: rumur not found (Debian package rumur)" >&2
  exit 1
fi

mkdir -p "$build"
cp "$here/$model.m" "$build/$run.m"

# Constant overrides
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^ *$name *:" "$build/$run.m"; then
    echo "FAIL $run: no constant $name in $model.m" >&2
    exit 1
  fi
  sed -Ei "s/^( *$name *: *)[^;]+;/\1$value;/" "$build/$run.m"
done

# Verifier
rumur --threads "$threads" --output "$build/$run.c" "$build/$run.m"
cc -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread

# Exhaustive run
start=$(date +%s%N)
status=0
timeout "$time_limit" "$build/$run" > "$build/$run.log" 2>&1 || status=$?
elapsed=$(( ($(date +%s%N) - start) / 1000000 ))

if [ "$status" -eq 124 ]; then
  echo "FAIL $run: over $time_limit s, cut the model down" >&2
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$run.log"; then
  grep -A3 "error trace for" "$build/$run.log" >&2 || tail -20 "$build/$run.log" >&2
  echo "FAIL $run: see $build/$run.log" >&2
  exit 1
fi
states=$(awk '/ states, .* rules fired/ {count = $1} END {print count}' "$build/$run.log")
printf 'PASS %-22s %9s states %7d.%03d s\n' "$run" "$states" $((elapsed / 1000)) $((elapsed % 1000))
