#!/usr/bin/env bash
# Share of flops behind clock gates, per level and over the whole design
set -uo pipefail
cd "$(dirname "$0")/.."
out=${CHECKS_OUT:-build/checks}/gated_flops
mkdir -p "$out"
limit=90

for level in rce_bank rce_top; do
  if ! LEVEL=$level openroad -no_splash -exit checks/gated_flops.tcl > "$out/$level.log" 2>&1 \
     || ! grep -q "^FLOPS $level" "$out/$level.log"; then
    echo "gated_flops: no figures for $level (see $out/$level.log)"
    echo "CHECK gated_flops FAIL not-run >=${limit}%"
    exit 1
  fi
  grep -E '^(FLOPS|UNGATED)' "$out/$level.log"
done

# The top counts the four bank copies as blocks, so the design adds them.
cat "$out"/rce_bank.log "$out"/rce_top.log | awk -v limit=$limit '
  /^FLOPS rce_bank/ { bank_flops = $3; bank_gated = $4 }
  /^FLOPS rce_top/ { top_flops = $3; top_gated = $4 }
  END {
    bank = 100 * bank_gated / bank_flops
    top = 100 * top_gated / top_flops
    design = 100 * (top_gated + 4 * bank_gated) / (top_flops + 4 * bank_flops)
    verdict = (bank >= limit && top >= limit && design >= limit) ? "PASS" : "FAIL"
    printf "CHECK gated_flops %s bank=%.1f%%,top=%.1f%%,design=%.1f%% >=%d%%\n", verdict, bank, top, design, limit
    exit verdict != "PASS"
  }'
