#!/bin/bash
# Floorplan check on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/floorplan_bad
work=build/checks/floorplan_bad
database=build/sav_slice/4_place.odb
mkdir -p "$work"
failed=0

if [ ! -f "$database" ]; then
  echo "floorplan_bad: FAIL: no $database"
  exit 1
fi

# Run the check and expect one named item to fail, or to pass
expect() {
  local name=$1 item=$2 wanted=$3
  shift 3
  echo "floorplan_bad: case $name, expecting $item $wanted"
  scripts/floorplan_check.sh sav_slice "$@" > "$work/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E "^floorplan_check: sav_slice +$item " "$work/$name.log" | head -1)
  echo "  ${line:-no $item line}"
  if [ $status -ge 2 ] || ! grep -qE " $item +$wanted " <<< "$line"; then
    echo "floorplan_bad: case $name did not give $item $wanted (status $status), see $work/$name.log"
    failed=1
  fi
}

# Make the databases of the cases
make_database() {
  local script=$1 out=$2
  shift 2
  if ! env IN=$database OUT=$out "$@" openroad -no_init -no_splash -exit "$case_dir/$script" > "$out.log" 2>&1 ||
     [ ! -f "$out" ]; then
    echo "floorplan_bad: FAIL: $script wrote no database, see $out.log"
    exit 1
  fi
  grep -E '^(flip_sram|stitch_chains):' "$out.log" | sed 's/^/  /'
}

make_database flip_sram.tcl "$work/flipped.odb"
make_database stitch_chains.tcl "$work/stitched.odb" BREAK=0
make_database stitch_chains.tcl "$work/broken.odb" BREAK=1

expect top_layer routing_settings FAIL --limits "$case_dir/sav_slice.limits.toml"
expect flipped_sram macro_orient FAIL --odb "$work/flipped.odb"
expect stitched scan_chains PASS --odb "$work/stitched.odb"
expect broken_chain scan_chains FAIL --odb "$work/broken.odb"

if [ $failed -ne 0 ]; then
  echo "floorplan_bad: FAIL"
  exit 1
fi
echo "floorplan_bad: PASS"
