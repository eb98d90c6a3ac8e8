#!/usr/bin/env bash
# Activity of each peak variant in an RTL simulation, under two seeds that must agree
set -uo pipefail
cd "$(dirname "$0")/.."
out=${CHECKS_OUT:-build/checks}/peak_activity
mkdir -p "$out"
variants="short long sector"
seeds="1 2"

fail() {
  echo "peak_activity: $1"
  echo "CHECK peak_activity FAIL not-run 0"
  exit 1
}

# Design and bench files in the order of the design description. A bad case
# is one more top level beside the bench and the monitor.
files=$(python3 -c 'import json; d = json.load(open("designs/rce_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || fail "designs/rce_top.json unreadable"

# Unset variables start random, so the simulator's seed is a second source of draws.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j "${THREADS:-4}" \
  --x-initial unique --x-assign unique \
  --Mdir "$out/obj" -o peak_activity tb/models/*.v checks/models/ICGx1_ASAP7_75t_R.v $files \
  checks/peak_activity_monitor.sv ${CHECK_CASE:-} > "$out/build.log" 2>&1 \
  || fail "Verilator could not build the bench (see $out/build.log)"

# Each variant runs once for each seed, both the bench's and the simulator's
differ=0
for variant in $variants; do
  for seed in $seeds; do
    run=$out/$variant.seed$seed
    "$out/obj/peak_activity" +test=peak +peak_variant=$variant +seed=$seed +verilator+seed+$seed > "$run.log" 2>&1
    grep -q '^BENCH PASS' "$run.log" || fail "the $variant run with seed $seed fails (see $run.log)"
    grep -E '^(FIGURE (cycles|peak_)|ACTIVITY )' "$run.log" > "$run.txt"
    grep -q '^ACTIVITY top ' "$run.txt" || fail "no activity in the $variant run with seed $seed (see $run.log)"
  done
  if ! cmp -s "$out/$variant.seed1.txt" "$out/$variant.seed2.txt"; then
    echo "peak_activity: $variant differs between seeds 1 and 2"
    diff "$out/$variant.seed1.txt" "$out/$variant.seed2.txt" | sed 's/^/peak_activity:   /'
    differ=$((differ + 1))
  fi
done

# Per 1000 cycles; owed is the fills the flash model owes one bank, mean and
# largest; tag counts the four tag macros of u_bank0 together.
printf 'peak_activity: %-8s %8s %6s %6s %6s %10s %6s %6s %6s\n' variant lookups invals fills freads owed tag plru clock
for variant in $variants; do
  awk -v name=$variant '
    $1 == "FIGURE" { figure[$2] = $3 }
    $1 == "ACTIVITY" && $2 == "bank0" { tag = $4; plru = $6; clock = $8 }
    END {
      printf "peak_activity: %-8s %8d %6d %6d %6d %6d/%-3d %6d %6d %6d\n", name, figure["peak_lookups_per_kcycle"],
        figure["peak_invalidates_per_kcycle"], figure["peak_fills_per_kcycle"], figure["peak_freads_per_kcycle"],
        figure["peak_reads_owed"], figure["peak_reads_owed_max"], tag, plru, clock
    }' "$out/$variant.seed1.txt"
done

verdict=PASS
[[ $differ -eq 0 ]] || verdict=FAIL
echo "CHECK peak_activity $verdict $differ 0"
[[ $verdict == PASS ]]
