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
round=1
resume=${ECO_RESUME_ROUND:-}
if [ -z "$resume" ]; then
  run ECO_STEP=extract ECO_BASE=$base $openroad_command "$eco_script" || exit 1
fi

# Repair, route and judge until the extraction shows no miss
# ECO_RESUME_ROUND=N judges round N's saved database and extraction again,
# from an earlier start of this stage on the same route database.
while true; do
  if [ -n "$resume" ]; then
    round=$resume
    resume=
    base=5_route_eco$round
    for file in "$results/$base.odb" "$results/${base}_slow.spef" "$results/${base}_fast.spef"; do
      [ -f "$file" ] || { echo "[eco] FAIL: no $file to resume round $round from"; exit 1; }
    done
    echo "[eco] resuming at round $round's saved database"
    cp "$results/$base.odb" "$results/5_route.odb" || exit 1
  else
    run ECO_ROUND=$round ECO_BASE=$base $openroad_command "$eco_script" || exit 1
    run CHECK_DRC="$reports/5_eco_drc.rpt" $openroad_command "$check_script" || exit 1
    cp "$results/5_route.odb" "$results/5_route_eco$round.odb" || exit 1
    cp "$reports/5_eco_drc.rpt" "$reports/5_eco${round}_drc.rpt" || exit 1
    base=5_route_eco$round
    run ECO_STEP=extract ECO_BASE=$base $openroad_command "$eco_script" || exit 1
  fi
  run ECO_STEP=judge ECO_BASE=$base $openroad_command "$eco_script"
  status=$?

  # Go on from the last round with SRAM clock lead misses alone
  # The clock tree check of the layout then reports them.
  if [ $status -eq 5 ] && [ $round -ge $limit ]; then
    echo "[eco] MISS: round $round, the last that ECO_ROUND_LIMIT allows, leaves SRAM clock lead misses; the layout goes on, and the clock tree check reports them"
    status=0
  fi
  if [ $status -eq 0 ]; then
    echo "[eco] round $round leaves no setup, hold, slew, capacitance or fanout miss on its extraction"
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
  if [ $status -ne 3 ] && [ $status -ne 5 ]; then
    echo "[eco] FAIL: the judge of round $round stopped with status $status"
    exit 1
  fi
  if [ $round -ge $limit ]; then
    echo "[eco] FAIL: misses left after round $round, the last that ECO_ROUND_LIMIT allows"
    exit 1
  fi
  round=$((round + 1))
done
