#!/usr/bin/env bash
# Scan shift simulation
set -u

if [ $# -ne 3 ]; then
  echo "usage: scan_shift.sh NETLIST CHAIN_LIST WORK_DIR"
  exit 2
fi
netlist=$1
chains=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
: "${OPENROAD:?OPENROAD names no timer}"
: "${SIMULATE_GATES:?SIMULATE_GATES names no simulator}"
: "${CELL_MODELS:?CELL_MODELS names no cell models}"

for input in "$netlist" "$chains" $CELL_MODELS; do
  if [ ! -f "$input" ]; then
    echo "scan_shift: FAIL $input does not exist"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# trace the chains and write the bench's tables
echo "scan_shift: tracing $netlist against $chains"
SCAN_NETLIST=$netlist SCAN_CHAINS=$chains SCAN_TABLE=$work/chains.svh \
  $OPENROAD -exit -no_init -log "$work/trace.log" "$root/scripts/scan_shift.tcl" > /dev/null 2>&1
trace_status=$?
grep '^scan_shift:' "$work/trace.log" | grep -v ' traced, ' || true
grep -c '^scan_shift: chain .* traced, ' "$work/trace.log" | sed 's/^/scan_shift: chains traced: /'
if [ ! -s "$work/chains.svh" ]; then
  echo "scan_shift: FAIL the tracer wrote no tables, see $work/trace.log"
  exit 1
fi

# shift through the netlist
{
  echo "+incdir+$work"
  for model in $CELL_MODELS; do echo "$model"; done
  echo "$root/tb/models/fakeram_256x128.v"
  echo "$netlist"
  echo "$root/scripts/scan_shift_tb.sv"
} > "$work/files.f"
echo "scan_shift: simulating, log in $work/sim.log"
start=$(date +%s)
$SIMULATE_GATES -f "$work/files.f" --top scan_shift_tb > "$work/sim.log" 2>&1
sim_status=$?
grep '^scan_shift:' "$work/sim.log"
echo "scan_shift: simulation took $(( $(date +%s) - start )) s"

# judge
closing=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$closing" ]; then
  tail -n 20 "$work/sim.log"
  echo "scan_shift: FAIL the simulation ended without its summary"
  exit 1
fi
if [ $trace_status -ne 0 ] || [ $sim_status -ne 0 ] || [ "${closing##*passed, }" != "0 failed" ]; then
  grep -E -A 1 '^(ERROR|Error|error)' "$work/sim.log" | grep -v 'chains failed' | head -n 6
  echo "scan_shift: FAIL (tracer exit $trace_status, simulator exit $sim_status)"
  exit 1
fi
echo "scan_shift: PASS, every chain shifts as listed"
