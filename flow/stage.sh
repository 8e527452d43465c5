#!/bin/bash
# Flow stage runner
# Usage: flow/stage.sh LEVEL STAGE PREVIOUS OUTPUT INPUT... -- COMMAND...

set -eo pipefail

level=$1
stage=$2
previous=$3
output=$4
shift 4

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command=("$@")

dir=build/$level
mkdir -p "$dir/logs"
key_file=$dir/$stage.key
log=$dir/logs/$stage.log

# Hash what the stage reads
# File dates are ignored, so a touched file with the same content reruns nothing.
key=$(
  {
    echo "$stage"
    printf '%s\n' "${command[@]}"
    for name in "${inputs[@]}"; do
      if [ ! -f "$name" ]; then
        echo "stage $level/$stage: missing input $name" >&2
        exit 1
      fi
      echo "$name"
      cat "$name"
    done
    if [ "$previous" != "-" ]; then
      cat "$dir/$previous.key"
    fi
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$key_file" ] && [ -f "$dir/$output" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "== $level $stage: up to date"
  exit 0
fi

# Run and log the stage
rm -f "$key_file"
echo "== $level $stage: running, log in $log"
start=$(date +%s)
status=0
"${command[@]}" 2>&1 | tee "$log" || status=$?
seconds=$(( $(date +%s) - start ))

# Record the run
summary=$(grep -h '^SUMMARY' "$log" | sed 's/^SUMMARY //' | tr '\n' ' ' || true)
if [ $status -ne 0 ]; then
  echo "$(date '+%F %T') $level $stage FAILED after ${seconds}s $summary" >> build/flow_notes.txt
  echo "== $level $stage: FAILED after ${seconds}s" >&2
  exit $status
fi
if [ ! -f "$dir/$output" ]; then
  echo "== $level $stage: no $dir/$output written" >&2
  exit 1
fi
echo "$(date '+%F %T') $level $stage ${seconds}s $summary" >> build/flow_notes.txt
echo "$key" > "$key_file"
echo "== $level $stage: done in ${seconds}s"
