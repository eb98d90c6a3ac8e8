#!/usr/bin/env bash
# Macro enables in the idle run, from an RTL simulation of the bench
set -uo pipefail
cd "$(dirname "$0")/.."
out=${CHECKS_OUT:-build/checks}/macro_idle
mkdir -p "$out"

fail() {
  echo "macro_idle: $1"
  echo "CHECK macro_idle FAIL not-run 0"
  exit 1
}

# Design and bench files in the order of the design description. A bad case
# replaces the RTL files that define the same modules.
files=$(python3 -c 'import json; d = json.load(open("designs/rce_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || fail "designs/rce_top.json unreadable"
if [[ -n ${CHECK_CASE:-} ]]; then
  for module in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$CHECK_CASE"); do
    files=$(for file in $files; do grep -q "^module $module\b" "$file" || echo "$file"; done)
  done
  files="$CHECK_CASE $files"
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j "${THREADS:-4}" \
  --Mdir "$out/obj" -o macro_idle tb/models/*.v checks/models/ICGx1_ASAP7_75t_R.v $files \
  checks/macro_idle_monitor.sv > "$out/build.log" 2>&1 || fail "Verilator could not build the bench (see $out/build.log)"

"$out/obj/macro_idle" +test=idle > "$out/idle.log" 2>&1
python3 checks/macro_idle.py "$out/idle.log"
