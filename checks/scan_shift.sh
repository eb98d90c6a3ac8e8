#!/usr/bin/env bash
# Shift simulation of the netlists through every scan chain (Icarus)
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks}/scan_shift
mkdir -p "$out"

fail() {
  echo "scan_shift: $1"
  echo "CHECK scan_shift FAIL not-run 20"
  exit 1
}

for level in rce_bank rce_top; do
  [[ -f build/$level/chains.txt ]] || fail "no scan chains of $level (build/$level/chains.txt)"
  LEVEL=$level NETLIST=$out/$level.v openroad -no_splash -exit checks/write_netlist.tcl > "$out/$level.log" 2>&1 \
    || fail "no netlist of $level (see $out/$level.log)"
  grep '^NETLIST' "$out/$level.log"
done

NETLISTS="$out/rce_bank.v $out/rce_top.v" MODELS=$out/cells.v \
  yosys -q -l "$out/cells.log" -c checks/cell_models.tcl > /dev/null 2>&1 || fail "no cell models (see $out/cells.log)"

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb checks/scan_shift_tb.sv \
  checks/models/ICGx1_ASAP7_75t_R.v tb/rce_tb_fault_pkg.sv tb/models/*.v "$out/cells.v" "$out/rce_bank.v" "$out/rce_top.v" \
  > "$out/compile.log" 2>&1 || fail "Icarus could not compile the netlists (see $out/compile.log)"

# The longest chain plus 256 compared cycles and some margin
longest=$(awk '!/^#/ && $2 > n { n = $2 } END { print n }' build/rce_bank/chains.txt build/rce_top/chains.txt)
vvp -n "$out/scan_shift.vvp" +cycles=$((longest + 320)) > "$out/shift.log" 2>&1 || fail "the shift simulation stopped (see $out/shift.log)"
python3 checks/scan_shift.py build/rce_bank/chains.txt build/rce_top/chains.txt "$out/shift.log"
