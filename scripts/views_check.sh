#!/bin/bash
# Hand-off views read back

set -uo pipefail

usage() {
  echo "usage: scripts/views_check.sh [--views DIR] [--parts LIST] [--modes LIST] [--corners LIST] [--work DIR]" >&2
  exit 2
}

views=build/views
parts="lef lib timing"
modes="func shift"
corners="SS TT FF"
work=
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --views) views=$2 ;;
    --parts) parts=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --work) work=$2 ;;
    *) usage ;;
  esac
  shift 2
done
work=${work:-$views/check}

cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_DIR=${LIB_DIR:-$PWD/build/lib}
python=${PYTHON_EXE:-python3}
start=$(date +%s)

# Largest difference of a slack under the hand-off constraints from the
# project's (ps)
# The hand-off file gives each reference register's arrival to 0.01 ps, and
# both sessions time the same netlist, parasitics, libraries and derates, so
# a faithful file moves a slack by rounding alone. A reference taken on the
# wrong side moves its ports by the register's early-late spread, 21.8 ps at
# the least (ring_clk at FF), and a missing one leaves them unconstrained.
tolerance=0.5

# Stop a check that cannot reach its verdict
# Status 2 keeps it apart from a check that found a fault.
die() {
  echo "views_check: FAIL: $*"
  exit 2
}

case $(basename "$work") in
  check*) ;;
  *) die "the work folder $work is not named check" ;;
esac
[ -n "$parts" ] && [ -n "$modes" ] && [ -n "$corners" ] || die "no part, mode or corner to check"
for part in $parts; do
  case $part in
    lef|lib|timing) ;;
    *) die "unknown part $part" ;;
  esac
done
for corner in $corners; do
  case $corner in
    SS|TT|FF) ;;
    *) die "unknown corner $corner" ;;
  esac
done
ports=$views/work/flat/func.SS.project.ports.txt
for file in "$ports" "$views/work/gds.txt"; do
  [ -s "$file" ] || die "no $file (run scripts/views_build.sh)"
done
rm -rf "$work"
mkdir -p "$work/flat"
verdicts=$work/verdicts.txt
: > "$verdicts"
echo "views_check: views in $views, work in $work, tolerance $tolerance ps"

# Read the abstract with the kit's technology in OpenROAD
if [[ " $parts " == *" lef "* ]]; then
  outline=$(awk -F'\t' '$1 == "outline" {print $2, $3, $4, $5}' "$views/work/gds.txt")
  [ -n "$outline" ] || die "no outline in $views/work/gds.txt"
  log=$work/lef.log
  env LEF=$views/lef/sav_top.lef TECH_LEF=$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef OUTLINE="$outline" PORTS=$ports \
    openroad -no_init -no_splash -threads 2 -exit scripts/views_read_lef.tcl > "$log" 2>&1
  status=$?
  grep '^views_read_lef:' "$log"
  if ! grep -q '^views_read_lef: done' "$log"; then
    echo "LEF: $views/lef/sav_top.lef not read back clean (status $status), see $log" >> "$verdicts"
  fi
fi

# Read each corner's model in OpenSTA and time it in a wrapper
if [[ " $parts " == *" lib "* ]]; then
  for corner in $corners; do
    model=$views/lib/sav_top_${corner,,}.lib
    log=$work/lib_$corner.log
    env CORNER=$corner MODEL=$model WORK=$work PORTS=$ports \
      sta -no_init -no_splash -threads 2 -exit scripts/views_read_lib.tcl > "$log" 2>&1
    status=$?
    grep '^views_read_lib:' "$log"
    if ! grep -q "^views_read_lib: $corner done" "$log"; then
      echo "Liberty: $model not read back clean (status $status), see $log" >> "$verdicts"
      continue
    fi

    # Compare the tree arcs with the flat arrivals of the function mode
    arrivals=$views/work/flat/func.$corner.project.arrivals.txt
    [ -s "$arrivals" ] || die "no $arrivals"
    expected=$(awk -F'\t' '$3 == "flop" || $3 == "sram" {
        for (side = 5; side <= 6; side++) {
          key = $1 SUBSEP side
          if (!(key in low) || $side < low[key]) low[key] = $side
          if (!(key in high) || $side > high[key]) high[key] = $side
        }
      }
      END {
        printf "clk %.2f %.2f %.2f %.2f ring_clk %.2f %.2f %.2f %.2f\n", low["clk", 5], low["clk", 6], high["clk", 5],
          high["clk", 6], low["ring_clk", 5], low["ring_clk", 6], high["ring_clk", 5], high["ring_clk", 6]
      }' "$arrivals")
    found=$(awk '
      /^ *pin\("/ { pin = $0; sub(/^ *pin\("/, "", pin); sub(/".*/, "", pin) }
      /timing_type : (min|max)_clock_tree_path;/ { kind = $3; sub(/;/, "", kind) }
      /cell_(rise|fall)\(/ { table = $1; sub(/\(.*/, "", table) }
      /values\("/ && kind != "" && (pin == "clk" || pin == "ring_clk") {
        value = $0; sub(/.*values\("/, "", value); sub(/".*/, "", value)
        figure[pin, kind, table] = value
      }
      END {
        printf "clk %.2f %.2f %.2f %.2f ring_clk %.2f %.2f %.2f %.2f\n",
          figure["clk", "min_clock_tree_path", "cell_rise"], figure["clk", "min_clock_tree_path", "cell_fall"],
          figure["clk", "max_clock_tree_path", "cell_rise"], figure["clk", "max_clock_tree_path", "cell_fall"],
          figure["ring_clk", "min_clock_tree_path", "cell_rise"], figure["ring_clk", "min_clock_tree_path", "cell_fall"],
          figure["ring_clk", "max_clock_tree_path", "cell_rise"], figure["ring_clk", "max_clock_tree_path", "cell_fall"]
      }' "$model")
    echo "views_check: $corner tree arcs (min rise, min fall, max rise, max fall) $found"
    if [ "$expected" != "$found" ]; then
      echo "Liberty: $corner tree arcs $found where the flat arrivals give $expected" >> "$verdicts"
    fi
  done
fi

# Time the netlist flat under the hand-off constraints
# Each session is compared with the build's session under the project's
# constraints in the same mode and corner.
if [[ " $parts " == *" timing "* ]]; then
  ls "$views"/work/lib/asap7sc7p5t_SEQ_*_nldm_*.lib > /dev/null 2>&1 || die "no mended flop Liberty in $views/work/lib"
  for mode in $modes; do
    for corner in $corners; do
      project=$views/work/flat/$mode.$corner.project
      [ -s "$project.txt" ] || die "no $project.txt (run scripts/views_build.sh)"
      echo "views_check: $mode $corner under $views/sdc/sav_top.$mode.sdc"
      log=$work/flat/$mode.$corner.handoff.log
      nominal=$([ $mode = func ] && echo 1 || echo 0)
      env MODE=$mode CORNER=$corner WORK=$work/flat VIEWS_DIR=$views SDC=$views/sdc/sav_top.$mode.sdc \
        SDC_KIND=handoff NOMINAL=$nominal SEQ_DIR=$views/work/lib sta -no_init -no_splash -threads 2 -exit scripts/views_flat.tcl > "$log" 2>&1
      status=$?
      grep '^views_flat:' "$log"
      if [ $status -ne 0 ] || ! grep -q "^views_flat: $mode.$corner.handoff done" "$log"; then
        echo "$mode $corner: the hand-off constraints were not timed to the end (status $status), see $log" >> "$verdicts"
        continue
      fi
      handoff=$work/flat/$mode.$corner.handoff
      $python scripts/views_compare.py --session "$mode $corner" --tolerance $tolerance --ports "$ports" \
        --project "$project.txt" --handoff "$handoff.txt" \
        --project-warnings "$project.sdc_warnings.txt" --handoff-warnings "$handoff.sdc_warnings.txt" \
        > "$handoff.compare.txt" 2>&1
      status=$?
      cat "$handoff.compare.txt"
      case $status in
        0) ;;
        1) echo "$mode $corner: the hand-off constraints time otherwise than the project's, see $handoff.compare.txt" >> "$verdicts" ;;
        *) echo "$mode $corner: the two sessions could not be compared (status $status)" >> "$verdicts" ;;
      esac
    done
  done
fi

# Give the verdict
elapsed=$(( $(date +%s) - start ))
if [ -s "$verdicts" ]; then
  sed 's/^/views_check: failed: /' "$verdicts"
  echo "views_check: FAIL after ${elapsed} s"
  exit 1
fi
echo "views_check: PASS after ${elapsed} s"
