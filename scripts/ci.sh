#!/usr/bin/env bash
# Landing checks of every level
set -u

make_command=${MAKE:-make}
base=${BASE_LEVEL:-carmine_btb}
final=${FINAL_LEVEL:-carmine_btb_final}
fast=${FAST_LEVEL:-carmine_btb_fast}
compact=${COMPACT_LEVEL:-carmine_btb_compact}
compact_final=${COMPACT_FINAL_LEVEL:-carmine_btb_compact_final}
eco=${ECO_LEVEL:-carmine_btb_final_eco1}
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
# chain PREFIX LEVEL TARGET... leaves the failed step's name in chain_failed.
chain() {
    local prefix=$1 level=$2
    shift 2
    chain_failed=""
    for target in "$@"; do
        if [ -n "$chain_failed" ]; then
            skip "$prefix-$target" "$chain_failed"
        elif ! step "$prefix-$target" "$level" "$target"; then
            chain_failed="$prefix-$target"
        fi
    done
    [ -z "$chain_failed" ]
}

# Run the checks of a placed layout, each whether or not the one before passed
# placed_checks PREFIX LEVEL
placed_checks() {
    local prefix=$1 level=$2 status=0
    for target in equivalence early check-floorplan; do
        step "$prefix-$target" "$level" "$target" || status=1
    done
    return $status
}

# Lane of one level: the bench beside the layout and the checks on it
# lane PREFIX LEVEL READY BENCH_TARGETS...
# READY is the marker file that the base lane writes once the base floorplan is
# built, or empty in the base lane itself. The bench reads only the sources, so
# it starts at once and runs whatever becomes of the layout.
lane() {
    local prefix=$1 level=$2 ready=$3 cause="" status=0 bench
    shift 3
    chain "$prefix" "$level" "$@" &
    bench=$!
    if [ -z "$ready" ]; then
        chain "$prefix" "$level" synth || cause=$chain_failed
        if [ -z "$cause" ]; then touch "$log_dir/$prefix-synth.ready"; fi
        touch "$log_dir/$prefix-synth.done"
        if [ -z "$cause" ]; then chain "$prefix" "$level" base-floorplan || cause=$chain_failed; fi
        if [ -z "$cause" ]; then touch "$log_dir/base-floorplan.ready"; fi
        touch "$log_dir/base-floorplan.done"
    else
        chain "$prefix" "$level" synth || cause=$chain_failed
        if [ -z "$cause" ]; then touch "$log_dir/$prefix-synth.ready"; fi
        touch "$log_dir/$prefix-synth.done"
        while [ ! -f "$log_dir/base-floorplan.done" ]; do sleep 5; done
        if [ -z "$cause" ] && [ ! -f "$ready" ]; then cause="the base floorplan"; fi
    fi
    if [ -z "$cause" ] && ! step "$prefix-place" "$level" place; then
        cause="$prefix-place"
    elif [ -n "$cause" ]; then
        skip "$prefix-place" "$cause"
    fi
    if [ -z "$cause" ]; then
        placed_checks "$prefix" "$level" || status=1
    else
        for target in equivalence early check-floorplan; do skip "$prefix-$target" "$cause"; done
        status=1
    fi
    wait $bench || status=1
    return $status
}

# Wait for a marker of another lane: await NAME, true once NAME.ready exists
await() {
    while [ ! -f "$log_dir/$1.done" ]; do sleep 5; done
    [ -f "$log_dir/$1.ready" ]
}

# Lane of a compact level: the layout in the compact outline, through placement
# and the checks on it
# compact_lane PREFIX LEVEL SYNTH_PREFIX [BASE_PREFIX]
# The compact base takes its netlist from the base lane (SYNTH_PREFIX), whose
# synthesis reads the same sources and design list, and its bench covers the
# compact base's sources. With SYNTH_PREFIX empty, the lane synthesizes its own
# sources and runs their bench and walk reset test beside the layout. The compact final revision
# places on the compact base floorplan that BASE_PREFIX writes.
compact_lane() {
    local prefix=$1 level=$2 synth=$3 base_prefix=${4:-} cause="" status=0 bench=""
    if [ -z "$synth" ]; then
        chain "$prefix" "$level" bench walk-reset-sim &
        bench=$!
        chain "$prefix" "$level" synth || cause=$chain_failed
    elif ! await "$synth-synth"; then
        cause="$synth-synth"
    fi
    if [ -n "$cause" ]; then
        :
    elif [ -n "$base_prefix" ] && ! await "$base_prefix-base-floorplan"; then
        cause="$base_prefix-base-floorplan"
    elif [ -z "$base_prefix" ]; then
        chain "$prefix" "$level" base-floorplan || cause=$chain_failed
        if [ -z "$cause" ]; then touch "$log_dir/$prefix-base-floorplan.ready"; fi
    fi
    [ -n "$base_prefix" ] || touch "$log_dir/$prefix-base-floorplan.done"
    if [ -z "$cause" ] && ! step "$prefix-place" "$level" place; then
        cause="$prefix-place"
    elif [ -n "$cause" ]; then
        skip "$prefix-place" "$cause"
    fi
    if [ -z "$cause" ]; then
        placed_checks "$prefix" "$level" || status=1
    else
        for target in equivalence early check-floorplan; do skip "$prefix-$target" "$cause"; done
        status=1
    fi
    if [ -n "$bench" ]; then
        wait $bench || status=1
    fi
    return $status
}

# Copy and patch the sources of the patched levels once each, before their
# lanes start side by side
chain final "$final" copy
final_copied=$?
chain fast "$fast" copy
fast_copied=$?
chain compact-final "$compact_final" copy
compact_final_copied=$?
chain final-eco1 "$eco" copy
eco_copied=$?

# Run the three levels side by side, one lane each. The final revision and the
# fast speed grade place on the base floorplan, which the base lane writes first.
ready="$log_dir/base-floorplan.ready"
lane base "$base" "" bench &
base_lane=$!
if [ $final_copied -eq 0 ]; then
    lane final "$final" "$ready" bench bench-broken walk-reset-sim &
else
    touch "$log_dir/final-synth.done"
    for target in synth place equivalence early check-floorplan bench bench-broken walk-reset-sim; do
        skip "final-$target" final-copy
    done &
fi
final_lane=$!
if [ $fast_copied -eq 0 ]; then
    lane fast "$fast" "$ready" bench walk-reset-sim &
else
    for target in synth place equivalence early check-floorplan bench walk-reset-sim; do skip "fast-$target" fast-copy; done &
fi
fast_lane=$!
compact_lane compact "$compact" base &
compact_lane=$!
if [ $compact_final_copied -eq 0 ]; then
    compact_lane compact-final "$compact_final" "" compact &
else
    for target in bench walk-reset-sim synth place equivalence early check-floorplan; do
        skip "compact-final-$target" compact-final-copy
    done &
fi
compact_final_lane=$!

# The ECO stepping's sources: its bench and walk reset test alone, since its
# layout is made from the final revision's routed layout and not in this run
if [ $eco_copied -eq 0 ]; then
    chain final-eco1 "$eco" bench walk-reset-sim &
else
    for target in bench walk-reset-sim; do skip "final-eco1-$target" final-eco1-copy; done &
fi
eco_lane=$!
wait $base_lane $final_lane $fast_lane $compact_lane $compact_final_lane $eco_lane

# Report the utilization of the placed layouts side by side
for name in base final fast compact compact-final; do
    if [ -f "$log_dir/$name-check-floorplan.log" ]; then
        line=$(grep -m 1 'check_floorplan: [A-Z]* utilization' "$log_dir/$name-check-floorplan.log")
        echo "ci: $name ${line#check_floorplan: }"
    fi
done

# Compare the frozen floorplan of the placed layouts, and show the comparison failing
placed=$(grep -c '^ci: \(base\|final\|fast\|compact\|compact-final\)-place passed' "$log_dir/results")
if [ "$placed" -eq 5 ]; then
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
