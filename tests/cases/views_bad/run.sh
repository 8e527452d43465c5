#!/bin/bash
# Hand-off view check on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/views_bad
views=build/views
while [ $# -gt 0 ]; do
  case $1 in
    --views) views=$2 ;;
    *) echo "usage: $case_dir/run.sh [--views DIR]" >&2; exit 2 ;;
  esac
  shift 2
done
work=$views/check_bad
failed=0

for file in "$views/sdc/sav_top.func.sdc" "$views/lef/sav_top.lef" "$views/work/flat/func.SS.project.txt"; do
  if [ ! -s "$file" ]; then
    echo "views_bad: FAIL: no $file (run make handoff-views)"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Make a case's views from links to the built ones, all but one file
# The named file is copied, for the case to spoil.
make_case() {
  local name=$1 spoiled=$2
  local dir=$work/$name/views
  mkdir -p "$dir"
  for entry in "$views"/*; do
    case $(basename "$entry") in
      check*) ;;
      *) ln -s "$(realpath "$entry")" "$dir/$(basename "$entry")" ;;
    esac
  done
  local folder
  folder=$(dirname "$spoiled")
  rm "$dir/$folder"
  mkdir -p "$dir/$folder"
  for entry in "$views/$folder"/*; do
    ln -s "$(realpath "$entry")" "$dir/$folder/$(basename "$entry")"
  done
  rm "$dir/$spoiled"
  cp "$views/$spoiled" "$dir/$spoiled"
}

# Run the check on a case's views
run() {
  local name=$1
  shift
  scripts/views_check.sh --views "$work/$name/views" --work "$work/$name/check" "$@" > "$work/$name.log" 2>&1
}

# Expect a failed check whose log names the fault
expect() {
  local name=$1 status=$2 pattern=$3
  grep -E 'fault|failed' "$work/$name.log" | head -4 | sed 's/^/  /'
  if [ "$status" -ne 1 ]; then
    echo "views_bad: case $name did not fail (status $status), see $work/$name.log"
    failed=1
  elif ! grep -qE "$pattern" "$work/$name.log"; then
    echo "views_bad: case $name failed without \"$pattern\", see $work/$name.log"
    failed=1
  fi
}

# Check the unchanged views first, at the slow corner in function mode
echo "views_bad: baseline"
make_case baseline sdc/sav_top.func.sdc
run baseline --parts "lef timing" --modes func --corners SS
status=$?
if [ $status -ne 0 ]; then
  echo "views_bad: FAIL: the baseline did not pass (status $status), see $work/baseline.log"
  exit 1
fi

# Spoil one line of the hand-off constraints
spoil_sdc() {
  local name=$1
  make_case "$name" sdc/sav_top.func.sdc
  sed -f "$case_dir/$name.sed" "$views/sdc/sav_top.func.sdc" > "$work/$name/views/sdc/sav_top.func.sdc"
  local changed
  changed=$(diff "$views/sdc/sav_top.func.sdc" "$work/$name/views/sdc/sav_top.func.sdc" | grep -c '^>\|^<')
  if [ "$changed" -lt 1 ] || [ "$changed" -gt 2 ]; then
    echo "views_bad: FAIL: $case_dir/$name.sed changed $changed lines where one is meant"
    exit 1
  fi
}

echo "views_bad: case drop_reference, the address ports' maximum input delay left out"
spoil_sdc drop_reference
run drop_reference --parts timing --modes func --corners SS
expect drop_reference $? 'pkt_[a-z_]+\[[0-9]+\] setup slack is unconstrained'

echo "views_bad: case early_reference, the verdict ports' maximum output delay on the early arrival"
spoil_sdc early_reference
run early_reference --parts timing --modes func --corners SS
expect early_reference $? 'verdict_[a-z_]+(\[[0-9]+\])? setup slack'

# Cut the abstract short
echo "views_bad: case truncated_lef, the abstract cut at half its lines"
make_case truncated_lef lef/sav_top.lef
lines=$(wc -l < "$views/lef/sav_top.lef")
head -n $((lines / 2)) "$views/lef/sav_top.lef" > "$work/truncated_lef/views/lef/sav_top.lef"
run truncated_lef --parts lef
expect truncated_lef $? 'LEF: .* not read back clean'

if [ $failed -ne 0 ]; then
  echo "views_bad: FAIL"
  exit 1
fi
echo "views_bad: PASS, every case failed as meant"
