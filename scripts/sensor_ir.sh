#!/bin/bash
# Static IR drop at the thermal sensor's pins

set -uo pipefail

odb=build/sav_top/6_final.odb
sensor_ma=0.6
signoff_dir=build/signoff/sav_top
work=build/checks/sensor_ir
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    --sensor-ma) sensor_ma=$2; shift 2 ;;
    --signoff) signoff_dir=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: scripts/sensor_ir.sh [--odb FILE] [--sensor-ma CURRENT] [--signoff DIR|none] [--work DIR]" >&2; exit 2 ;;
  esac
done
[ "$signoff_dir" != none ] || signoff_dir=

cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_DIR=${LIB_DIR:-$PWD/build/lib}
mkdir -p "$work"

# Work on a copy, since the flow may rewrite the database
if [ ! -f "$odb" ]; then
  echo "sensor_ir: FAIL: no database $odb"
  exit 2
fi
echo "sensor_ir: copying $odb"
if ! cp "$odb" "$work/top.odb"; then
  echo "sensor_ir: FAIL: cannot copy $odb"
  exit 2
fi

log=$work/sensor_ir.log
if [ -n "$signoff_dir" ]; then
  echo "sensor_ir: workload activity and parasitics of $signoff_dir"
else
  echo "sensor_ir: the kit's default activity, an estimate"
fi
ODB=$work/top.odb WORK=$work SENSOR_MA=$sensor_ma SIGNOFF_DIR=$signoff_dir \
  openroad -no_init -no_splash -threads 2 -exit scripts/sensor_ir.tcl 2>&1 | grep -v 'STA-1212' | tee "$log"
status=${PIPESTATUS[0]}

# Accept only a run that reached its verdict
if grep -q '^sensor_ir: PASS$' "$log" && [ "$status" -eq 0 ]; then
  exit 0
fi
if ! grep -q '^sensor_ir: FAIL' "$log"; then
  echo "sensor_ir: FAIL: the check stopped before its verdict (status $status)"
  exit 2
fi
exit 1
