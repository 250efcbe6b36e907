#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh
# Gate-level scan shift simulation of every chain
# ----------------------------------------------------------------------------
#
# scan_shift.sh DATABASE CHAIN_DIR WORK_DIR [EDIT_TCL...]

set -uo pipefail

usage="usage: scan_shift.sh DATABASE CHAIN_DIR WORK_DIR [EDIT_TCL...]"
database=${1:?$usage}
chain_dir=${2:?$usage}
work=${3:?$usage}
shift 3
edits=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
ram_model=$root/tb/models/fakeregfile_128x64.v
time_limit=${SCAN_SHIFT_TIME_LIMIT:-1200}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in openroad iverilog vvp timeout awk sed; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$database" "$chain_dir/chains.txt" "$ram_model" "$cell_dir/empty.v" \
            "$root/scripts/scan_shift_tb.sv" "$root/scripts/scan_shift_netlist.tcl" "${edits[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
shopt -s nullglob
kit_models=("$cell_dir"/asap7sc7p5t_*_RVT_*.v)
[ ${#kit_models[@]} -eq 5 ] || fail "expected 5 RVT model files in $cell_dir, found ${#kit_models[@]}"

rm -rf "$work"
mkdir -p "$work/cells"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

SCAN_DATABASE=$(realpath "$database") \
SCAN_CHAIN_DIR=$(realpath "$chain_dir") \
SCAN_NETLIST=$work/netlist.v \
CHECK_EDIT="$(for edit in "${edits[@]}"; do realpath "$edit"; done)" \
  timeout 600 openroad -no_init -no_splash -exit "$root/scripts/scan_shift_netlist.tcl" \
  > "$work/netlist.log" 2>&1 || fail "openroad could not write the netlist, see $work/netlist.log"
[ -s "$work/netlist.v" ] || fail "no netlist was written"
cat "$work/netlist.log"

# The kit has Verilog for its RVT cells only. LVT and SLVT cells have the
# same functions, so their models are the RVT text under their own names.
for flavour in R L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${kit_models[@]}" "$cell_dir/empty.v" \
    > "$work/cells/asap7_$flavour.v"
done

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# chains.txt has a title line, then index, clock, ports, length and last
# flip-flop of each chain. Each chain_N.txt lists its flip-flops from scan
# input to scan output after one comment line.
awk -v dir="$chain_dir" '
  function fail(message) { print "SCAN SHIFT FAIL: " message > "/dev/stderr"; failed = 1; exit 1 }
  NR == 1 { next }
  NF != 6 || $1 !~ /^[0-9]+$/ || $5 !~ /^[0-9]+$/ { fail("unreadable line in chains.txt: " $0) }
  {
    chain = $1; clock[chain] = $2; length_of[chain] = $5
    if (chain != chains) fail("chains.txt lists chain " chain " out of order")
    if ($5 > longest) longest = $5
    chains++
  }
  END {
    if (failed) exit 1
    if (chains != 9) fail("chains.txt lists " chains " chains, the block has 9 scan ports")
    printf "localparam int CHAINS  = %d;\nlocalparam int LONGEST = %d;\n\n", chains, longest
    print "function automatic int chain_length(int chain);\n  case (chain)"
    for (k = 0; k < chains; k++) printf "    %d: return %d;\n", k, length_of[k]
    print "    default: return 0;\n  endcase\nendfunction\n"
    print "function automatic string chain_clock(int chain);\n  case (chain)"
    for (k = 0; k < chains; k++) printf "    %d: return \"%s\";\n", k, clock[k]
    print "    default: return \"\";\n  endcase\nendfunction\n"
    print "task automatic peek_all(int edges);"
    for (k = 0; k < chains; k++) {
      file = dir "/chain_" k ".txt"
      position = 0
      while ((getline line < file) > 0) {
        if (line ~ /^#/ || line == "") continue
        if (line ~ /[ \t]/) fail("unreadable line in " file ": " line)
        position++
        printf "  peek(%d, %d, dut.\\%s .QN, edges);\n", k, position, line
      }
      close(file)
      if (position != length_of[k]) fail(file " lists " position " flip-flops, chains.txt " length_of[k])
    }
    print "endtask"
  }
' "$chain_dir/chains.txt" > "$work/scan_chains.svh" || fail "the chain order files could not be read"

# A scan flip-flop outside every chain would go unchecked
flops_in_chains=$(grep -c '^  peek(' "$work/scan_chains.svh")
flops_in_netlist=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$work/netlist.v")
echo "scan flip-flops: $flops_in_netlist in the netlist, $flops_in_chains in the chain files"
[ "$flops_in_chains" -eq "$flops_in_netlist" ] || fail "the chain files do not hold every scan flip-flop"

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
     "$root/scripts/scan_shift_tb.sv" "$work/netlist.v" "$work"/cells/asap7_*.v "$ram_model" \
     > "$work/compile.log" 2>&1; then
  grep -iE 'error' "$work/compile.log" | head -20
  fail "iverilog could not compile the netlist, see $work/compile.log"
fi

timeout "$time_limit" vvp -n "$work/scan_shift.vvp" > "$work/scan_shift.log" 2>&1
status=$?
cat "$work/scan_shift.log"

[ $status -ne 124 ] || fail "simulation ran past ${time_limit} s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log" || fail "the chains did not shift as ordered"
