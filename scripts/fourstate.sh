#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fourstate.sh
# Four-state reset simulation of the RTL in Icarus
# ----------------------------------------------------------------------------
#
# fourstate.sh WORK_DIR [RTL_DIR]

set -uo pipefail

work=${1:?usage: fourstate.sh WORK_DIR [RTL_DIR]}
rtl=${2:-rtl}
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
icg_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ram_model=$root/tb/models/fakeregfile_128x64.v
time_limit=${FOURSTATE_TIME_LIMIT:-300}

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$icg_model" "$ram_model" "$root/scripts/fourstate_tb.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done
shopt -s nullglob
sources=("$rtl"/*.sv)
[ ${#sources[@]} -gt 0 ] || fail "no RTL in $rtl"

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# Icarus names the file and line of every construct it cannot parse, so
# those lines are the failure message.
if ! iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" \
     "$root/scripts/fourstate_tb.sv" "${sources[@]}" "$ram_model" "$icg_model" \
     > "$work/compile.log" 2>&1; then
  grep -iE 'error|syntax|sorry' "$work/compile.log" | grep -v 'ifnone with an edge' | head -20
  fail "iverilog could not compile the RTL, see $work/compile.log"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

timeout "$time_limit" vvp -n "$work/fourstate.vvp" > "$work/fourstate.log" 2>&1
status=$?
cat "$work/fourstate.log"

[ $status -ne 124 ] || fail "simulation ran past ${time_limit} s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"

# An RTL assertion that fires is a failure even when no output is unknown.
if grep -q '^ERROR' "$work/fourstate.log"; then
  fail "RTL assertions fired"
fi
grep -q '^FOURSTATE PASS' "$work/fourstate.log" || fail "the bench did not pass"
