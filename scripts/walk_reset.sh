#!/usr/bin/env bash
# Walk start across a ring reset
set -u

if [ $# -lt 2 ]; then
  echo "usage: walk_reset.sh WORK_DIR RTL_FILE..."
  exit 2
fi
work=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIMULATE_RTL:?SIMULATE_RTL names no simulator}"
time_limit=${WALK_RESET_TIME_LIMIT:-300}

# check the inputs
bench=$root/tb/walk_reset_tb.sv
models="$root/tb/models/fakeram_256x128.v $root/tb/models/ICGx1_ASAP7_75t_L.v"
for input in "$@" $models "$bench"; do
  if [ ! -f "$input" ]; then
    echo "walk_reset: FAIL $input does not exist"
    exit 1
  fi
done
if ! grep -qE '^[[:space:]]*module[[:space:]]+btb_walker\b' "$@"; then
  echo "walk_reset: FAIL no source defines btb_walker, so these sources have no walk start to test"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
{
  for file in $models "$@" "$bench"; do echo "$file"; done
} > "$work/files.f"

# Run the trials and show the bench's lines as they come. Each start that
# passes is also summed up in its trial's line, so it stays in the log only.
log=$work/walk_reset.log
echo "walk_reset: $# RTL files, log in $log"
begin=$(date +%s%N)
timeout "$time_limit" $SIMULATE_RTL -f "$work/files.f" --top walk_reset_tb 2>&1 | tee "$log" \
  | grep --line-buffered '^walk_reset:' | grep --line-buffered -v 'loaded hash_q .*: PASS$'
status=${PIPESTATUS[0]}
elapsed=$(( ($(date +%s%N) - begin) / 1000000 ))
seconds=$(printf "%d.%03d" $((elapsed / 1000)) $((elapsed % 1000)))

# judge the run
summary=$(grep -E '^walk_reset: [0-9]+ trials, [0-9]+ starts taken' "$log" | tail -n 1)
if [ $status -eq 124 ]; then
  echo "walk_reset: FAIL the simulation ran past $time_limit s"
  exit 1
fi
if [ -z "$summary" ]; then
  grep -E -A 2 '^(ERROR|Error|error|FATAL)' "$log" | head -n 10
  tail -n 10 "$log"
  echo "walk_reset: FAIL the run ended without its summary (simulator exit $status, $seconds s)"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -qx 'walk_reset: PASS' "$log"; then
  echo "walk_reset: FAIL (simulator exit $status, $seconds s)"
  exit 1
fi
echo "walk_reset: PASS in $seconds s"
