#!/bin/bash
# Flat timing on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/flat_timing_bad
work=build/checks/flat_timing_bad
inputs=()
top=build/signoff/sav_top
top_netlist=
top_spef=
while [ $# -gt 0 ]; do
  case $1 in
    --slice|--confirm) inputs+=("$1" "$2") ;;
    --top) top=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    *) echo "usage: $case_dir/run.sh [--slice DIR] [--confirm DIR] [--top DIR] [--top-netlist FILE] [--top-spef FILE]" >&2; exit 2 ;;
  esac
  shift 2
done

# Name the top's parasitics as a file
# The check then lets through the top's nets without parasitics, which the
# delay chain adds.
top_netlist=${top_netlist:-$top/layout/final.v}
top_spef=${top_spef:-$top/parasitics/SS.spef}
rm -rf "$work"
mkdir -p "$work"
failed=0

if [ ! -f "$top_netlist" ]; then
  echo "flat_timing_bad: FAIL: no $top_netlist"
  exit 1
fi

# Run the check in func mode at the slow corner on one input
run() {
  local name=$1
  shift
  scripts/flat_timing.sh "${inputs[@]}" --top-spef "$top_spef" --modes func --corners SS --work "$work/$name" "$@" \
    > "$work/$name.log" 2>&1
}

# Read a crossing's worst slack from a report
slack() {
  awk -v check=$2 -v paths=$3 '$1 == "func" && $2 == "SS" && $3 == check && $4 == paths {print $5}' "$work/$1/report.txt"
}

# Time the unchanged inputs first
echo "flat_timing_bad: baseline"
run baseline --top-netlist "$top_netlist"
status=$?
if [ $status -ge 2 ] || [ -z "$(slack baseline setup top_to_confirm)" ]; then
  echo "flat_timing_bad: FAIL: the baseline did not run (status $status), see $work/baseline.log"
  exit 1
fi

# Expect a failed run with each named slack moved within bounds: check, paths, least and most change (ps)
expect() {
  local name=$1 status=$2
  shift 2
  grep -E '^flat_timing: .* is negative' "$work/$name.log" | head -4 | sed 's/^/  /'
  if [ "$status" -ne 1 ]; then
    echo "flat_timing_bad: case $name did not fail (status $status), see $work/$name.log"
    failed=1
    return
  fi
  while [ $# -gt 0 ]; do
    local check=$1 paths=$2 low=$3 high=$4
    shift 4
    local before after
    before=$(slack baseline "$check" "$paths")
    after=$(slack "$name" "$check" "$paths")
    echo "  $check $paths slack $before ps before, ${after:-none} ps after"
    if ! awk -v before="$before" -v after="$after" -v low=$low -v high=$high \
        'BEGIN { moved = after - before; exit !(after != "" && moved >= low && moved <= high) }'; then
      echo "flat_timing_bad: case $name moved $check $paths by other than $low to $high ps"
      failed=1
    fi
  done
}

# Shorten the core clock by 200 ps
echo "flat_timing_bad: case period, expecting every setup crossing 200 ps worse and hold unchanged"
run period --top-netlist "$top_netlist" --extra-sdc "$case_dir/tight_period.sdc"
expect period $? \
  setup top_to_slices -201 -199 setup slices_to_top -201 -199 setup top_to_confirm -201 -199 setup confirm_to_top -201 -199 \
  hold top_to_slices -1 1 hold confirm_to_top -1 1

# Delay the confirm's clock pin behind ten buffers
echo "flat_timing_bad: case chain, expecting hold into the confirm and setup out of it worse"
if ! perl tests/cases/clock_window_bad/delay_chain.pl u_confirm clk 10 < "$top_netlist" > "$work/delayed.v" 2> "$work/delayed.log"; then
  echo "flat_timing_bad: FAIL: no delayed netlist, see $work/delayed.log"
  exit 1
fi
sed 's/^/  /' "$work/delayed.log"
run chain --top-netlist "$work/delayed.v"
expect chain $? hold top_to_confirm -100000 -100 setup confirm_to_top -100000 -100

# Load an unused input port with a buffer that the parasitics miss
# The check lets through input ports that drive no pin, which the
# extraction leaves out, so it must count this port once it drives one.
echo "flat_timing_bad: case port, expecting the top's drivers without parasitics to fail it"
if ! perl -0pe 's/(\nendmodule\s*)$/\n  wire bad_port_load;\n  BUFx2_ASAP7_75t_R bad_port_buffer (.A(pkt_src_addr[40]), .Y(bad_port_load));$1/ or die' \
    < "$top_netlist" > "$work/port.v" 2> "$work/port_netlist.log"; then
  echo "flat_timing_bad: FAIL: no netlist with a loaded port, see $work/port_netlist.log"
  exit 1
fi
scripts/flat_timing.sh "${inputs[@]}" --top "$top" --top-netlist "$work/port.v" --modes func --corners SS --work "$work/port" \
  > "$work/port.log" 2>&1
status=$?
grep -E 'drivers without parasitics' "$work/port.log" | head -3 | sed 's/^/  /'
if [ $status -ne 1 ] || ! grep -qE '^flat_timing: func SS top has [0-9]+ drivers without parasitics' "$work/port.log"; then
  echo "flat_timing_bad: case port did not fail on the top's drivers without parasitics (status $status), see $work/port.log"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "flat_timing_bad: FAIL"
  exit 1
fi
echo "flat_timing_bad: PASS"
