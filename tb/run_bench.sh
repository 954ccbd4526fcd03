#!/usr/bin/env bash
# Build the carmine_btb testbench and run every test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
# BENCH_WORK moves the build and the logs elsewhere
work=${BENCH_WORK:-$root/build/tb_work/bench}
mkdir -p "$work/logs"
cd "$root"

runs=(
  "+test=workload +seed=1"
  "+test=conflicts +seed=1"
  "+test=forward +seed=1"
  "+test=backpressure +seed=1"
  "+test=core_reset +seed=1"
  "+test=ring_reset +seed=1"
  "+test=config +seed=1"
  "+test=l0 +seed=1"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=context +seed=1"
  "+test=walker +seed=1"
)

# this run corrupts one expected value and must fail
expected_failure="+test=random +seed=1 +inject_error"

# build
if [ ! -f rtl/files.f ]; then
  echo "rtl/files.f is missing"
  exit 1
fi
echo "building the testbench in $work"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module carmine_btb_tb --Mdir "$work/obj" -o carmine_btb_tb \
    -f rtl/files.f tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v \
    model/btb_ref_model.sv tb/btb_tb_pkg.sv tb/carmine_btb_tb.sv > "$work/logs/build.log" 2>&1; then
  grep -E '%Error' "$work/logs/build.log" | head -20
  echo "build failed, see $work/logs/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# run one set of plusargs; prints the verdict and the time
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  local log=$work/logs/$name.log
  local begin end verdict
  begin=$(date +%s.%N)
  timeout 120 "$work/obj/carmine_btb_tb" $args +period_ns=1.071 > "$log" 2>&1
  end=$(date +%s.%N)
  # the simulator may print its own summary after the bench's last line
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  case $verdict in
    "BENCH PASS"|"BENCH FAIL") ;;
    *) verdict="no verdict" ;;
  esac
  printf '%-44s %-11s %6.1f s\n' "$args" "$verdict" "$(echo "$end - $begin" | bc)"
  [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"
}

failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  run_one "$args" || failed=$((failed + 1))
done
total_end=$(date +%s.%N)
printf 'all runs: %.1f s\n' "$(echo "$total_end - $total_start" | bc)"
grep -h '^FIGURE' "$work"/logs/test-workload*.log

echo "error injection, expected to fail:"
if run_one "$expected_failure"; then
  echo "the corrupted run passed, so the comparison does not work"
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "$failed run(s) failed"
  exit 1
fi
echo "every run behaved as expected"
