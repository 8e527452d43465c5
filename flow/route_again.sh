#!/bin/bash
# Run a routing stage again past pins without an access point
# Usage: flow/route_again.sh COMMAND...
# The detailed route lists the net of each pin where it stopped without an
# access point (DRT-1231) in the file that ROUTE_AGAIN_NETS names, and fails;
# the stage then runs again and unroutes those nets first (flow/top_common.tcl).
# It stops when a run passes, when a run fails without adding a net, or after
# six runs.

set -o pipefail
export ROUTE_AGAIN_NETS=$LEVEL_DIR/route_again_nets.txt
rm -f "$ROUTE_AGAIN_NETS"
for run in 1 2 3 4 5 6; do
  status=0
  "$@" || status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  listed=0
  if [ -f "$ROUTE_AGAIN_NETS" ]; then
    listed=$(wc -l < "$ROUTE_AGAIN_NETS")
  fi
  if [ "$listed" -lt "$run" ]; then
    echo "route_again: run $run failed with status $status and listed no new net" >&2
    exit $status
  fi
  echo "route_again: run $run stopped on a pin without an access point; unrouted first next time: $(tr '\n' ' ' < "$ROUTE_AGAIN_NETS")"
done
echo "route_again: six runs stopped on pins without an access point" >&2
exit 1
