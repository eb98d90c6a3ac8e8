#!/usr/bin/env bash
# The post-route stage: rounds of repair on extracted parasitics, each
# followed by a detailed route of the changed nets around the kept wires
# (flow/eco_route.tcl). Each later round reads the round before it routed
# and extracted, its new buffers' nets among them; a round with nothing to
# repair ends the stage. The third round repairs setup to a wider margin
# (flow/eco_route.tcl). Writes build/LEVEL/5_3_eco.odb and
# 5_3_eco_timing.rpt, the figures of the last database written.
#
# Three rounds run, and a fourth and fifth only after a round whose routed
# figures miss a target (setup, hold, slew or capacitance) or whose route of
# the changed nets did not end clean, so that flow/eco_tries.tcl routed
# every signal net again: such a route moves every wire, and no figure read
# before it holds. On route-14's top the third round ended so, with setup
# met and two pins over the slew limit, and nothing repaired them. A round
# after a full route repairs slew, capacitance, setup and hold again. If the
# fifth round also routes every net again, the stage fails, since its
# database carries no repair after its last route; a fifth round that
# misses a target once routed is kept, and says so.
#
# A round that has run to its end records the rounds' stamp (.eco_rounds.hash:
# the hash of the stage's inputs other than this driver, since a round runs
# only flow/eco_route.tcl and what it sources) in 5_3_eco_rN.key. When the
# stage is run again on the same stamp, for example after a stop during the
# second round, a round whose key matches is kept and not run again; a round
# that runs again clears the keys of the rounds after it. A later round that
# stops runs once more with the congestion of its global route allowed; if
# it stops again, the stage fails in the first round, and in a later one the
# round before it stays the stage's result only when that round met every
# target once routed and did not route every net again.
# Usage: LEVEL=rce_top THREADS=N flow/eco.sh
set -euo pipefail
out=build/$LEVEL
openroad="openroad -no_splash -exit"
input=$out/5_2_route.odb
report=""
stamp=$(cat $out/.eco_rounds.hash)
last_round=5
full=0
test -n "$stamp"

missed=""
# One round; the second argument 1 runs it with the congestion of its
# incremental global route allowed. Fails when the round stops or writes no
# result.
run_round() {
  rm -f $out/5_3_eco_r$1.none $out/5_3_eco_r$1.odb $out/5_3_eco_r${1}_placed.odb
  ECO_ROUND=$1 ECO_IN=$input ECO_ALLOW_CONGESTION=$2 CORNERS="SS FF" $openroad flow/eco_route.tcl 2>&1 \
    | tee $out/5_3_eco_r$1.log \
    && { [ -f $out/5_3_eco_r$1.none ] || [ -f $out/5_3_eco_r$1.odb ]; }
}

for round in $(seq 1 $last_round); do
  key=$out/5_3_eco_r$round.key
  if [ -f $key ] && [ "$(cat $key)" = "$stamp" ] \
     && { [ -f $out/5_3_eco_r$round.none ] || [ -f $out/5_3_eco_r$round.odb ]; }; then
    echo "eco: round $round kept from an earlier run on the same stamp ($key)"
  else
    for later in $(seq $round $last_round); do
      rm -f $out/5_3_eco_r$later.key
    done
    rm -f $out/5_3_eco_r$round.none $out/5_3_eco_r$round.odb $out/5_3_eco_r${round}_placed.odb
    echo "eco: round $round on $input"
    if ! run_round $round 0; then
      # A round that stops (route-11's and route-16's second rounds
      # stopped in the incremental global route, GRT-0232) runs once more
      # with the congestion allowed, and the detailed route of its changed
      # nets, or of every net (flow/eco_tries.tcl), resolves the overflow.
      # Route-16's stage kept its first round instead, and ended on that
      # round's routed setup and slew misses with no repair after them.
      mv $out/5_3_eco_r$round.log $out/5_3_eco_r${round}_stopped.log
      echo "eco: round $round stopped, see $out/5_3_eco_r${round}_stopped.log; run again with the congestion allowed"
      if ! run_round $round 1; then
        rm -f $out/5_3_eco_r$round.odb $out/5_3_eco_r${round}_placed.odb $out/5_3_eco_r$round.none
        # The first round must finish.
        if [ $round -eq 1 ]; then
          echo "eco: round 1 stopped twice, see $out/5_3_eco_r1.log" >&2
          exit 1
        fi
        if [ $full -eq 1 ] || [ -n "$missed" ]; then
          why="misses $missed once routed"
          [ $full -eq 0 ] || why="routed every net again"
          echo "eco: round $round stopped twice, see $out/5_3_eco_r$round.log; round $((round - 1)) $why and has no repair after it" >&2
          exit 1
        fi
        echo "eco: round $round stopped twice, see $out/5_3_eco_r$round.log; round $((round - 1))'s database, which meets its targets once routed, is kept"
        break
      fi
    fi
    echo "$stamp" > $key
  fi
  if [ -f $out/5_3_eco_r$round.none ]; then
    echo "eco: round $round found nothing to repair"
    [ -n "$report" ] || report=$out/5_3_eco_r${round}_before_repair_timing.rpt
    break
  fi
  input=$out/5_3_eco_r$round.odb
  report=$out/5_3_eco_r${round}_timing.rpt
  full=0
  if grep -q '^eco_tries: routing every signal net again' $out/5_3_eco_r$round.log; then
    full=1
  fi
  if [ $full -eq 1 ] && [ $round -eq $last_round ]; then
    echo "eco: round $round routed every signal net again and no round is left to repair after it" >&2
    exit 1
  fi
  # The round's figures on its routed and extracted database
  figures=$(grep -m 1 "^5_3_eco_r$round: setup WNS" $out/5_3_eco_r$round.log || true)
  pattern='setup WNS (-?[0-9.]+) ns, .* hold ss (-?[0-9.]+) ns, hold ff (-?[0-9.]+) ns, ([0-9]+) slew and ([0-9]+) capacitance'
  if ! [[ $figures =~ $pattern ]]; then
    echo "eco: no routed figures of round $round in $out/5_3_eco_r$round.log" >&2
    exit 1
  fi
  missed=""
  for value in "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" "${BASH_REMATCH[3]}"; do
    [[ $value == -* ]] && missed="timing"
  done
  if [ "${BASH_REMATCH[4]}" != 0 ] || [ "${BASH_REMATCH[5]}" != 0 ]; then
    missed="${missed:+$missed and }slew or capacitance"
  fi
  if [ $full -eq 1 ]; then
    echo "eco: round $round routed every signal net again, so round $((round + 1)) repairs after it"
  elif [ $round -ge 3 ] && [ -n "$missed" ] && [ $round -lt $last_round ]; then
    # A round's route moves the timing of the nets that it changed (route-15's
    # fourth round: +25.2 ps on the estimate, -6.8 ps routed), so a round
    # whose routed figures miss a target is followed by another.
    echo "eco: round $round misses $missed once routed ($figures), so round $((round + 1)) repairs again"
  elif [ $round -ge 3 ]; then
    [ -z "$missed" ] || echo "eco: round $round misses $missed once routed ($figures), and no round is left"
    break
  fi
done

cp $input $out/5_3_eco.odb
cp $report $out/5_3_eco_timing.rpt
echo "eco: 5_3_eco.odb from $input, figures in $report"
