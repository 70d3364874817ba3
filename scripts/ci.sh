#!/usr/bin/env bash
# the project's test command: function checks, the flow through global placement, early sign-off and the floorplan check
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

verdict() {
    # a signoff run passes here on exit 0 with a verdict line of PASS, OPEN or PARTIAL
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step function verdict build/ci/function.log \
    signoff run signoff/barwing_xtp.toml -j "$jobs" --only lock,design,bench,mutants --out build/ci/function
step place make place
step floorplan make check-floorplan
step floorplan-fails make check-floorplan-fails
step early verdict build/ci/early.log \
    signoff run signoff/barwing_xtp.toml -j "$jobs" --early "$(make -s placed-odb)" --out build/ci/early

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
