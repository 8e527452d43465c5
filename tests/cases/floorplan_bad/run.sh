#!/bin/bash
# Floorplan check on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../../.."

mode=${1:-place}
work=${2:-build/checks/floorplan_bad}
case_dir=tests/cases/floorplan_bad
case $mode in
  place) level=sav_slice; database=build/sav_slice/4_place.odb ;;
  final) level=sav_confirm; database=build/sav_confirm/6_final.odb ;;
  *) echo "floorplan_bad: FAIL: unknown mode $mode (place or final)"; exit 1 ;;
esac
mkdir -p "$work"
failed=0

if [ ! -f "$database" ]; then
  echo "floorplan_bad: FAIL: no $database"
  exit 1
fi

# Run the check and expect one named item to fail, or to pass
# The item's line must also contain the given words, if any.
expect() {
  local name=$1 item=$2 wanted=$3 words=$4
  shift 4
  echo "floorplan_bad: case $name, expecting $item $wanted${words:+ ($words)}"
  scripts/floorplan_check.sh $level "$@" --work "$work/check_$name" > "$work/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E "^floorplan_check: $level +$item " "$work/$name.log" | head -1)
  echo "  ${line:-no $item line}"
  if [ $status -ge 2 ] || ! grep -qE " $item +$wanted " <<< "$line" || ! grep -qF -- "$words" <<< "$line"; then
    echo "floorplan_bad: case $name did not give $item $wanted${words:+ ($words)} (status $status), see $work/$name.log"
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
  grep -E '^(flip_sram|stitch_chains|grow_cells|cut_cells|enable_chain):' "$out.log" | sed 's/^/  /'
}

if [ "$mode" = place ]; then
  make_database flip_sram.tcl "$work/flipped.odb"
  make_database stitch_chains.tcl "$work/stitched.odb" BREAK=0
  make_database stitch_chains.tcl "$work/broken.odb" BREAK=1

  expect top_layer routing_settings FAIL "" --limits "$case_dir/sav_slice.limits.toml"
  expect flipped_sram macro_orient FAIL "" --odb "$work/flipped.odb"
  expect stitched scan_chains PASS "" --odb "$work/stitched.odb"
  expect broken_chain scan_chains FAIL "" --odb "$work/broken.odb"

  # Cut one flop's enable off scan_en, and drive another through 80 buffers
  make_database enable_chain.tcl "$work/enable_cut.odb" DEPTH=0
  make_database enable_chain.tcl "$work/enable_deep.odb" DEPTH=80
  expect enable_cut scan_enable FAIL "" --odb "$work/enable_cut.odb"
  expect enable_deep scan_enable PASS "" --odb "$work/enable_deep.odb"
fi

# Move the routed confirm's cells across its band of 51% to 53%
# At 54% the placement limit of 55% still passes it, since placement leaves
# room for the tree and repair, but the final mode finds it above its band.
# At 52% it lies within the band, and at 45% below it.
if [ "$mode" = final ]; then
  if ! cp "$database" "$work/confirm_final.odb"; then
    echo "floorplan_bad: FAIL: cannot copy $database"
    exit 1
  fi
  database=$work/confirm_final.odb
  make_database grow_cells.tcl "$work/grown.odb" TARGET=54
  make_database grow_cells.tcl "$work/inside.odb" TARGET=52
  make_database cut_cells.tcl "$work/cut.odb" TARGET=45
  expect grown_placed utilization PASS "" --odb "$work/grown.odb"
  expect grown_final utilization FAIL "above the band" --final --odb "$work/grown.odb"
  expect inside_final utilization PASS "within the band" --final --odb "$work/inside.odb"
  expect cut_final utilization FAIL "below the band" --final --odb "$work/cut.odb"
fi

if [ $failed -ne 0 ]; then
  echo "floorplan_bad: FAIL"
  exit 1
fi
echo "floorplan_bad: PASS"
