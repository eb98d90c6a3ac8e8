#!/usr/bin/env bash
# Bank utilization against 56% and the top's channel widths
set -uo pipefail
cd "$(dirname "$0")/.."
export THREADS=${THREADS:-4} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks}/utilization
mkdir -p "$out"

target=56.0
band=2.0
channel_limit=10.0

fail() {
  echo "utilization: $1"
  echo "CHECK utilization FAIL not-run bank=${target}+-${band}%,channels<=${channel_limit}um"
  exit 1
}

# Routed figures where the level is routed. Before that the placed figures
# of the floorplan check stand in, the bank's projected by its growth to
# routing.
run_level() {
  local level=$1
  if [[ -f build/$level/6_final.odb ]]; then
    LEVEL=$level openroad -no_splash -exit checks/utilization.tcl > "$out/$level.log" 2>&1
  else
    [[ -f build/$level/4_place.odb ]] || fail "no database of $level"
    LEVEL=$level openroad -no_splash -exit flow/check_floorplan.tcl > "$out/$level.log" 2>&1
  fi
}

run_level rce_bank
if line=$(grep -m1 '^UTILIZATION rce_bank' "$out/rce_bank.log"); then
  read -r _ _ bank stage <<< "$line"
elif line=$(grep -m1 -E '^(PASS|FAIL) utilization:' "$out/rce_bank.log"); then
  bank=$(sed -E 's/.* ([0-9.]+)% projected.*/\1/' <<< "$line")
  stage="placed, projected to routing"
else
  fail "no utilization figure of the bank (see $out/rce_bank.log)"
fi

run_level rce_top
if line=$(grep -m1 '^CHANNELS rce_top' "$out/rce_top.log"); then
  read -r _ _ north south _ <<< "$line"
elif line=$(grep -m1 -E '^(PASS|FAIL) top/channels:' "$out/rce_top.log"); then
  read -r north south < <(sed -E 's/.*channels ([-0-9.]+) and ([-0-9.]+) um.*/\1 \2/' <<< "$line")
else
  fail "no channel figures of the top (see $out/rce_top.log)"
fi

echo "utilization: bank $bank% ($stage), channels north $north um and south $south um"
verdict=$(awk -v u="$bank" -v t=$target -v b=$band -v n="$north" -v s="$south" -v c=$channel_limit \
  'BEGIN { ok = (u - t <= b && t - u <= b && n > 0 && n <= c && s > 0 && s <= c); print ok ? "PASS" : "FAIL" }')
echo "CHECK utilization $verdict bank=$bank%,north=${north}um,south=${south}um bank=${target}+-${band}%,channels<=${channel_limit}um"
[[ $verdict == PASS ]]
