#!/bin/bash
# Thermal sensor keep-out on the final layout

set -uo pipefail

usage() {
  echo "usage: scripts/sensor_keepout.sh [--odb FILE] [--partition MASTER=FILE]... [--work DIR]" >&2
  exit 2
}

odb=build/sav_top/6_final.odb
declare -A partitions=([sav_slice]=build/sav_slice/6_final.odb [sav_confirm]=build/sav_confirm/6_final.odb)
work=build/checks/sensor_keepout
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --odb) odb=$2 ;;
    --partition) [[ $2 == *=* ]] || usage; partitions[${2%%=*}]=${2#*=} ;;
    --work) work=$2 ;;
    *) usage ;;
  esac
  shift 2
done

cd "$(dirname "$0")/.."
mkdir -p "$work"

# Work on copies, since the flow may rewrite the databases
# Status 2 keeps a check that cannot run apart from one that found a fault.
copy() {
  if [ ! -f "$1" ] || ! cp "$1" "$2"; then
    echo "sensor_keepout: FAIL: cannot copy $1"
    rm -f "$work"/*.odb
    exit 2
  fi
}
echo "sensor_keepout: copying $odb"
copy "$odb" "$work/top.odb"
pairs=()
for master in "${!partitions[@]}"; do
  echo "sensor_keepout: copying ${partitions[$master]}"
  copy "${partitions[$master]}" "$work/$master.odb"
  pairs+=("$master" "$work/$master.odb")
done

log=$work/sensor_keepout.log
ODB=$work/top.odb WORK=$work PARTITIONS="${pairs[*]}" \
  openroad -no_init -no_splash -threads 2 -exit scripts/sensor_keepout.tcl 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
rm -f "$work"/*.odb

# Accept only a run that reached its verdict
if grep -q '^sensor_keepout: PASS$' "$log" && [ "$status" -eq 0 ]; then
  exit 0
fi
if ! grep -q '^sensor_keepout: FAIL' "$log"; then
  echo "sensor_keepout: FAIL: the check stopped before its verdict (status $status)"
  exit 2
fi
exit 1
