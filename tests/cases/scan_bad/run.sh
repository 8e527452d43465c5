#!/bin/bash
# Scan stitching and shift simulation on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/scan_bad
from=${1:-build}
work=build/checks/scan_bad
database=$from/sav_slice/4_scan.odb
table=$from/sav_slice/scan_chains.txt
rm -rf "$work"
mkdir -p "$work"
failed=0

for file in "$database" "$table"; do
  if [ ! -f "$file" ]; then
    echo "scan_bad: FAIL: no $file"
    exit 1
  fi
done

# Break the slice's stitched chains, simulate, and expect a named failure
expect() {
  local fault=$1
  shift
  local dir=$work/$fault
  mkdir -p "$dir/sav_slice"
  cp "$table" "$dir/sav_slice/scan_chains.txt"
  echo "scan_bad: case $fault, expecting: $(printf '"%s" ' "$@")"
  if ! env IN=$database OUT=$dir/sav_slice/4_scan.v FAULT=$fault \
      openroad -no_init -no_splash -exit "$case_dir/break_chain.tcl" > "$dir/break.log" 2>&1 ||
     [ ! -f "$dir/sav_slice/4_scan.v" ]; then
    echo "scan_bad: FAIL: break_chain.tcl wrote no netlist for $fault, see $dir/break.log"
    failed=1
    return
  fi
  grep '^break_chain:' "$dir/break.log" | sed 's/^/  /'
  scripts/scan_shift.sh sav_slice --from "$dir" --work "$dir/sim" > "$dir/scan_shift.log" 2>&1
  local status=$?
  grep -E '^scan_shift: (chain [0-9]+: |FAIL)' "$dir/scan_shift.log" | sed 's/^/  /'
  local pattern
  for pattern in "$@"; do
    if [ $status -ne 1 ] || ! grep -qE "^scan_shift: $pattern" "$dir/scan_shift.log"; then
      echo "scan_bad: case $fault did not give \"$pattern\" (status $status), see $dir/scan_shift.log"
      failed=1
    fi
  done
}

expect open 'chain 1: broken'
length0=$(awk '$1 == 0 {print $3}' "$table")
length1=$(awk '$1 == 1 {print $3}' "$table")
expect moved "chain 0: short, $((length0 - 1)) flops where $length0" "chain 1: long, $((length1 + 1)) flops where $length1"
expect crossed 'chain 0: crossed, scan_out\[0\] carries scan_in\[1\]'
expect inverted 'chain 1: [0-9]+ flops but the output is not inverted'

# Expect the stitching stage to refuse a database that is stitched already
echo "scan_bad: case restitch, expecting the stage to stop"
dir=$work/restitch
mkdir -p "$dir"
cp "$database" "$dir/4_place.odb"
env FLOW_DIR=$PWD/flow PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 LIB_DIR=$PWD/build/lib \
  LEVEL=sav_slice LEVEL_DIR=$dir MACROS=fakeram_256x64 \
  openroad -no_init -no_splash -exit flow/scan_stitch.tcl > "$dir/stitch.log" 2>&1
status=$?
grep -E '^Error' "$dir/stitch.log" | sed 's/^/  /'
if [ $status -eq 0 ] || [ -f "$dir/4_scan.odb" ] || ! grep -q 'stitched already' "$dir/stitch.log"; then
  echo "scan_bad: case restitch was not refused (status $status), see $dir/stitch.log"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "scan_bad: FAIL"
  exit 1
fi
echo "scan_bad: PASS"
