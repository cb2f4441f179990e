#!/bin/bash
# Armyworm-BF revision 2 ECO

set -euo pipefail
usage="usage: run.sh --src SRC --start RESULTS --work WORK --out OUT --threads N"
while [ $# -gt 0 ]; do
  case $1 in
    --src) src=$2 ;;
    --start) start=$2 ;;
    --work) work=$2 ;;
    --out) out=$2 ;;
    --threads) threads=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
for name in src start work out threads; do
  [ -n "${!name:-}" ] || { echo "$usage" >&2; exit 2; }
done
here=$(dirname "$(realpath "$0")")
root=$(dirname "$(dirname "$here")")
cd "$root"
case "$work$out" in
  /*) ;;
  *) echo "eco1: FAIL: give --work and --out as absolute paths"; exit 2 ;;
esac
mkdir -p "$work/stamps" "$out"
for file in 6_final.odb 6_final.sdc 6_final.def 1_2_yosys.v armyworm.chains; do
  [ -s "$start/$file" ] || { echo "eco1: FAIL: $start/$file does not exist"; exit 1; }
done
[ -d "$src/rtl" ] || { echo "eco1: FAIL: no patched copy in $src"; exit 1; }

# Hash the content of a step's inputs, folders included, with its command
signature() {
  local path
  for path in "$@"; do
    if [ -d "$path" ]; then
      find "$path" -type f -print0 | sort -z | xargs -0 sha256sum
    else
      sha256sum "$path"
    fi
  done | sed "s| $root/| |" | sha256sum | cut -d' ' -f1
}

# Run a step unless its stamp matches its inputs
step() {
  local name=$1 inputs=$2
  shift 2
  local hash
  # shellcheck disable=SC2086
  hash=$(echo "$* threads=$threads $(signature $inputs)" | sha256sum | cut -d' ' -f1)
  if [ -f "$work/stamps/$name" ] && [ "$(cat "$work/stamps/$name")" = "$hash" ]; then
    echo "eco1: $name is up to date"
    return 0
  fi
  rm -f "$work/stamps/$name"
  echo "eco1: $name: $*"
  local begin=$SECONDS
  "$@"
  echo "$hash" > "$work/stamps/$name"
  echo "eco1: $name took $(( SECONDS - begin )) s"
}

# Synthesize the patched RTL and bring its changes into the start database
logic=$work/logic
step logic "$start/6_final.odb $start/1_2_yosys.v $start/armyworm.chains $src/rtl eco/rtl.patch eco/make_copy.py
  flow/config.mk $here/run.py $here/netlist.py $here/compare.py $here/plan.py $here/import_cones.tcl
  scripts/scan_chains_check.tcl" \
  python3 "$here/run.py" --release "$start" --patch eco/rtl.patch --build "${logic#$root/}"
edited=$logic/out
for file in 1_edited.odb changed_nets.txt armyworm.chains summary.txt; do
  [ -s "$edited/$file" ] || { echo "eco1: FAIL: the logic step left no $file"; exit 1; }
done

# Place the new cells, route their nets and write the final database and GDS
phys_scripts=$(ls "$here"/eco_* "$here"/place_* "$here"/route_* "$here"/finish_* "$here"/timing_*)
step phys "$edited $phys_scripts flow/seal_fill.py flow/config.mk constraints" \
  env ECO_START="$start/6_final.odb" bash "$here/place_route_finish.sh" "$edited/1_edited.odb" \
  "$edited/changed_nets.txt" "$out" "$threads"
cp "$edited/armyworm.chains" "$out/armyworm.chains"
for file in 6_final.odb 6_final.gds 6_final.v armyworm.chains; do
  [ -s "$out/$file" ] || { echo "eco1: FAIL: the ECO left no $file in $out"; exit 1; }
done
cat "$edited/summary.txt"
echo "eco1: revision 2 layout in $out"
