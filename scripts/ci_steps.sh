#!/usr/bin/env bash
# Runs the CI steps in order, each with its log in build/ci, and ends with the count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
declare -A result

# step NAME NEEDS COMMAND..: NEEDS lists steps that must have passed, or '-'.
step() {
    local name=$1 needs=$2
    shift 2
    local log=build/ci/$name.log
    if [ "$needs" != - ]; then
        local need
        for need in ${needs//,/ }; do
            if [ "${result[$need]:-}" != pass ]; then
                echo "FAIL  $name (not run: $need did not pass)"
                result[$name]=fail
                failed=$((failed + 1))
                return
            fi
        done
    fi
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)"
        result[$name]=pass
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
        result[$name]=fail
        failed=$((failed + 1))
    fi
}

# collect NAME PID START: the verdict of a step that runs in the background.
collect() {
    local name=$1 pid=$2 start=$3
    local log=build/ci/$name.log
    if wait "$pid"; then
        echo "PASS  $name ($((SECONDS - start)) s)"
        result[$name]=pass
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
        result[$name]=fail
        failed=$((failed + 1))
    fi
}

toml=signoff/saharsa_mpr.toml
grade_toml=signoff/saharsa_mpr_1200mhz.toml

step design       -              python3 scripts/ci_design_json.py --check
step unit         -              make unit UNIT_DIR=build/ci/unit

# The testbench checks, mutants and coverage among them, run beside the layout steps.
if [ "${result[design]}" = pass ]; then
    function_start=$SECONDS
    signoff run $toml --only lock,design,bench,coverage,mutants --out build/ci/function > build/ci/function.log 2>&1 &
    function_pid=$!
fi
# The 1.2 GHz grade's lock, design and bench checks, with the core at 0.833 ns.
if [ "${result[design]}" = pass ]; then
    grade_start=$SECONDS
    signoff run $grade_toml --only lock,design,bench --out build/ci/grade > build/ci/grade.log 2>&1 &
    grade_pid=$!
fi
# The bench with its bound checks at both core periods and at depths 8 and 16, and the mutant proofs, beside the layout steps.
benches_start=$SECONDS
make bench-checks bench-1200mhz bench-depths mutant-proofs mutant-proofs-bad BENCH_DIR=build/ci/bench > build/ci/benches.log 2>&1 &
benches_pid=$!
# The capture run on each mutant of the test-mode change, beside the layout steps.
mutants_start=$SECONDS
make test-mode-mutants TEST_MODE_DIR=build/ci/test_mode > build/ci/test-mode-mutants.log 2>&1 &
mutants_pid=$!
step synthesis    -              make synth
step placement    synthesis      make place

# The early sign-off run is the longest step, so it goes beside the others on the placed design.
if [ "${result[placement]}" = pass ]; then
    early_start=$SECONDS
    make early > build/ci/early.log 2>&1 &
    early_pid=$!
fi
step flow-checks  placement      make check-place
step equivalence  placement      make equivalence
step floorplan    placement      make check-floorplan
if [ "${result[placement]}" = pass ]; then
    collect early "$early_pid" "$early_start"
else
    step early placement true
fi
if [ "${result[design]}" = pass ]; then
    collect function "$function_pid" "$function_start"
else
    step function design true
fi

if [ "${result[design]}" = pass ]; then
    collect grade "$grade_pid" "$grade_start"
else
    step grade design true
fi

collect benches "$benches_pid" "$benches_start"
collect test-mode-mutants "$mutants_pid" "$mutants_start"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
