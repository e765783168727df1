#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and a closing tally.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# A verdict line that is not PASS, OPEN or PARTIAL fails the step
signoff_step() {
    local log="$1"
    shift
    signoff "$@" >"$log" 2>&1
    local status=$?
    tail -n 1 "$log"
    if [ $status -ne 0 ]; then
        return 1
    fi
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# A command that must fail with a FAIL line of its own
expect_failure() {
    local log
    log=$(mktemp)
    "$@" >"$log" 2>&1
    local status=$?
    cat "$log"
    if [ $status -eq 0 ]; then
        echo "the check passed on a bad input"
        return 1
    fi
    grep -q '^FAIL' "$log"
}

# Lock and function
step lock signoff lock
for level in cbd_counter cbd_rank cbd_top; do
    step "function-$level" signoff_step "$out/function-$level.signoff.log" \
        run "signoff/$level.toml" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants,faults}" \
        --out "$out/signoff/$level.function"
done

# The ACL-drop revision's RTL is a patch on a copy
step eco-rtl make eco-rtl
step function-cbd_counter_eco signoff_step "$out/function-cbd_counter_eco.signoff.log" \
    run signoff/cbd_counter_eco.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants,faults}" \
    --out "$out/signoff/cbd_counter_eco.function"
step function-cbd_top_eco signoff_step "$out/function-cbd_top_eco.signoff.log" \
    run signoff/cbd_top_eco.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants,faults}" \
    --out "$out/signoff/cbd_top_eco.function"

# Counter through global placement, with its gate
step place-cbd_counter make ci-place

# Rank and top netlists; the top's synthesis reads the placed partitions' abstracts
step synth-cbd_rank make synth-cbd_rank
step synth-cbd_top make synth-cbd_top TOP_VIEWS=abstract

# Early sign-off of every level
step early-cbd_counter signoff_step "$out/early-cbd_counter.signoff.log" \
    run signoff/cbd_counter.toml --early build/cbd_counter/results/3_place.odb --out "$out/signoff/cbd_counter.early"
for level in cbd_rank cbd_top; do
    step "early-$level" signoff_step "$out/early-$level.signoff.log" \
        run "signoff/$level.toml" --early "build/$level/synth.v" --out "$out/signoff/$level.early"
done

# Floorplan and scan targets, and the same check on a bad input, which must fail
step floorplan-check make check-cbd_counter
step floorplan-check-bad-input expect_failure make check-cbd_counter CHECK_CONFIG=tests/cases/cbd_counter_bad.mk

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
