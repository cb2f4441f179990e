#!/bin/bash
# Armyworm ECO physical run

set -u
set -o pipefail
if [ $# -lt 4 ]; then
  echo "usage: $0 EDITED_ODB NETS_CHANGED OUT_DIR THREADS [FIRST_STEP]" >&2
  echo "steps: place guides grepair route repair clear antenna fill finish gds timing picture" >&2
  exit 2
fi
edited=$(realpath "$1")
nets=$(realpath "$2")
out=$(realpath -m "$3")
threads=$4
first=${5:-place}
here=$(dirname "$(realpath "$0")")
root=$(dirname "$(dirname "$here")")
if [ -z "${ECO_START:-}" ]; then
  echo "eco: FAIL: set ECO_START to the release database" >&2
  exit 2
fi
start=$ECO_START
steps="place guides grepair route repair clear antenna fill finish gds timing picture"
case " $steps " in
  *" $first "*) ;;
  *) echo "eco: FAIL: unknown step $first" >&2; exit 2 ;;
esac
for path in "$edited" "$nets" "$start" "${start%.odb}.sdc" "${start%.odb}.def"; do
  if [ ! -f "$path" ]; then
    echo "eco: FAIL: $path does not exist" >&2
    exit 1
  fi
done
mkdir -p "$out/logs" "$out/reports"

fail() {
  echo "eco: FAIL: $*"
  exit 1
}

# Take the flow's settings from ORFS
orfs="make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$out/orfs \
  RESULTS_DIR=$out LOG_DIR=$out/logs REPORTS_DIR=$out/reports NUM_CORES=$threads"
$orfs vars > "$out/logs/vars.log" 2>&1 || fail "could not list the ORFS variables"
# vars.sh holds two names that bash cannot export (a make variable and a
# cell pattern), and their errors are dropped since no step reads them
set -a
# shellcheck disable=SC1091
source "$out/orfs/objects/ihp-sg13g2/armyworm/base/vars.sh" 2>/dev/null
set +a
[ -n "${FILL_CELLS:-}" ] && [ -n "${RCX_RULES:-}" ] || fail "vars.sh lacks FILL_CELLS or RCX_RULES"
export SCRIPTS_DIR=$FLOW_HOME/scripts
export ECO_START=$start ECO_EDITED=$edited ECO_NETS=$nets ECO_OUT=$out
openroad_command="openroad -exit -no_init -threads $threads"
openroad_python="openroad -python -exit"
cp "${start%.odb}.sdc" "$out/6_final.sdc"
echo "run of $(date -u +%FT%TZ) from $first" >> "$out/reports/eco1_times.txt"

# Run a step with its log and wall time
run_step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  echo "eco: $name: $*"
  "$@" 2>&1 | tee "$out/logs/eco1_$name.log"
  local status=$?
  local seconds=$(( $(date +%s) - begin ))
  echo "$name $seconds s, status $status" >> "$out/reports/eco1_times.txt"
  echo "eco: $name took $seconds s"
  [ $status -eq 0 ] || fail "step $name stopped with status $status (log $out/logs/eco1_$name.log)"
}

after() {
  local position
  position=$(echo " $steps " | sed "s/ $1 .*//" | wc -w)
  local first_position
  first_position=$(echo " $steps " | sed "s/ $first .*//" | wc -w)
  [ "$position" -ge "$first_position" ]
}

klayout_command="klayout -n sg13g2 -zz"
export PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# Hold repair passes go round the whole run again from placement
for pass in 1 2; do
  if after place; then
    run_step place $openroad_command "$here/place_legalize.tcl"
    CHECK_ODB=$out/eco1_placed.odb run_step frozen_placed $openroad_command "$here/place_frozen.tcl"
  fi
  if after guides; then
    ECO_WIRES_ODB=$out/eco1_placed.odb ECO_WIRES_OUT=$out/eco1_route_wires.txt \
      run_step wires $openroad_python "$here/route_wires.py"
    ECO_GUIDE_MODE=route ECO_GUIDE_ODB=$out/eco1_placed.odb ECO_GUIDE_NETS=$out/eco1_routed_nets.txt \
      ECO_GUIDE_WIRES=$out/eco1_route_wires.txt ECO_GUIDE_FILE=$out/eco1_route_guides.txt \
      run_step guides $openroad_command "$here/route_guides.tcl"
  fi
  # Repair the new nets on the guides, route every listed net and the repair's
  # nets globally again together, and route them in detail
  # With guides of their own for the repair's nets alone, made while the other
  # listed nets had no wire and no guide in the way, the router stood at 4,798
  # violations after four iterations (run r31); with every net routed
  # globally together, at 1,034 (trial t42).
  if after grepair; then
    run_step grepair $openroad_command "$here/route_grepair.tcl"
    ECO_WIRES_ODB=$out/eco1_grepaired.odb ECO_WIRES_OUT=$out/eco1_grepair_wires.txt \
      run_step grepair_wires $openroad_python "$here/route_wires.py"
    ECO_GUIDE_MODE=list ECO_GUIDE_ODB=$out/eco1_grepaired.odb ECO_GUIDE_NETS=$out/eco1_grepair_all_nets.txt \
      ECO_GUIDE_WIRES=$out/eco1_grepair_wires.txt ECO_GUIDE_FILE=$out/eco1_grepair_guides.txt \
      run_step grepair_guides $openroad_command "$here/route_guides.tcl"
  fi
  if after route; then
    ECO_FROM=route ECO_DETAIL_IN=$out/eco1_grepaired.odb ECO_DETAIL_NETS=$out/eco1_grepair_all_nets.txt \
      ECO_DETAIL_GUIDES=$out/eco1_grepair_guides.txt run_step route $openroad_command "$here/route_eco.tcl"
  fi
  # Repair the new nets on the routed extraction, then route the nets it changed
  if after repair; then
    run_step repair_extract $openroad_command "$here/route_extract.tcl"
    run_step repair $openroad_command "$here/route_repair.tcl"
  fi
  if after repair && [ ! -s "$out/eco1_repair_nets.txt" ]; then
    echo "eco: the repair changed no net"
    cp "$out/eco1_repair_edit.odb" "$out/eco1_repaired.odb"
    cp "$out/reports/eco1_route_drc.rpt" "$out/reports/eco1_repair_drc.rpt"
  elif after repair; then
    ECO_WIRES_ODB=$out/eco1_repair_edit.odb ECO_WIRES_OUT=$out/eco1_repair_wires.txt \
      run_step repair_wires $openroad_python "$here/route_wires.py"
    ECO_GUIDE_MODE=list ECO_GUIDE_ODB=$out/eco1_repair_edit.odb ECO_GUIDE_NETS=$out/eco1_repair_nets.txt \
      ECO_GUIDE_WIRES=$out/eco1_repair_wires.txt ECO_GUIDE_FILE=$out/eco1_repair_guides.txt \
      run_step repair_guides $openroad_command "$here/route_guides.tcl"
    ECO_FROM=route \
      ECO_DETAIL_IN=$out/eco1_repair_edit.odb ECO_DETAIL_NETS=$out/eco1_repair_nets.txt \
      ECO_DETAIL_GUIDES=$out/eco1_repair_guides.txt ECO_DETAIL_OUT=$out/eco1_repaired.odb \
      ECO_DETAIL_REPORT=eco1_repair_drc.rpt run_step repair_route $openroad_command "$here/route_eco.tcl"
  fi
  if after clear; then
    ECO_FROM=clear run_step clear $openroad_command "$here/route_eco.tcl"
  fi
  if after antenna; then
    ECO_FROM=antenna run_step antenna $openroad_command "$here/route_eco.tcl"
  fi
  if after fill; then
    run_step fill $openroad_command "$here/route_fill.tcl"
  fi
  if after finish; then
    run_step finish $openroad_command "$here/finish_write.tcl"
    CHECK_ODB=$out/6_final.odb run_step frozen_final $openroad_command "$here/place_frozen.tcl"
    run_step rerouted python3 "$here/finish_rerouted.py" --start "${start%.odb}.def" --final "$out/6_final.def" \
      --report "$out/reports/eco1_rerouted.rpt"
  fi
  if after gds; then
    rm -f "$out/6_1_merged.gds" "$out/6_final.gds"
    run_step merge $orfs do-klayout_tech do-klayout do-gds-merged
    run_step seal_fill $klayout_command -r "$root/flow/seal_fill.py" -rd input="$out/6_1_merged.gds" \
      -rd output="$out/6_final.gds" -rd top=armyworm -rd report="$out/reports/6_fill_density.rpt"
  fi
  if after timing; then
    run_step extract $openroad_command "$here/timing_extract.tcl"
    # A hold miss through the new cells leaves eco1_hold.odb with delay cells
    # on the new nets, and the run starts again from placement on it
    rm -f "$out/eco1_hold.odb"
    for corner in slow fast; do
      ECO_CORNER=$corner run_step "timing_$corner" $openroad_command "$here/timing_report.tcl"
      [ -f "$out/eco1_hold.odb" ] && break
    done
    if [ -f "$out/eco1_hold.odb" ]; then
      [ $pass -eq 1 ] || fail "hold misses left after the second pass"
      echo "eco: hold delay cells added, placing and routing again"
      cp "$out/eco1_hold.odb" "$out/eco1_hold_edited.odb"
      export ECO_EDITED=$out/eco1_hold_edited.odb
      first=place
      continue
    fi
  fi
  break
done

if after picture; then
  run_step picture $klayout_command -r "$here/finish_picture.py" -rd input="$out/6_final.gds" \
    -rd output="$out/change.png" -rd window="$(cat "$out/eco1_window.txt")" -rd boxes="$out/eco1_new_boxes.txt"
fi

echo "eco: step times"
cat "$out/reports/eco1_times.txt"
echo "eco: done, results in $out"
