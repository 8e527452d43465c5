#!/bin/bash
# Four-state check on a bad input

set -uo pipefail
cd "$(dirname "$0")/../../.."

mode=${1:-elab}
mkdir -p build/checks
work=build/checks/fourstate_bad-$mode

# Expect the ring input register without its reset to leave ring_in_ready unknown
echo "fourstate_bad: ring input valid without reset, mode $mode"
scripts/fourstate.sh --mode "$mode" --work "$work" --patch tests/cases/fourstate_bad/ring_input_valid.patch > "$work.log" 2>&1
status=$?
grep -E '^fourstate: (applying|unknown cycles|verdicts|FAIL|PASS)' "$work.log" | sed 's/^/  /'
unknown=$(sed -nE 's/^fourstate: unknown cycles:.* ring_in_ready ([0-9]+),.*/\1/p' "$work.log")
if [ "$status" -eq 1 ] && [ "${unknown:-0}" -gt 0 ]; then
  echo "fourstate_bad: PASS (the check failed with ring_in_ready unknown in $unknown ring cycles)"
  exit 0
fi
echo "fourstate_bad: FAIL (status $status, ring_in_ready unknown in ${unknown:-no} cycles), see $work.log"
exit 1
