#!/bin/bash
# Integration note tables on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/notes_tables_bad
from=build
work=
while [ $# -gt 0 ]; do
  case $1 in
    --from) from=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: $case_dir/run.sh [--from BUILD] [--work DIR]" >&2; exit 2 ;;
  esac
done
work=${work:-$(mktemp -d)}
mkdir -p "$work"
echo "notes_tables_bad: inputs from $from, work in $work"
failed=0

# Run one case and expect its status and message
expect() {
  local name=$1 pattern=$2
  shift 2
  echo "notes_tables_bad: case $name, expecting \"$pattern\""
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 -E "$pattern" "$work/$name.log")
  echo "  status $status: ${line:-no such line}"
  if [ $status -eq 0 ] || [ -z "$line" ]; then
    echo "notes_tables_bad: case $name did not fail as expected, see $work/$name.log"
    failed=1
  fi
}

# Drop the pins of scan_en from the top's database
if ! env IN="$from/sav_top/6_final.odb" OUT="$work/no_pin.odb" PORT=scan_en \
    openroad -no_init -no_splash -threads 2 -exit "$case_dir/drop_pins.tcl" > "$work/drop_pins.log" 2>&1 ||
   [ ! -f "$work/no_pin.odb" ]; then
  echo "notes_tables_bad: FAIL: drop_pins.tcl wrote no database, see $work/drop_pins.log"
  exit 1
fi
grep '^drop_pins:' "$work/drop_pins.log" | sed 's/^/  /'
expect no_pin "port scan_en has no pin" \
  env ODB="$work/no_pin.odb" openroad -no_init -no_splash -threads 2 -exit scripts/pin_table.tcl
rm -f "$work/no_pin.odb"

# Copy the netlists and change one scan flop of the top's chain 13
netlists() {
  local dir=$1
  for level in sav_slice sav_confirm sav_top; do
    mkdir -p "$dir/$level"
    cp "$from/$level/6_final.v" "$dir/$level/6_final.v" || return 1
  done
}
flop='head_key\[43\]\$_DFFE_PP_'
netlists "$work/cut_chain" || { echo "notes_tables_bad: FAIL: cannot copy the netlists"; exit 1; }
sed -i -E "/$flop/,/;/ s/\.SI\([^)]*\)/.SI(1'b0)/" "$work/cut_chain/sav_top/6_final.v"
expect cut_chain "scan_out\[13\] leads back to" python3 scripts/scan_chains.py --from "$work/cut_chain"
netlists "$work/wrong_enable" || { echo "notes_tables_bad: FAIL: cannot copy the netlists"; exit 1; }
sed -i -E "/$flop/,/;/ s/\.SE\([^)]*\)/.SE(rst_n)/" "$work/wrong_enable/sav_top/6_final.v"
expect wrong_enable "flops whose SE is not scan_en" python3 scripts/scan_chains.py --from "$work/wrong_enable"
rm -rf "$work/cut_chain" "$work/wrong_enable"

# Leave the register file out of the top's power table
for level in sav_slice sav_confirm sav_top; do
  mkdir -p "$work/signoff/$level/power"
  cp "$from/signoff/$level/report.json" "$work/signoff/$level/" &&
    cp "$from/signoff/$level/power/instances.tsv" "$work/signoff/$level/power/" ||
    { echo "notes_tables_bad: FAIL: cannot copy the sign-off of $level"; exit 1; }
done
sed -i '/fakeregfile_64x64/d' "$work/signoff/sav_top/power/instances.tsv"
expect no_regfile "the split adds to .* against the top's" \
  python3 scripts/power_split.py --signoff "$work/signoff"
rm -rf "$work/signoff"

if [ $failed -ne 0 ]; then
  echo "notes_tables_bad: FAIL"
  exit 1
fi
echo "notes_tables_bad: PASS, every case failed as expected"
