#!/bin/bash
# Mutant equivalence on a bad input

set -uo pipefail
cd "$(dirname "$0")/../../.."

work=${MUTANT_EQUIV_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/mutant_equiv_bad.XXXXXX")}
mkdir -p "$work"

# Expect the proof of a mutant that the hazards run catches to fail on unproven signals
echo "mutant_equiv_bad: step 1's good bit of entry 1 stuck at 1"
scripts/mutant_equiv.sh --work "$work" bad_confirm_12 > "$work/bad.log" 2>&1
status=$?
grep -E '^ *(gold:|gate:|proving|Of those|PASS|FAIL)' "$work/bad.log" | sed 's/^ */  /'
unproven=$(grep -c 'Unproven \$equiv' "$work/bad_confirm_12/equiv.log" 2>/dev/null)
if [ "$status" -eq 1 ] && grep -q '^  FAIL (not proved' "$work/bad.log" && [ "${unproven:-0}" -gt 0 ]; then
  echo "mutant_equiv_bad: PASS (the proof failed with $unproven unproven signals)"
  exit 0
fi
echo "mutant_equiv_bad: FAIL (status $status, ${unproven:-no} unproven signals), see $work/bad.log"
exit 1
