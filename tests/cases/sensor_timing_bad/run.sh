#!/bin/bash
# Sensor interface timing on bad views and constraints

set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/sensor_timing_bad
work=build/checks/sensor_timing_bad
inputs=()
while [ $# -gt 0 ]; do
  case $1 in
    --slice|--confirm|--top|--top-netlist|--top-spef) inputs+=("$1" "$2") ;;
    *) echo "usage: $case_dir/run.sh [--slice DIR] [--confirm DIR] [--top DIR] [--top-netlist FILE] [--top-spef FILE]" >&2; exit 2 ;;
  esac
  shift 2
done
rm -rf "$work"
mkdir -p "$work"
failed=0

# Run the check in func mode at the slow corner on one input
run() {
  local name=$1
  shift
  scripts/sensor_timing.sh "${inputs[@]}" --modes func --corners SS --work "$work/$name" "$@" > "$work/$name.log" 2>&1
}

# Read a group's worst slack from a report
slack() {
  awk -v check=$2 -v pins=$3 '$1 == "func" && $2 == "SS" && $3 == check && $4 == pins {print $6}' "$work/$1/report.txt"
}

# Time the unchanged inputs first
echo "sensor_timing_bad: baseline"
run baseline
status=$?
if [ $status -ne 0 ] || [ -z "$(slack baseline setup inputs)" ]; then
  echo "sensor_timing_bad: FAIL: the baseline did not pass (status $status), see $work/baseline.log"
  exit 1
fi

# Expect a failed run that reports a line
expect_line() {
  local name=$1 status=$2 pattern=$3
  if [ "$status" -ne 1 ]; then
    echo "sensor_timing_bad: case $name did not fail (status $status), see $work/$name.log"
    failed=1
  elif ! grep -qE "$pattern" "$work/$name/report.txt"; then
    echo "sensor_timing_bad: case $name did not report $pattern"
    failed=1
  fi
}

# Expect each named slack moved within bounds (ps)
expect_moved() {
  local name=$1
  shift
  while [ $# -gt 0 ]; do
    local check=$1 pins=$2 low=$3 high=$4
    shift 4
    local before after
    before=$(slack baseline "$check" "$pins")
    after=$(slack "$name" "$check" "$pins")
    echo "  $check $pins slack $before ps before, ${after:-none} ps after"
    if ! awk -v before="$before" -v after="$after" -v low=$low -v high=$high \
        'BEGIN { moved = after - before; exit !(after != "" && after != "none" && moved >= low && moved <= high) }'; then
      echo "sensor_timing_bad: case $name moved $check $pins by other than $low to $high ps"
      failed=1
    fi
  done
}

# Make a folder of views with the slow corner's figures changed
# The sensor's setup and hold become 3.6 ns and 0.4 ns, its outputs valid
# 3.6 ns after the edge and changing 0.2 ns before it. The constraints derate
# the sensor's delays by 10%.
mkdir -p "$work/late_views"
cp views/thermal_sensor_tt.lib views/thermal_sensor_ff.lib "$work/late_views/"
if ! perl -pe 's/"0\.150, 0\.150"/"3.600, 3.600"/g; s/"0\.060, 0\.060"/"0.400, 0.400"/g;
      s/"0\.350, 0\.350"/"3.600, 3.600"/g; s/"0\.000, 0\.000"/"-0.200, -0.200"/g' \
    < views/thermal_sensor_ss.lib > "$work/late_views/thermal_sensor_ss.lib"; then
  echo "sensor_timing_bad: FAIL: no changed views"
  exit 1
fi
echo "sensor_timing_bad: case late_views, expecting the SS view and every group to fail"
run late_views --views "$work/late_views"
status=$?
grep -E '^(Failed at|views thermal_sensor_ss)' "$work/late_views/report.txt" | head -6 | sed 's/^/  /'
expect_line late_views $status "^Failed at views: a Liberty figure differs"
expect_line late_views $status "^views thermal_sensor_ss.lib FAIL"
expect_moved late_views setup inputs -3451 -3449 setup outputs -3576 -3574 hold inputs -341 -339 hold outputs -181 -179

# Cut one input and one output out of the timing
echo "sensor_timing_bad: case false_paths, expecting no path at select[0] and code_valid"
run false_paths --extra-sdc "$case_dir/false_paths.sdc"
status=$?
grep -E '^Failed at' "$work/false_paths/report.txt" | head -6 | sed 's/^/  /'
for check in setup hold; do
  expect_line false_paths $status "^Failed at func SS: no $check path to u_sensor/select\[0\]$"
  expect_line false_paths $status "^Failed at func SS: no $check path from u_sensor/code_valid$"
done

# Give a view that cannot be read
mkdir -p "$work/cut_views"
cp views/thermal_sensor_tt.lib views/thermal_sensor_ff.lib "$work/cut_views/"
head -c 4000 views/thermal_sensor_ss.lib > "$work/cut_views/thermal_sensor_ss.lib"
echo "sensor_timing_bad: case cut_views, expecting the check to stop"
run cut_views --views "$work/cut_views"
status=$?
grep -E 'FAIL' "$work/cut_views.log" | head -2 | sed 's/^/  /'
if [ $status -ne 2 ] || ! grep -q '^sensor_timing: FAIL: a view of the sensor cannot be read' "$work/cut_views.log"; then
  echo "sensor_timing_bad: case cut_views did not stop on the view (status $status), see $work/cut_views.log"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "sensor_timing_bad: FAIL"
  exit 1
fi
echo "sensor_timing_bad: PASS"
