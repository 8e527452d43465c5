#!/bin/bash
# Update-stream check on written logs

set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/checks/update_streams_bad
mkdir -p "$work"
failed=0

# Write a log with every figure at 42.0 and the bench's pass line
write_good() {
  for stream in unrelated same_prefix counter_word register_read; do
    for pattern in even paired grouped; do
      echo "FIGURE update_${stream}_${pattern}_cycles 42.0"
    done
  done
  echo "checked 1000 verdicts, 100 responses, 0 errors"
  echo "BENCH PASS"
}

# Run the check on one log and compare its exit status
expect() {
  local wanted=$1 name=$2
  local status=0
  scripts/update_streams.sh "$work/$name.log" > "$work/$name.out" 2>&1 || status=$?
  if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -eq 1 ]; }; then
    echo "update_streams_bad: $name gave status $status as expected ($(tail -n 1 "$work/$name.out"))"
  else
    echo "update_streams_bad: $name gave status $status, expected $wanted"
    failed=1
  fi
}

# Make the logs
write_good > "$work/good.log"
write_good | sed 's/^\(FIGURE update_register_read_grouped_cycles\) 42.0/\1 64.1/' > "$work/over_limit.log"
write_good | grep -v 'update_counter_word_paired_cycles' > "$work/missing_figure.log"
write_good | sed 's/^\(FIGURE update_same_prefix_even_cycles\) 42.0/\1 nan/' > "$work/unread_figure.log"
write_good | head -n 12 > "$work/truncated.log"

expect pass good
expect fail over_limit
expect fail missing_figure
expect fail unread_figure
expect fail truncated

if [ $failed -ne 0 ]; then
  echo "update_streams_bad: FAIL"
  exit 1
fi
echo "update_streams_bad: PASS (the good log passes and every bad log fails)"
