#!/bin/bash
# Victim order proof on a bad input

set -uo pipefail
cd "$(dirname "$0")/../../.."

work=${VICTIM_ORDER_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/victim_order_bad.XXXXXX")}
mkdir -p "$work"

# Expect a counterexample when the confirm counts four steps for every MOVE_READ
echo "victim_order_bad: the confirm counts four path steps for every MOVE_READ"
scripts/victim_order.sh --work "$work" --limit 60 --mutate rtl/sav_confirm_hold.sv tests/cases/victim_order_bad/hold.sed \
  > "$work/bad.log" 2>&1
status=$?
sed 's/^/  /' "$work/bad.log"
if [ "$status" -eq 1 ] && grep -q '^victim_order: FAIL (the assertion fails' "$work/bad.log"; then
  echo "victim_order_bad: PASS (the assertion fails on the bad input)"
  exit 0
fi
echo "victim_order_bad: FAIL (status $status, no counterexample), see $work/bad.log"
exit 1
