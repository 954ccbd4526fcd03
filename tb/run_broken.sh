#!/usr/bin/env bash
# Broken copies of the RTL against their tests
set -u

# BENCH_ROOT names another tree with rtl, model, tb and tests, such as a level's patched copy
root=$(cd "${BENCH_ROOT:-$(dirname "$0")/..}" && pwd)
: "${SIMULATE:?SIMULATE names no simulator}"
work=${BENCH_WORK:-$(pwd)/build/tb_work/broken}
cd "$root"

# patch in tests/cases and the test that must fail on it
cases=(
  "bench_isolation_way_hash isolation"
  "bench_isolation_snapshot_hash isolation"
  "bench_isolation_l0_hash isolation"
  "bench_l0_switch_fill l0_switch"
  "bench_l0_walk_fill l0_walk"
  "bench_walker_row_collision walker_row_collision"
  "bench_walker_drain_sweep walker_drain_sweep"
  "bench_walk_full_last_row walk_full"
  "bench_walk_start_snapshot walk_start"
  "bench_walk_meets_drain walk_meets"
  "bench_workload_lookup_index workload"
)

rm -rf "$work"
mkdir -p "$work"
failed=0
for entry in "${cases[@]}"; do
  read -r name test <<< "$entry"
  copy=$work/$name
  log=$copy/run.log
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"

  # apply the patch to the copy
  if ! patch -s -d "$copy" -p1 < "tests/cases/$name.patch" > "$copy/patch.log" 2>&1; then
    echo "$name: FAIL, the patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  {
    sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e "s|^|$copy/|" rtl/files.f
    printf '%s\n' tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v \
      model/btb_ref_model.sv tb/btb_tb_pkg.sv tb/carmine_btb_tb.sv
  } > "$copy/files.f"

  # run the test, which must end in BENCH FAIL
  timeout 300 $SIMULATE -f "$copy/files.f" --top carmine_btb_tb --seed 1 \
    +test="$test" +seed=1 +period_ns=1.071 > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  where=$(grep -m 1 -E '^\[[0-9.]+\] cycle [0-9]+' "$log" | sed 's/^\[[^]]*\] //')
  if [ "$verdict" = "BENCH FAIL" ]; then
    echo "$name: $test failed as it must, $where"
  else
    echo "$name: FAIL, $test ended with '${verdict:-no verdict}' on the broken copy, log in $log"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "broken copies: $failed of ${#cases[@]} were not caught"
  exit 1
fi
echo "broken copies: all ${#cases[@]} caught"
