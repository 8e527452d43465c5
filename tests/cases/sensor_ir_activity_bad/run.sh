#!/bin/bash
# Sensor IR check on workload activity that does not fit

set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/checks/sensor_ir_activity_bad
database=build/sav_top/6_final.odb
signoff_dir=build/signoff/sav_top
while [ $# -gt 0 ]; do
  case $1 in
    --odb) database=$2; shift 2 ;;
    --signoff) signoff_dir=$2; shift 2 ;;
    *) echo "usage: tests/cases/sensor_ir_activity_bad/run.sh [--odb FILE] [--signoff DIR]" >&2; exit 2 ;;
  esac
done
rm -rf "$work"
mkdir -p "$work"
failed=0

# Check that the sign-off folder holds what the cases change
for file in activity/activity.tcl activity/run.log activity/run.log.cmd parasitics/TT.spef; do
  if [ ! -s "$signoff_dir/$file" ]; then
    echo "sensor_ir_activity_bad: FAIL: no $signoff_dir/$file"
    exit 1
  fi
done

# Make a sign-off folder of one case from the real one
# Its parasitics and any activity file left unchanged are links.
make_folder() {
  local folder=$work/$1
  mkdir -p "$folder/activity"
  ln -s "$(realpath "$signoff_dir/parasitics")" "$folder/parasitics"
  for file in activity.tcl run.log run.log.cmd; do
    ln -s "$(realpath "$signoff_dir/activity/$file")" "$folder/activity/$file"
  done
}

# Replace one activity file of a case by a changed copy
change_file() {
  local name=$1 file=$2
  shift 2
  local target=$work/$name/activity/$file
  rm -f "$target"
  if ! "$@" < "$signoff_dir/activity/$file" > "$target" || [ ! -s "$target" ]; then
    echo "sensor_ir_activity_bad: FAIL: cannot write $target"
    exit 1
  fi
}

# Run the check on one case and expect the named item to fail
expect_fail() {
  local name=$1 item=$2 pattern=$3
  echo "sensor_ir_activity_bad: case $name, expecting $item to fail"
  scripts/sensor_ir.sh --odb "$database" --signoff "$work/$name" --work "$work/$name/check" > "$work/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E "^sensor_ir: $item +" "$work/$name.log" | head -1)
  echo "  ${line:-no $item line}"
  if ! grep -qE "^sensor_ir: $item +FAIL .*$pattern" <<< "$line"; then
    echo "sensor_ir_activity_bad: case $name did not fail $item as expected, see $work/$name.log"
    failed=1
  fi
  if [ $status -ne 1 ]; then
    echo "sensor_ir_activity_bad: case $name ended with status $status, not 1, see $work/$name.log"
    failed=1
  fi
  rm -f "$work/$name/check/top.odb"
}

# Count toggles from 1 us later than the sign-off's window starts
make_folder window
change_file window run.log.cmd perl -pe 's/\+so_from_ns=([0-9.]+)/"+so_from_ns=" . ($1 + 1000)/e'
expect_fail window window "toggles were counted from"

# Take the activity of the table fill test
make_folder fill_test
change_file fill_test run.log.cmd sed 's/+test=workload/+test=fill/'
expect_fail fill_test window "not \+test=workload"

# Rename every tenth pin, as in an activity file of another netlist
make_folder renamed
change_file renamed activity.tcl perl -pe 's/^set "::so::activity\(/set "::so::activity(old_/ if /^set / && ++$count % 10 == 0'
expect_fail renamed activity "entries on no pin or port"

# Leave the activity file out
make_folder missing
rm -f "$work/missing/activity/activity.tcl"
expect_fail missing activity "cannot read"

if [ $failed -ne 0 ]; then
  echo "sensor_ir_activity_bad: FAIL"
  exit 1
fi
echo "sensor_ir_activity_bad: PASS"
