#!/usr/bin/env bash
# Four-state simulation of rce_top from RTL in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECKS_OUT:-build/checks}/four_state
mkdir -p "$out"

fail() {
  echo "four_state: $1"
  echo "CHECK four_state FAIL not-run 0"
  exit 1
}

# RTL in the order of the design description. A bad case replaces the RTL
# files that define the same modules.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rce_top.json"))["files"]))') \
  || fail "designs/rce_top.json unreadable"
if [[ -n ${CHECK_CASE:-} ]]; then
  for module in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$CHECK_CASE"); do
    rtl=$(for file in $rtl; do grep -q "^module $module\b" "$file" || echo "$file"; done)
  done
  rtl="$rtl $CHECK_CASE"
fi

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  checks/four_state_tb.sv checks/models/ICGx1_ASAP7_75t_R.v \
  tb/rce_tb_fault_pkg.sv tb/models/*.v $rtl \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "Icarus could not compile the design"; }

vvp -n "$out/four_state.vvp" > "$out/four_state.log" 2>&1
grep -v '^VCD\|\$finish' "$out/four_state.log"
grep -q '^CHECK four_state PASS' "$out/four_state.log" && exit 0
grep -q '^CHECK four_state' "$out/four_state.log" || echo "CHECK four_state FAIL not-run 0"
exit 1
