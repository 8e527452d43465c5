#!/bin/bash
# Hand-off views of the block

set -uo pipefail

usage() {
  echo "usage: scripts/views_build.sh [--top DIR] [--slice DIR] [--confirm DIR] [--out DIR] [--run NAME]" >&2
  exit 2
}

top=build/sav_top
slice=build/sav_slice
confirm=build/sav_confirm
out=build/views
run=views-1
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --top) top=$2 ;;
    --slice) slice=$2 ;;
    --confirm) confirm=$2 ;;
    --out) out=$2 ;;
    --run) run=$2 ;;
    *) usage ;;
  esac
  shift 2
done

cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_DIR=${LIB_DIR:-$PWD/build/lib}
python=${PYTHON_EXE:-python3}
start=$(date +%s)

# Stop a build that cannot finish
die() {
  echo "views_build: FAIL: $*"
  exit 2
}

case $(basename "$out") in
  views*) ;;
  *) die "the output folder $out is not named views" ;;
esac

# Find every input
corners="SS TT FF"
modes="func shift"
files=("$top/6_final.gds" "$top/sav_top.lef" views/thermal_sensor.lef)
for level in sav_top sav_slice sav_confirm; do
  case $level in
    sav_top) dir=$top ;;
    sav_slice) dir=$slice ;;
    sav_confirm) dir=$confirm ;;
  esac
  files+=("$dir/6_final.v" "$dir/6_final.spef")
done
files+=("$slice/6_final.gds" "$confirm/6_final.gds")
for corner in $corners; do
  lower=${corner,,}
  files+=("$top/sav_top_$lower.lib" "views/thermal_sensor_$lower.lib")
done
for mode in $modes; do
  files+=("constraints/sav_top.$mode.sdc")
done
for file in "${files[@]}"; do
  [ -s "$file" ] || die "no $file"
done
ls "$LIB_DIR"/asap7sc7p5t_SEQ_*_nldm_*.lib > /dev/null 2>&1 || die "no Liberty in $LIB_DIR (run make libs)"
$python -c "import klayout.db" 2> /dev/null || die "$python has no klayout module"

rm -rf "$out"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc/project,work/lib,work/flat}
echo "views_build: run $run, top $top, slice $slice, confirm $confirm, views in $out"

# Copy the GDS after checking its partitions and black boxes
echo "views_build: GDS"
$python scripts/views_gds.py --gds "$top/6_final.gds" --partition "sav_slice=$slice/6_final.gds" \
  --partition "sav_confirm=$confirm/6_final.gds" --out "$out/gds/sav_top.gds" --summary "$out/work/gds.txt" ||
  die "no GDS"

# Keep the abstract's supply pins on the M7 straps
echo "views_build: LEF"
$python scripts/views_lef.py --lef "$top/sav_top.lef" --run "$run" --out "$out/lef/sav_top.lef" || die "no LEF"

# Copy each level's netlist without fill and taps, and its parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
echo "views_build: netlists and parasitics"
for level in sav_top sav_slice sav_confirm; do
  case $level in
    sav_top) dir=$top ;;
    sav_slice) dir=$slice ;;
    sav_confirm) dir=$confirm ;;
  esac
  grep -vE '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* \S+ \(\);$' "$dir/6_final.v" > "$out/netlist/$level.v" ||
    die "cannot copy $dir/6_final.v"
  cp "$dir/6_final.spef" "$out/spef/$level.spef" || die "cannot copy $dir/6_final.spef"
  echo "views_build: $level netlist, $(grep -c '^\*D_NET' "$out/spef/$level.spef") nets with parasitics"
done
for mode in $modes; do
  cp "constraints/sav_top.$mode.sdc" "$out/sdc/project/sav_top.$mode.sdc"
done

# Add the sensor's views, which the netlist needs
cp views/thermal_sensor.lef "$out/lef/"
for corner in $corners; do
  cp "views/thermal_sensor_${corner,,}.lib" "$out/lib/"
done

# Mend the clock gate's falling arc as the flat checks do
# Its condition on ENA and SE disables the default arc of a gate that is
# held open, so no rising edge would pass in shift mode.
for lib in "$LIB_DIR"/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib; do
  perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$lib" > "$out/work/lib/$(basename "$lib")" ||
    die "cannot copy $lib"
done

# Time the netlist flat under the project's constraints
# Each mode and corner gives the clock arrivals and the port budgets'
# reference registers, and the slacks that the hand-off constraints must
# reproduce.
for mode in $modes; do
  for corner in $corners; do
    echo "views_build: $mode $corner under constraints/sav_top.$mode.sdc"
    log=$out/work/flat/$mode.$corner.project.log
    env MODE=$mode CORNER=$corner WORK=$out/work/flat VIEWS_DIR=$out SDC=constraints/sav_top.$mode.sdc \
      SDC_KIND=project SEQ_DIR=$out/work/lib sta -no_init -no_splash -threads 2 -exit scripts/views_flat.tcl > "$log" 2>&1
    status=$?
    grep '^views_flat:' "$log"
    if [ $status -ne 0 ] || ! grep -q "^views_flat: $mode.$corner.project done" "$log"; then
      die "$mode $corner stopped before its end (status $status), see $log"
    fi
  done
done

# Write the hand-off constraints of each mode
references=$out/work/references.txt
: > "$references"
for mode in $modes; do
  for corner in $corners; do
    awk -F'\t' -v corner=$corner -v mode=$mode '$1 == "reference" {print corner "\t" $2 "\t" $3 "\t" $4 "\t" $5 "\t" mode}' \
      "$out/work/flat/$mode.$corner.project.txt" >> "$references"
  done
done
for mode in $modes; do
  $python scripts/views_sdc.py --mode $mode --sdc constraints/sav_top.$mode.sdc --references "$references" \
    --run "$run" --out "$out/sdc/sav_top.$mode.sdc" || die "no hand-off constraints of $mode"
done

# Tabulate the clock insertion and set the models' tree arcs
liberty=()
for corner in $corners; do
  lower=${corner,,}
  liberty+=(--liberty "$corner=$top/sav_top_$lower.lib=$out/lib/sav_top_$lower.lib")
done
$python scripts/views_clock.py --arrivals "$out/work/flat" --run "$run" --table "$out/clock_insertion.rst" \
  "${liberty[@]}" || die "no clock table or Liberty"

# List the views with their checksums
(
  cd "$out"
  find gds lef lib netlist spef sdc clock_insertion.rst -type f | sort | xargs md5sum
) > "$out/manifest.txt" || die "cannot list the views"
elapsed=$(( $(date +%s) - start ))
echo "views_build: views of run $run written to $out in ${elapsed} s"
