#!/usr/bin/env bash
# Landing checks of both revisions
set -u

make_command=${MAKE:-make}
base=${BASE_LEVEL:-carmine_btb}
final=${FINAL_LEVEL:-carmine_btb_final}
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
started=$(date +%s)

# Run one target of a level, then print its log and result: step NAME LEVEL TARGET
step() {
    local name=$1 level=$2 target=$3 start result
    start=$(date +%s)
    echo "ci: $name started"
    if $make_command --no-print-directory LEVEL="$level" "$target" > "$log_dir/$name.log" 2>&1; then
        result=passed
    else
        result=FAILED
    fi
    sed "s/^/$name| /" "$log_dir/$name.log"
    echo "ci: $name $result ($(( $(date +%s) - start )) s)" | tee -a "$log_dir/results"
    [ "$result" = passed ]
}

# Count a step that can't run, because one before it failed: skip NAME CAUSE
skip() {
    echo "ci: $1 not run, $2 failed" | tee -a "$log_dir/results"
}

# Run steps of one level in order, and count the rest as not run after a failure
# chain PREFIX LEVEL TARGET...
chain() {
    local prefix=$1 level=$2 failed=""
    shift 2
    for target in "$@"; do
        if [ -n "$failed" ]; then
            skip "$prefix-$target" "$failed"
        elif ! step "$prefix-$target" "$level" "$target"; then
            failed="$prefix-$target"
        fi
    done
    [ -z "$failed" ]
}

# Copy and patch the final sources once, before the final level's steps start side by side
chain final "$final" copy
copied=$?

# Run the benches beside synthesis, with the final revision's broken copies after its
# bench, and the base floorplan that the final layout starts from
chain base "$base" bench &
base_bench=$!
if [ $copied -eq 0 ]; then
    chain final "$final" bench bench-broken &
else
    { skip final-bench final-copy; skip final-bench-broken final-copy; } &
fi
final_bench=$!
chain base "$base" synth base-floorplan &
base_front=$!
if [ $copied -eq 0 ]; then
    chain final "$final" synth &
else
    skip final-synth final-copy &
fi
final_front=$!
wait $base_front
base_ready=$?
wait $final_front
final_ready=$?

# Place both levels side by side, each with equivalence, early sign-off and floorplan check
layout_steps="place equivalence early check-floorplan"
if [ $base_ready -eq 0 ]; then
    chain base "$base" $layout_steps &
else
    for target in $layout_steps; do skip "base-$target" "base synthesis or floorplan"; done &
fi
base_layout=$!
if [ $base_ready -eq 0 ] && [ $final_ready -eq 0 ]; then
    chain final "$final" $layout_steps &
else
    for target in $layout_steps; do skip "final-$target" "synthesis or the base floorplan"; done &
fi
final_layout=$!
wait $base_layout
base_placed=$?
wait $final_layout
final_placed=$?
wait $base_bench $final_bench

# Report the utilization of both placed layouts side by side
for name in base final; do
    if [ -f "$log_dir/$name-check-floorplan.log" ]; then
        line=$(grep -m 1 'check_floorplan: [A-Z]* utilization' "$log_dir/$name-check-floorplan.log")
        echo "ci: $name ${line#check_floorplan: }"
    fi
done

# Compare the frozen floorplan of the two placed layouts, and show the comparison failing
if grep -q '^ci: base-place passed' "$log_dir/results" && grep -q '^ci: final-place passed' "$log_dir/results"; then
    step compare-floorplans "$base" compare-floorplans
    step compare-floorplans-case "$base" compare-floorplans-case
else
    skip compare-floorplans "a placement"
    skip compare-floorplans-case "a placement"
fi

passed=$(grep -c ' passed (' "$log_dir/results")
failed=$(grep -vc ' passed (' "$log_dir/results")
echo "ci: $passed passed, $failed failed or not run, in $(( $(date +%s) - started )) s"
[ "$failed" -eq 0 ]
