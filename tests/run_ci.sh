#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_ci.sh  Checks run on every landing
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

ci=build/ci
mkdir -p "$ci"
rm -f "$ci"/*.status "$ci"/*.log

# Two lanes run side by side on 15 cores: the function checks at 6 jobs
# and the flow at its usual 8 threads, so that global placement repeats
# the full flow's result exactly.
FUNCTION_JOBS=6

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "==== $name: start"
    if "$@" > "$ci/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$ci/$name.status"
    else
        echo "FAIL $((SECONDS - start))" > "$ci/$name.status"
    fi
    echo "==== $name: $(cat "$ci/$name.status") s"
}

# signoff prints SIGNOFF PASS, OPEN or PARTIAL with exit 0 on success
signoff_step() {
    local log=$1
    shift
    signoff "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# ======================================================================
# Function lane
# ======================================================================
function_lane() {
    step signoff-lock     signoff lock
    step bitexact         make -s bitexact
    step signoff-function signoff_step "$ci/function.signoff" run signoff/leyburn.toml \
        --only lock,design,bench,coverage,mutants -j "$FUNCTION_JOBS" --out build/signoff/ci-function
}

# ======================================================================
# Flow lane
# ======================================================================
# Model and unit benches first, then the flow through global placement,
# its own checks and the early sign-off.
flow_lane() {
    step model           python3 -m pytest -q model/tests
    step unit-engine     make -s -C tests/unit/engine run BUILD="$PWD/$ci/unit-engine"
    step unit-input      env BUILD_DIR="$PWD/$ci/unit-input" bash tests/unit/input/run.sh
    step unit-control    env BUILD="$PWD/$ci/unit-control" bash tests/unit/control/run.sh
    step unit-resampler  env BUILD="$PWD/$ci/unit-resampler" bash tests/unit/resampler/run.sh
    step flow            make ci-flow
    step signoff-early   signoff_step "$ci/early.signoff" run signoff/leyburn.toml \
        --early build/flow/global_place.odb -j 8 --out build/signoff/ci-early
}

start=$SECONDS
function_lane &
flow_lane &
wait

# ======================================================================
# Logs and step table
# ======================================================================
steps="model unit-engine unit-input unit-control unit-resampler flow signoff-early signoff-lock bitexact signoff-function"
for name in $steps; do
    echo
    echo "==== $name log"
    cat "$ci/$name.log"
done

passed=0
failed=0
failures=()
echo
printf '%-18s %-8s %s\n' step result seconds
for name in $steps; do
    if [ -f "$ci/$name.status" ]; then
        read -r result seconds < "$ci/$name.status"
    else
        result=MISSING
        seconds=-
    fi
    printf '%-18s %-8s %s\n' "$name" "$result" "$seconds"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo "wall time $((SECONDS - start)) s"

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
