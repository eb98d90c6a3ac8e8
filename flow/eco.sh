#!/usr/bin/env bash
# The post-route stage: rounds of repair on extracted parasitics, each
# followed by a detailed route of the changed nets around the kept wires
# (flow/eco_route.tcl). Each later round reads the round before it routed
# and extracted, its new buffers' nets among them; a round with nothing to
# repair ends the stage. The third round repairs setup to a wider margin
# (flow/eco_route.tcl). Writes build/LEVEL/5_3_eco.odb and
# 5_3_eco_timing.rpt, the figures of the last database written.
#
# Three rounds run, and a fourth and fifth only after a round whose route
# of the changed nets did not end clean, so that flow/eco_tries.tcl routed
# every signal net again: such a route moves every wire, and no figure read
# before it holds. On route-14's top the third round ended so, with setup
# met and two pins over the slew limit, and nothing repaired them. A round
# after a full route repairs slew, capacitance, setup and hold again. If the
# fifth round also routes every net again, the stage fails, since its
# database carries no repair after its last route.
#
# A round that has run to its end records the rounds' stamp (.eco_rounds.hash:
# the hash of the stage's inputs other than this driver, since a round runs
# only flow/eco_route.tcl and what it sources) in 5_3_eco_rN.key. When the
# stage is run again on the same stamp, for example after a stop during the
# second round, a round whose key matches is kept and not run again; a round
# that runs again clears the keys of the rounds after it. A later round that
# stops leaves the round before it as the stage's result, and says so.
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
    if ! ECO_ROUND=$round ECO_IN=$input CORNERS="SS FF" $openroad flow/eco_route.tcl 2>&1 \
         | tee $out/5_3_eco_r$round.log \
       || ! { [ -f $out/5_3_eco_r$round.none ] || [ -f $out/5_3_eco_r$round.odb ]; }; then
      # A later round that stops (route-11's second round stopped in global
      # route, GRT-0232) leaves the earlier round's routed database, which
      # was complete, as the stage's result; the first round must finish.
      if [ $round -eq 1 ]; then
        echo "eco: round 1 stopped, see $out/5_3_eco_r1.log" >&2
        exit 1
      fi
      rm -f $out/5_3_eco_r$round.odb $out/5_3_eco_r${round}_placed.odb $out/5_3_eco_r$round.none
      if [ $full -eq 1 ]; then
        echo "eco: round $round stopped, see $out/5_3_eco_r$round.log; round $((round - 1)) routed every net again and has no repair after it" >&2
        exit 1
      fi
      echo "eco: round $round stopped, see $out/5_3_eco_r$round.log; round $((round - 1))'s database is kept"
      break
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
  if [ $full -eq 1 ]; then
    echo "eco: round $round routed every signal net again, so round $((round + 1)) repairs after it"
  elif [ $round -ge 3 ]; then
    break
  fi
done

cp $input $out/5_3_eco.odb
cp $report $out/5_3_eco_timing.rpt
echo "eco: 5_3_eco.odb from $input, figures in $report"
