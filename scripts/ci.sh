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

# Sign-off checks on the sources, with the bench's patched copy
signoff_step lock            lock
step bench-sources make bench-sources
signoff_step unit-function   run signoff/salu_unit.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_unit
signoff_step top-function    run signoff/salu.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# The revision SUB_FLOOR on the patched copy of the sources: the unit's and
# the top's bench, coverage and mutants, and the mutants of the new logic
step func-sources make func-sources
signoff_step unit-func-function run signoff/salu_unit_func_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_unit_func
signoff_step top-func-function run signoff/salu_func_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_top_func
step sub-floor-mutants bash tests/mutants/sub_floor/run.sh

# The speed grade (release 1.3): its patched copy's bench, coverage and
# mutants at 833 ps
step fast-sources make OUTLINE=fast build/fast/src/stamp
signoff_step unit-fast-function run signoff/salu_unit_fast.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_unit_fast

# The unit of each outline through placement, its checks and equivalence
step unit-flow-base    make ci-flow OUTLINE=base
step unit-flow-compact make ci-flow OUTLINE=compact
step unit-flow-spare   make ci-flow OUTLINE=spare
step unit-flow-fast    make ci-flow OUTLINE=fast

# Constraints and taps before routing
signoff_step unit-early-base run signoff/salu_unit.toml -D variant=base \
    --early build/base/salu_unit/4_place.def --out build/ci/early_unit_base
signoff_step unit-early-compact run signoff/salu_unit.toml -D variant=compact \
    --early build/compact/salu_unit/4_place.def --out build/ci/early_unit_compact
signoff_step unit-early-spare run signoff/salu_unit.toml -D variant=spare \
    --early build/spare/salu_unit/4_place.def --out build/ci/early_unit_spare
signoff_step unit-early-fast run signoff/salu_unit_fast.toml \
    --early build/fast/salu_unit/4_place.def --out build/ci/early_unit_fast
step top-synth make build/compact/salu/1_synth.v OUTLINE=compact
signoff_step top-early run signoff/salu.toml -D variant=compact --early build/compact/salu/1_synth.v --out build/ci/early_top

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
