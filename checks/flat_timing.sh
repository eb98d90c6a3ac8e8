#!/usr/bin/env bash
# Flat setup, hold and skew of the routed top with its four banks
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks}/flat_timing
mkdir -p "$out"
limits="setup>=0ps,hold>=0ps,skew<=100ps"

fail() {
  echo "flat_timing: $1"
  echo "CHECK flat_timing FAIL not-run $limits"
  exit 1
}

# Routed netlists and each corner's parasitics from the views of both
# levels. A trial
# (FLAT_TIMING_TRIAL=1) takes a level that is not routed yet from its latest
# placed netlist without parasitics and keeps the clocks ideal, to try the
# script, and never passes.
trial=${FLAT_TIMING_TRIAL:-0}
placed=
for level in rce_bank rce_top; do
  netlist=build/$level/views/$level.v
  spef=build/$level/views/${level}_CORNER.spef
  if [[ -f build/$level/6_final.odb && -f $netlist && -f ${spef/CORNER/ss} && -f ${spef/CORNER/ff} ]]; then
    declare "${level}_netlist=$netlist" "${level}_spef=$spef"
  elif [[ $trial == 1 ]]; then
    env -u CHECK_CASE LEVEL=$level NETLIST=$out/$level.v openroad -no_splash -exit checks/write_netlist.tcl \
      > "$out/$level.log" 2>&1 || fail "no netlist of $level (see $out/$level.log)"
    declare "${level}_netlist=$out/$level.v" "${level}_spef="
    placed="$placed $level"
    grep '^NETLIST' "$out/$level.log"
  else
    fail "no routed database of $level (build/$level/6_final.odb with views/$level.v, views/${level}_ss.spef and views/${level}_ff.spef)"
  fi
done

# Setup at SS, hold at SS and FF, in every mode, and skew at both corners in
# functional and shift mode
: > "$out/timing.txt"
for corner in SS FF; do
  suffix=${corner,,}
  for mode in func shift mbist; do
    CORNER=$corner MODE=$mode OUT=$out BANK_NETLIST=$rce_bank_netlist TOP_NETLIST=$rce_top_netlist \
      BANK_SPEF=${rce_bank_spef/CORNER/$suffix} TOP_SPEF=${rce_top_spef/CORNER/$suffix} PROPAGATED=$([[ -z $placed ]] && echo 1 || echo 0) \
      sta -no_splash -exit checks/flat_timing.tcl > "$out/sta_${corner}_$mode.log" 2>&1 \
      || fail "sta stopped at $corner $mode (see $out/sta_${corner}_$mode.log)"
    grep -E '^(TIMING|SKEW)' "$out/sta_${corner}_$mode.log" | tee -a "$out/timing.txt"
  done
done

awk -v placed="$placed" -v limits=$limits '
  /^TIMING/ {
    if ($2 == "SS" && (setup == "" || $4 < setup)) setup = $4
    if (hold == "" || $5 < hold) hold = $5
    runs++
  }
  /^SKEW/ { if ($6 > skew) skew = $6; skews++ }
  END {
    if (runs != 6 || skews != 8) {
      print "flat_timing: incomplete figures"
      print "CHECK flat_timing FAIL not-run " limits
      exit 1
    }
    ok = (setup >= 0 && hold >= 0 && skew <= 100)
    if (placed != "") print "flat_timing: trial, no routed database of" placed
    verdict = (ok && placed == "") ? "PASS" : "FAIL"
    printf "CHECK flat_timing %s setup=%.1fps,hold=%.1fps,skew=%.1fps %s\n", verdict, setup, hold, skew, limits
    exit verdict != "PASS"
  }' "$out/timing.txt"
