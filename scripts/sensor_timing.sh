#!/bin/bash
# Thermal sensor interface timing, flat

set -uo pipefail

usage() {
  echo "usage: scripts/sensor_timing.sh [--slice DIR] [--confirm DIR] [--top DIR] [--top-netlist FILE] [--top-spef FILE]" >&2
  echo "         [--extra-sdc FILE] [--views DIR] [--modes LIST] [--corners LIST] [--work DIR]" >&2
  exit 2
}

slice=build/signoff/sav_slice
confirm=build/signoff/sav_confirm
top=build/signoff/sav_top
top_netlist=
top_spef=
extra_sdc=
views=views
modes="func shift"
corners="SS FF"
work=build/checks/sensor_timing
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --slice) slice=$2 ;;
    --confirm) confirm=$2 ;;
    --top) top=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --extra-sdc) extra_sdc=$2 ;;
    --views) views=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --work) work=$2 ;;
    *) usage ;;
  esac
  shift 2
done

cd "$(dirname "$0")/.."
repository=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_DIR=${LIB_DIR:-$PWD/build/lib}
python=${PYTHON_EXE:-python3}
clock=ring_clk
start=$(date +%s)

# Stop a run that cannot reach its verdict
# Status 2 keeps it apart from a run that found a fault.
die() {
  echo "sensor_timing: FAIL: $*"
  exit 2
}

for corner in $corners; do
  case $corner in
    SS|TT|FF) ;;
    *) die "unknown corner $corner" ;;
  esac
done
for mode in $modes; do
  [ -f "constraints/sav_top.$mode.sdc" ] || die "no constraints/sav_top.$mode.sdc"
done

# Find each level's netlist and parasitics, and the sensor's views
top_netlist=${top_netlist:-$top/layout/final.v}
files=("$slice/layout/final.v" "$confirm/layout/final.v" "$top_netlist")
for corner in $corners; do
  files+=("$slice/parasitics/$corner.spef" "$confirm/parasitics/$corner.spef" "${top_spef:-$top/parasitics/$corner.spef}")
done
[ -z "$extra_sdc" ] || files+=("$extra_sdc")
for file in "${files[@]}"; do
  [ -s "$file" ] || die "no $file"
done
[ -d "$views" ] || die "no views folder $views"
ls "$LIB_DIR"/asap7sc7p5t_SEQ_*_nldm_*.lib > /dev/null 2>&1 || die "no Liberty in $LIB_DIR (run make libs)"

# Clear this check's own files from the work folder
mkdir -p "$work" || die "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/lib" "$work/run"
rm -f "$work"/*.txt "$work"/*.log "$work"/*.rpt
mkdir -p "$work/lib" "$work/run"
echo "sensor_timing: slice $slice, confirm $confirm, top $top_netlist, views $views, work in $work"

# Check the figures of every Liberty view against the specification
"$python" scripts/sensor_timing.py "$views"/thermal_sensor_{ss,tt,ff}.lib > "$work/views.txt"
views_status=$?
cat "$work/views.txt"
[ $views_status -le 1 ] || die "a view of the sensor cannot be read"

# Mend the clock gate's falling arc as the flat timing does
for corner in $corners; do
  for lib in "$LIB_DIR"/asap7sc7p5t_SEQ_*VT_${corner}_nldm_*.lib; do
    perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$lib" > "$work/lib/$(basename "$lib")" ||
      die "cannot copy $lib"
  done
done

# Run the sessions in a folder of links
# The flat timing's loader reads views/ and constraints/ from the current
# folder, so the links name the views to time.
ln -s "$(realpath "$views")" "$work/run/views"
ln -s "$repository/constraints" "$work/run/constraints"
absolute() {
  [ -z "$1" ] || realpath "$1"
}
sdc_path=$(absolute "$extra_sdc")
slice_path=$(absolute "$slice")
confirm_path=$(absolute "$confirm")
netlist_path=$(absolute "$top_netlist")
export LIB_DIR=$(absolute "$LIB_DIR") PLATFORM_DIR=$(absolute "$PLATFORM_DIR")

# Time each mode and corner in a session of its own
for mode in $modes; do
  for corner in $corners; do
    echo "sensor_timing: $mode $corner started"
    spef=$(absolute "${top_spef:-$top/parasitics/$corner.spef}")
    (cd "$work/run" && env MODE=$mode CORNER=$corner WORK=$work SEQ_DIR=$work/lib REPOSITORY=$repository \
      EXTRA_SDC=$sdc_path SLICE_NETLIST=$slice_path/layout/final.v CONFIRM_NETLIST=$confirm_path/layout/final.v \
      TOP_NETLIST=$netlist_path SLICE_SPEF=$slice_path/parasitics/$corner.spef \
      CONFIRM_SPEF=$confirm_path/parasitics/$corner.spef TOP_SPEF=$spef \
      sta -no_init -no_splash -threads 2 -exit "$repository/scripts/sensor_timing.tcl") > "$work/$mode.$corner.log" 2>&1
    status=$?
    grep '^sensor_timing:' "$work/$mode.$corner.log"
    if [ $status -ne 0 ] || ! grep -q "^sensor_timing: $mode $corner done" "$work/$mode.$corner.log"; then
      die "$mode $corner stopped before its end (status $status), see $work/$mode.$corner.log"
    fi
  done
done

# Collect the pins into one table and judge them
# Every pin needs a path at each check, timed from and to ring_clk, with a
# slack of at least 0.
report=$work/report.txt
verdicts=$work/verdicts.txt
: > "$verdicts"
{
  echo "Thermal sensor interface timing of sav_top, flat, with propagated clocks"
  echo
  echo "slice    $slice"
  echo "confirm  $confirm"
  echo "top      $top_netlist, ${top_spef:-$top/parasitics/CORNER.spef}"
  echo "views    $views"
  [ -z "$extra_sdc" ] || echo "added    $extra_sdc"
  echo
  sed 's/^sensor_timing: //' "$work/views.txt"
  echo
  printf '%-6s %-6s %-6s %-7s %6s %10s  %s\n' mode corner check pins paths "WNS (ps)" "worst path"
} > "$report"
pins_table=$(printf '%-6s %-6s %-6s %-20s %10s  %s' mode corner check pin "slack (ps)" "path")
for mode in $modes; do
  for corner in $corners; do
    results=$work/$mode.$corner.pins.txt
    [ -s "$results" ] || die "no results in $results"
    rows=$(awk -F'\t' -v mode=$mode -v corner=$corner -v clock=$clock -v verdicts="$verdicts" '
      function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
      function fail(text) { print mode " " corner ": " text >> verdicts }
      $4 == "none" && NF == 4 {
        fail("no " $1 " path " ($2 == "input" ? "to " : "from ") $3)
        printf "pin\t%s\t%s\t%s\t-\tnone\n", $1, $2, $3
        next
      }
      NF != 8 || !number($4) { print "unreadable line " NR ": " $0 > "/dev/stderr"; broken = 1; exit 1 }
      {
        if ($4 < 0) fail(sprintf("%s slack %.1f ps at %s is negative", $1, $4, $3))
        if ($5 != clock || $6 != clock) fail(sprintf("%s path at %s runs from %s to %s, not %s", $1, $3, $5, $6, clock))
        printf "pin\t%s\t%s\t%s\t%s\t%s to %s\n", $1, $2, $3, $4, $7, $8
        key = $1 SUBSEP $2
        count[key]++
        if (!(key in worst) || $4 < worst[key]) { worst[key] = $4; path[key] = $7 " to " $8 }
      }
      END {
        if (broken) exit 1
        if (NR != 32) { print "found " NR " lines where 32 are expected" > "/dev/stderr"; exit 1 }
        split("setup input setup output hold input hold output", order, " ")
        for (item = 1; item < 8; item += 2) {
          key = order[item] SUBSEP order[item + 1]
          if (key in worst) printf "group\t%s\t%s\t%d\t%s\t%s\n", order[item], order[item + 1], count[key], worst[key], path[key]
          else printf "group\t%s\t%s\t0\tnone\t-\n", order[item], order[item + 1]
        }
      }' "$results") || die "unreadable results in $results"
    awk -F'\t' -v mode=$mode -v corner=$corner '$1 == "group" {
      printf "%-6s %-6s %-6s %-7s %6d %10s  %s\n", mode, corner, $2, $3 "s", $4, $5, $6 }' <<< "$rows" >> "$report"
    pins_table+=$'\n'$(awk -F'\t' -v mode=$mode -v corner=$corner '$1 == "pin" {
      printf "%-6s %-6s %-6s %-20s %10s  %s\n", mode, corner, $2, $4, $5, $6 }' <<< "$rows")

    # Refuse a sign-off level with nets that its parasitics miss, as the flat timing does
    levels=(top slice confirm)
    counts=($(awk -F'\t' '$1 == "unannotated" && $3 ~ /^[0-9]+$/ {count[$2] = $3; found++}
      END { if (found == 3) print count["top"], count["slice"], count["confirm"] }' "$work/$mode.$corner.txt"))
    [ ${#counts[@]} -eq 3 ] || die "unreadable counts of unannotated drivers in $work/$mode.$corner.txt"
    for index in 0 1 2; do
      if [ "${counts[$index]}" -gt 0 ] && { [ $index -gt 0 ] || [ -z "$top_spef" ]; }; then
        echo "$mode $corner: ${levels[$index]} has ${counts[$index]} drivers without parasitics" >> "$verdicts"
      fi
    done
  done
done

# Count the sessions that dropped the bounds on over_temp
# The level leaves a pin without a timing arc, which the timer refuses as a
# start point.
sessions=$(ls "$work"/*.log | wc -l)
dropped=$(grep -l "'u_sensor/over_temp' is not a valid start point" "$work"/*.log | wc -l)

# Give the verdict
[ $views_status -eq 0 ] || echo "views: a Liberty figure differs from the specification" >> "$verdicts"
elapsed=$(( $(date +%s) - start ))
{
  echo
  echo "$pins_table"
  echo
  echo "over_temp is an asynchronous level without timing arcs. In $dropped of $sessions sessions the timer dropped"
  echo "the constraints' bounds from it (warning 1554), and they are not timed here."
  echo
  if [ -s "$verdicts" ]; then
    sed 's/^/Failed at /' "$verdicts"
  else
    echo "Every sensor pin has a path at each check, on $clock, with a slack of at least 0."
  fi
  echo "Run time ${elapsed} s."
} >> "$report"
cat "$report"
if [ -s "$verdicts" ]; then
  echo "sensor_timing: FAIL (report $report)"
  exit 1
fi
echo "sensor_timing: PASS (report $report)"
