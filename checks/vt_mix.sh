#!/usr/bin/env bash
# SLVT share of the logic cells of each level
set -uo pipefail
cd "$(dirname "$0")/.."
out=${CHECKS_OUT:-build/checks}/vt_mix
mkdir -p "$out"
limit=25

for level in rce_bank rce_top; do
  if ! LEVEL=$level openroad -no_splash -exit checks/vt_mix.tcl > "$out/$level.log" 2>&1 \
     || ! grep -q "^CELLS $level" "$out/$level.log"; then
    echo "vt_mix: no figures for $level (see $out/$level.log)"
    echo "CHECK vt_mix FAIL not-run <=${limit}%"
    exit 1
  fi
  grep '^CELLS' "$out/$level.log"
done

cat "$out"/rce_bank.log "$out"/rce_top.log | awk -v limit=$limit '
  /^CELLS/ { share[$2] = 100 * $5 / ($3 + $4 + $5) }
  END {
    verdict = (share["rce_bank"] <= limit && share["rce_top"] <= limit) ? "PASS" : "FAIL"
    printf "CHECK vt_mix %s bank=%.1f%%,top=%.1f%% <=%d%%\n", verdict, share["rce_bank"], share["rce_top"], limit
    exit verdict != "PASS"
  }'
