#!/usr/bin/env bash
# the project's test command: function checks, the flow through placement with its constraint,
# floorplan and scan checks, and the early sign-off run on the placed database
set -u
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

# a signoff run passes here on exit 0 with a last line of PASS, OPEN or PARTIAL
verdict() {
    local log="$1"
    shift
    "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step function verdict build/ci/function.log \
    signoff run signoff/barwing_xtp.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/ci/function
step bench-rules-fail make test-bench-rules
step signoff-inputs make signoff-inputs
step signoff-inputs-fail make test-signoff-inputs

# release 1.2: the reader mask on a patched copy of the sources
# Its function checks run beside the placement, which keeps one core busy.
step eco-sources make eco-sources
verdict build/ci/eco_function.log \
    signoff run signoff/barwing_xtp_eco.toml -j "$jobs" --only design,bench,mutants,coverage --out build/ci/eco_function \
    > /dev/null 2>&1 &
eco_function=$!
step case-addresses-fail make test-case-addresses
step eco-assertions make eco-assertions
step eco-assertions-fail make test-eco-assertions
step place make place
step constraints-fail make test-constraints
step floorplan make check
step floorplan-fail make test-check
step early verdict build/ci/early.log \
    signoff run signoff/barwing_xtp.toml -j "$jobs" --early build/flow/barwing_xtp12/4_4_detail_place.odb --out build/ci/early

step eco-function wait "$eco_function"
cat build/ci/eco_function.log

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
