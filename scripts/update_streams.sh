#!/bin/bash
# Update interval by request stream

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/update_streams.sh [BENCH_PROGRAM | RUN_LOG]" >&2
  exit 2
}

[ $# -le 1 ] || usage
given=${1:-}
work=build/update_streams
limit=64.0
streams=(unrelated same_prefix counter_word register_read)
patterns=(even paired grouped)

# Stop with the reason
die() {
  echo "update_streams: FAIL ($*)"
  exit 1
}

for tool in verilator python3 timeout awk; do
  command -v "$tool" > /dev/null || die "missing tool $tool"
done
mkdir -p "$work" || die "cannot make $work"

# Take a given program or log
program=
log=
if [ -z "$given" ]; then
  program=$work/obj/bench
elif [ -f "$given" ] && [ -x "$given" ]; then
  program=$given
elif [ -f "$given" ]; then
  log=$given
else
  die "no file $given"
fi

# Read the file lists of the design and its macro models
if [ -z "$given" ]; then
  lists=$(python3 - << 'EOF'
import json
import tomllib
design = json.load(open("designs/sav_top.json"))
signoff = tomllib.load(open("signoff/sav_top.toml", "rb"))
print(" ".join(path for macro in signoff["macro"] for path in macro.get("model", [])))
print(" ".join(design["files"] + design["bench"]["files"]))
print(" ".join(design["bench"]["inc"]))
print(design["bench"]["top"], design["bench"]["timescale"])
EOF
  ) || die "cannot read designs/sav_top.json or signoff/sav_top.toml"
  read -r -a models <<< "$(sed -n 1p <<< "$lists")"
  read -r -a sources <<< "$(sed -n 2p <<< "$lists")"
  read -r -a includes <<< "$(sed -n 3p <<< "$lists")"
  read -r top timescale <<< "$(sed -n 4p <<< "$lists")"
  [ ${#models[@]} -gt 0 ] || die "signoff/sav_top.toml lists no macro models"
  [ ${#sources[@]} -gt 0 ] || die "designs/sav_top.json lists no files"

  # Take the clock gate cell from the kit
  # The RTL instantiates ICGx1_ASAP7_75t_R, which no project file models.
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  for file in "${models[@]}" "${sources[@]}" "$cells"; do
    [ -f "$file" ] || die "no file $file"
  done

  # Build the bench
  # Its main process lands in one C++ file of about 15 MB, which takes minutes
  # to optimise, so fast code is compiled without optimisation.
  echo "update_streams: building $top from ${#sources[@]} sources and ${#models[@]} macro models"
  rm -rf "$work/obj"
  started=$SECONDS
  timeout 900 verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -j 4 --Mdir "$work/obj" -o bench -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
    "${includes[@]/#/-I}" "$cells" "${models[@]}" "${sources[@]}" > "$work/build.log" 2>&1
  status=$?
  echo "update_streams: build took $((SECONDS - started)) s"
  [ $status -ne 124 ] || die "build timed out after 900 s, see $work/build.log"
  if [ $status -ne 0 ] || [ ! -x "$program" ]; then
    grep -m 5 '^%Error' "$work/build.log"
    die "build failed with status $status, see $work/build.log"
  fi
fi

# Run the bench
if [ -n "$program" ]; then
  log=$work/run.log
  echo "update_streams: running $program"
  started=$SECONDS
  timeout 300 "$program" +test=update_streams +period_ns=0.8 +verilator+quiet 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  echo "update_streams: run took $((SECONDS - started)) s"
  [ $status -ne 124 ] || die "run timed out after 300 s, see $log"
  [ $status -eq 0 ] || die "run ended with status $status, see $log"
else
  echo "update_streams: reading $log"
fi

# Find the bench's verdict, skipping the simulator's own report lines
last=$(grep -v -E '^- |^$' "$log" | tail -n 1)
case $last in
  "BENCH PASS"|"BENCH FAIL") ;;
  *) die "the log does not end with BENCH PASS or BENCH FAIL" ;;
esac

# Print the figures
problems=()
printf '\n%-15s' stream
printf '%10s' "${patterns[@]}"
printf '\n'
for stream in "${streams[@]}"; do
  printf '%-15s' "$stream"
  for pattern in "${patterns[@]}"; do
    name=update_${stream}_${pattern}_cycles
    value=$(awk -v name="$name" '$1 == "FIGURE" && $2 == name {print $3}' "$log" | tail -n 1)
    if [ -z "$value" ]; then
      printf '%10s' missing
      problems+=("$name missing")
    elif ! [[ $value =~ ^[0-9]+\.[0-9]$ ]]; then
      printf '%10s' unread
      problems+=("$name reads '$value'")
    else
      printf '%10s' "$value"
      if awk -v value="$value" -v limit="$limit" 'BEGIN {exit !(value > limit)}'; then
        problems+=("$name $value above $limit")
      fi
    fi
  done
  printf '\n'
done
echo

# Judge the run
errors=$(sed -n -E 's/^checked [0-9]+ verdicts, [0-9]+ responses, ([0-9]+) errors$/\1/p' "$log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || problems+=("bench reports ${errors:-an unknown number of} errors")
if [ ${#problems[@]} -gt 0 ]; then
  reasons=$(printf '%s, ' "${problems[@]}")
  die "${reasons%, }"
fi
echo "update_streams: PASS"
