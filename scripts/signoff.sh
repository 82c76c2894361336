#!/usr/bin/env bash
# ============================================================================
# signoff.sh  --  every level built and signed off, with the own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff
log_dir=build/signoff/steps
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -20 "$log_dir/$name.log"
    fi
    tail -1 "$log_dir/$name.log"
}

# Unit to GDS and its views, then its whole run
step unit-layout  make unit-route
step unit-signoff signoff run signoff/salu_unit.toml -j 8

# Top to GDS on the unit's views, its feed points, then its whole run
step top-layout  make top-route bumps
step top-signoff signoff run signoff/salu.toml -j 8

# The project's own checks
step flat-timing make flat-timing
step targets     make targets
step scan-sim    make scan-sim
step reset-sim   make reset-sim
step bist-sim    make bist-sim
step handoff     make handoff

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
