#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}

# The flow repeats exactly only at the thread count of the committed runs
flow_threads=4

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

# Run one step, log it and count the result
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
        tail -n 15 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}

# Locked limits
step lock signoff lock

# Testbench, design description, coverage and mutants at each level
for level in lcr_slice lcr_top; do
    step "function_$level" signoff run "signoff/$level.toml" \
        --only lock,design,bench,coverage,mutants -j "$threads" --out "build/signoff/ci_function_$level"
done

# Four-state run: no control output unknown after reset, and the bad case;
# the register-file models must catch a read and a write of one row
step xcheck make xcheck xcheck-bad collision-bad THREADS="$threads"

# Command spacing on the ring, and the old station rule as its bad case
step ring_spacing make ring-spacing ring-spacing-bad THREADS="$threads"

# Flow at full size to the final layout of each level, the top on the
# routed slice's views, with the router's violations and the slack checked
step flow make final THREADS="$flow_threads"
step routed make check-routed check-routed-bad

# Measure both extractions, and see the measures and the unit target fail on bad input
step measures make rc-compare rc-compare-bad check-targets-bad TARGET_STAGE=6_final THREADS="$flow_threads"
step constraints make check-constraints

# Scan shift through every chain of each placed level, and the bad case
step scan make scan-sim scan-sim-bad THREADS="$threads"

# Constraints and taps on each placed level
for level in lcr_slice lcr_top; do
    step "early_$level" signoff run "signoff/$level.toml" \
        --early "build/$level/3_place.def" -j "$threads" --out "build/signoff/ci_early_$level"
done

# Floorplan and scan plan, with the bad case that must fail
step floorplan make check-floorplan THREADS="$threads"

# Final netlist of each level against the RTL
step equivalence make equivalence lcr_slice_EQ_STAGE=final lcr_top_EQ_STAGE=final THREADS="$threads"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
