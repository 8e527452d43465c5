#!/bin/bash
# Floorplan and settings check of one level

set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: scripts/floorplan_check.sh LEVEL [--final] [--odb FILE] [--settings FILE] [--limits FILE] [--work DIR]" >&2
  exit 2
fi
level=$1
shift
odb=
final=0
settings=flow/levels/$level.tcl
limits=signoff/$level.limits.toml
work=build/checks/floorplan_check
while [ $# -gt 0 ]; do
  case $1 in
    --final) final=1; shift ;;
    --odb) odb=$2; shift 2 ;;
    --settings) settings=$2; shift 2 ;;
    --limits) limits=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "floorplan_check: unknown argument $1" >&2; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.."

# Take the final database, or the placed one, or the one with the grid before placement
if [ -z "$odb" ]; then
  names="4_place.odb 3_pdn.odb"
  if [ "$final" -eq 1 ]; then
    names=6_final.odb
  fi
  for name in $names; do
    if [ -f "build/$level/$name" ]; then
      odb=build/$level/$name
      break
    fi
  done
fi
if [ -z "$odb" ]; then
  echo "floorplan_check: $level FAIL: no database in build/$level ($names)"
  exit 2
fi

mkdir -p "$work"
log=$work/$level.log
if [ "$final" -eq 1 ]; then
  log=$work/${level}_final.log
fi
LEVEL=$level ODB=$odb FINAL=$final SETTINGS=$settings LIMITS=$limits \
  openroad -no_init -no_splash -threads 2 -exit scripts/floorplan_check.tcl 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Accept only a run that reached its verdict
if grep -q "^floorplan_check: $level PASS" "$log" && [ "$status" -eq 0 ]; then
  exit 0
fi
if ! grep -q "^floorplan_check: $level FAIL" "$log"; then
  echo "floorplan_check: $level FAIL: the check stopped before its verdict (status $status)"
  exit 2
fi
exit 1
