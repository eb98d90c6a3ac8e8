#!/usr/bin/env bash
# Standard-cell power of the idle, quarter, full-rate and peak workloads on the netlists
set -uo pipefail
cd "$(dirname "$0")/.."
export THREADS=${THREADS:-4} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks}/power
mkdir -p "$out"
limits="idle<=15%,quarter<=40%"

fail() {
  echo "power: $1"
  echo "CHECK power FAIL not-run $limits"
  exit 1
}

# Netlists and cell models
for level in rce_bank rce_top; do
  LEVEL=$level NETLIST=$out/$level.v openroad -no_splash -exit checks/write_netlist.tcl > "$out/$level.log" 2>&1 \
    || fail "no netlist of $level (see $out/$level.log)"
  grep '^NETLIST' "$out/$level.log"
  declare "${level}_database=$(awk '/^NETLIST/ { print $3 }' "$out/$level.log")"
done
NETLISTS="$out/rce_bank.v $out/rce_top.v" MODELS=$out/cells.v \
  yosys -q -l "$out/cells.log" -c checks/cell_models.tcl > /dev/null 2>&1 || fail "no cell models (see $out/cells.log)"

# Bench on the netlists
# The timer reads activity by cell pin, so the waves hold the ports of every
# cell and macro, names with a leading underscore too.
bench=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rce_top.json"))["bench"]["files"]))') \
  || fail "designs/rce_top.json unreadable"
verilator --binary --timing --trace --trace-underscore --output-split-ctrace 2000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j "$THREADS" -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
  --Mdir "$out/obj" -o power_bench tb/models/*.v "$out/cells.v" checks/models/ICGx1_ASAP7_75t_R.v \
  "$out/rce_bank.v" "$out/rce_top.v" rtl/rce_pkg.sv $bench checks/power_trace.sv \
  ${CHECK_CASE:-} > "$out/build.log" 2>&1 || fail "Verilator could not build the bench on the netlists (see $out/build.log)"

# Each workload runs twice: once whole, for its verdict and its window, and
# once with waves of that window only.
waves=""
for workload in idle quarter fullrate peak; do
  "$out/obj/power_bench" +test=$workload > "$out/$workload.log" 2>&1
  grep -q '^BENCH PASS' "$out/$workload.log" || fail "the $workload run fails on the netlists (see $out/$workload.log)"
  from=$(awk -v name=${workload}_start_ns '$1 == "FIGURE" && $2 == name { print $3 }' "$out/$workload.log")
  to=$(awk -v name=${workload}_end_ns '$1 == "FIGURE" && $2 == name { print $3 }' "$out/$workload.log")
  [[ -n $from && -n $to ]] || fail "no window in the $workload run"
  "$out/obj/power_bench" +test=$workload +trace_file="$out/$workload.vcd" +trace_from_ns=$from +trace_to_ns=$to \
    > "$out/${workload}_waves.log" 2>&1
  grep -q "^FIGURE ${workload}_start_ns $from\$" "$out/${workload}_waves.log" \
    && grep -q "^power_trace: window $from to $to ns written" "$out/${workload}_waves.log" \
    || fail "the $workload run with waves left its window (see $out/${workload}_waves.log)"
  waves="$waves $workload $out/$workload.vcd"
  echo "power: $workload window $from to $to ns"
done

# Power of each level, the bank once for every copy
LEVEL=rce_top DATABASE=$rce_top_database OUT=$out WORKLOAD_WAVES="$waves" SCOPES="rce_tb/dut" \
  openroad -no_splash -exit checks/power.tcl > "$out/power_rce_top.log" 2>&1 || fail "no power of rce_top (see $out/power_rce_top.log)"
LEVEL=rce_bank DATABASE=$rce_bank_database OUT=$out WORKLOAD_WAVES="$waves" SCOPES="rce_tb/dut/u_bank0 rce_tb/dut/u_bank1 rce_tb/dut/u_bank2 rce_tb/dut/u_bank3" \
  openroad -no_splash -exit checks/power.tcl > "$out/power_rce_bank.log" 2>&1 || fail "no power of rce_bank (see $out/power_rce_bank.log)"
cat "$out"/power_rce_top.log "$out"/power_rce_bank.log | grep -E '^(POWER|ANNOTATION)' > "$out/power.txt"
python3 checks/power.py "$out/power.txt"
