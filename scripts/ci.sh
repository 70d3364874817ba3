#!/usr/bin/env bash
# usage: scripts/ci.sh [function] [flow], both when none is named
set -u
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-4}"
groups="${*:-function flow}"
passed=0
failed=0
failures=""
ci_start=$SECONDS

for group in $groups; do
    case "$group" in
        function|flow) ;;
        *) echo "unknown group $group: the groups are function and flow"; exit 2 ;;
    esac
done

count() {
    local name="$1" status="$2" seconds="$3"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: passed in $seconds s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAILED in $seconds s"
    fi
}

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    "$@"
    count "$name" $? $((SECONDS - start))
}

# a signoff run passes here on exit 0 with a last line of PASS, OPEN or PARTIAL
verdict() {
    local log="$1"
    shift
    "$@" > "$log" 2>&1
    local status=$?
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

logged() {
    local log="$1"
    shift
    "$@" > "$log" 2>&1
}

# A background step writes its status and time, which finish reads after
# the step has ended.
declare -A background
begin() {
    local name="$1"
    shift
    echo "=== $name: started: $*"
    rm -f "build/ci/$name.status"
    ( start=$SECONDS; "$@"; echo "$? $((SECONDS - start))" > "build/ci/$name.status" ) &
    background[$name]=$!
}

finish() {
    local name="$1" status=1 seconds=0
    wait "${background[$name]}"
    [ -f "build/ci/$name.status" ] && read -r status seconds < "build/ci/$name.status"
    cat "build/ci/$name.log"
    count "$name" "$status" "$seconds"
}

mkdir -p build/ci

# The derivative's placement (four threads) runs beside the function checks.
# It writes only under its own build folder, which no function step reads.
if [[ " $groups " == *" flow "* ]]; then
    begin place logged build/ci/place.log make --no-print-directory place
fi

if [[ " $groups " == *" function "* ]]; then
    # both configurations' function checks side by side
    begin function-barwing_xtp verdict build/ci/function-barwing_xtp.log \
        signoff run signoff/barwing_xtp.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/ci/function-barwing_xtp
    begin function-barwing_xtp12 verdict build/ci/function-barwing_xtp12.log \
        signoff run signoff/barwing_xtp12.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/ci/function-barwing_xtp12
    finish function-barwing_xtp
    finish function-barwing_xtp12

    for design in design.json designs/barwing_xtp12.json; do
        level=barwing_xtp
        [ "$design" = design.json ] || level=$(basename "$design" .json)
        step "bench-rules-$level" make --no-print-directory test-bench-rules BENCH_DESIGNS="$design"
        step "case-addresses-$level" make --no-print-directory test-case-addresses BENCH_DESIGNS="$design"
        step "assertions-$level" make --no-print-directory assertions BENCH_DESIGNS="$design"
        step "assertions-fail-$level" make --no-print-directory test-assertions BENCH_DESIGNS="$design"
    done
    step signoff-inputs make --no-print-directory signoff-inputs
    step signoff-inputs-fail make --no-print-directory test-signoff-inputs
else
    echo "=== function: not run, not named on the command line"
fi

if [[ " $groups " == *" flow "* ]]; then
    # the derivative's flow through placement
    finish place
    step constraints-fail make --no-print-directory test-constraints
    step floorplan make --no-print-directory check
    step floorplan-fail make --no-print-directory test-check
    step early verdict build/ci/early.log \
        signoff run signoff/barwing_xtp12.toml -j "$jobs" --early build/barwing_xtp12/flow/4_4_detail_place.odb --out build/ci/early
    cat build/ci/early.log
else
    echo "=== flow: not run, not named on the command line"
fi

[ -z "$failures" ] || echo "failed steps:$failures"
echo "groups run: $groups"
echo "$passed passed, $failed failed in $((SECONDS - ci_start)) s"
[ "$failed" -eq 0 ]
