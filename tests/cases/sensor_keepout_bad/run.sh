#!/bin/bash
# Sensor keep-out check on cells moved into it and on a missing sensor

set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/sensor_keepout_bad
work=build/checks/sensor_keepout_bad
database=build/sav_top/6_final.odb
slice=build/sav_slice/6_final.odb
while [ $# -gt 0 ]; do
  case $1 in
    --odb) database=$2; shift 2 ;;
    --slice) slice=$2; shift 2 ;;
    *) echo "usage: $case_dir/run.sh [--odb FILE] [--slice FILE]" >&2; exit 2 ;;
  esac
done
rm -rf "$work"
mkdir -p "$work"
failed=0

# Make the database of one case
make_database() {
  local script=$1 in=$2 out=$3
  shift 3
  if ! env IN="$in" OUT="$out" "$@" openroad -no_init -no_splash -exit "$case_dir/$script" > "$out.log" 2>&1 ||
     [ ! -f "$out" ]; then
    echo "sensor_keepout_bad: FAIL: $script wrote no database, see $out.log"
    exit 1
  fi
  grep -E '^(move_cell|remove_sensor):' "$out.log" | sed 's/^/  /'
}

# Run the check on one case and expect the named item to fail with a status
expect_fail() {
  local name=$1 item=$2 pattern=$3 expected=$4
  shift 4
  echo "sensor_keepout_bad: case $name, expecting $item to fail"
  scripts/sensor_keepout.sh --work "$work/$name" "$@" > "$work/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E "^sensor_keepout: $item +" "$work/$name.log" | head -1)
  echo "  ${line:-no $item line}"
  if ! grep -qE "^sensor_keepout: $item +FAIL $pattern" <<< "$line"; then
    echo "sensor_keepout_bad: case $name did not fail $item as expected, see $work/$name.log"
    failed=1
  fi
  if [ $status -ne $expected ]; then
    echo "sensor_keepout_bad: case $name ended with status $status, not $expected, see $work/$name.log"
    failed=1
  fi
}

# Move a logic cell of the top to 1.5 um east of the sensor
make_database move_cell.tcl "$database" "$work/top_cell.odb" TARGET=sensor GAP=1.5
expect_fail top_cell logic "nearest top/.*, 1.500 um clear to the east" 1 --odb "$work/top_cell.odb" --partition sav_slice="$slice"

# Move a logic cell of the slice into its crossing corner, 2 um from its east edge
make_database move_cell.tcl "$slice" "$work/slice_cell.odb" TARGET=corner GAP=2.0
expect_fail slice_cell logic "nearest u_slice[0-3]/" 1 --odb "$database" --partition sav_slice="$work/slice_cell.odb"

# Remove the sensor
make_database remove_sensor.tcl "$database" "$work/no_sensor.odb"
expect_fail no_sensor sensor "no instance u_sensor" 1 --odb "$work/no_sensor.odb" --partition sav_slice="$slice"

# Name a slice layout that does not exist
echo "sensor_keepout_bad: case no_slice, expecting the check to stop"
scripts/sensor_keepout.sh --work "$work/no_slice" --odb "$database" --partition sav_slice="$work/none.odb" \
  > "$work/no_slice.log" 2>&1
status=$?
grep -E 'FAIL' "$work/no_slice.log" | head -1 | sed 's/^/  /'
if [ $status -ne 2 ] || ! grep -q "^sensor_keepout: FAIL: cannot copy $work/none.odb" "$work/no_slice.log"; then
  echo "sensor_keepout_bad: case no_slice did not stop on the missing layout (status $status), see $work/no_slice.log"
  failed=1
fi
rm -f "$work"/*.odb

if [ $failed -ne 0 ]; then
  echo "sensor_keepout_bad: FAIL"
  exit 1
fi
echo "sensor_keepout_bad: PASS"
