#!/bin/bash
# Armyworm ECO rounds

set -u
openroad_command=$1
eco_script=$2
check_script=$3
results=$4
reports=$5
limit=${ECO_ROUND_LIMIT:?set ECO_ROUND_LIMIT}

run() {
  echo "[eco] running: $*"
  env "$@"
}

# Extract the route stage's database
base=5_route_base
run ECO_STEP=extract ECO_BASE=$base $openroad_command "$eco_script" || exit 1

# Repair, route and judge until the extraction shows no miss
round=1
while true; do
  run ECO_ROUND=$round ECO_BASE=$base $openroad_command "$eco_script" || exit 1
  run CHECK_DRC="$reports/5_eco_drc.rpt" $openroad_command "$check_script" || exit 1
  cp "$results/5_route.odb" "$results/5_route_eco$round.odb" || exit 1
  cp "$reports/5_eco_drc.rpt" "$reports/5_eco${round}_drc.rpt" || exit 1
  base=5_route_eco$round
  run ECO_STEP=extract ECO_BASE=$base $openroad_command "$eco_script" || exit 1
  run ECO_STEP=judge ECO_BASE=$base $openroad_command "$eco_script"
  status=$?
  if [ $status -eq 0 ]; then
    echo "[eco] round $round leaves no setup, hold, slew, capacitance, fanout or SRAM clock lead miss on its extraction"
    # The rounds do not move the port registers' clocks, so a port budget
    # miss stops the stage
    for corner in slow fast; do
      run ECO_STEP=ports ECO_CORNER=$corner ECO_BASE=$base $openroad_command "$eco_script"
      status=$?
      if [ $status -eq 4 ]; then
        echo "[eco] FAIL: round $round leaves a clk_core port budget miss at the $corner corner, which the rounds do not repair"
        exit 1
      fi
      if [ $status -ne 0 ]; then
        echo "[eco] FAIL: the port budget step of round $round stopped with status $status"
        exit 1
      fi
      cp "$results/${base}_$corner.spef" "$results/5_route_eco_$corner.spef" || exit 1
    done
    exit 0
  fi
  if [ $status -ne 3 ]; then
    echo "[eco] FAIL: the judge of round $round stopped with status $status"
    exit 1
  fi
  if [ $round -ge $limit ]; then
    echo "[eco] FAIL: misses left after round $round, the last that ECO_ROUND_LIMIT allows"
    exit 1
  fi
  round=$((round + 1))
done
