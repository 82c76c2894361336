#!/usr/bin/env bash
# ============================================================================
# ci.sh  --  the landing checks, one line each and a summary
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -40 "$log"
    fi
}

# The sign-off command exits 0 on PASS, OPEN and PARTIAL only.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff "$@"
}

# Sign-off checks on the sources
signoff_step lock            lock
signoff_step unit-function   run signoff/salu_unit.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_unit
signoff_step top-function    run signoff/salu.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# Unit through placement, its checks and equivalence
step unit-flow make ci-flow

# Constraints and taps before routing
signoff_step unit-early run signoff/salu_unit.toml --early build/salu_unit/4_place.def --out build/ci/early_unit
step top-synth make build/salu/1_synth.v
signoff_step top-early run signoff/salu.toml --early build/salu/1_synth.v --out build/ci/early_top

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
