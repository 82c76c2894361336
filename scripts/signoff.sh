#!/usr/bin/env bash
# ============================================================================
# signoff.sh  --  every level built and signed off, with the own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

# The outline (OUTLINE=compact, the default, or base) goes to make and, as the variant, to
# each sign-off run.
export OUTLINE=${OUTLINE:-compact}
variant=(-D "variant=$OUTLINE")
log_dir=build/signoff/steps-$OUTLINE
mkdir -p "$log_dir"
results=$log_dir/results.txt
: > "$results"

# RELEASE=1 makes the whole runs of the unit and of the top after its ECO
# release runs, which add the release bars to every check.
release=()
if [ "${RELEASE:-0}" = 1 ]; then
    release=(--release)
fi

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$results"
        tail -20 "$log_dir/$name.log"
    fi
    tail -1 "$log_dir/$name.log"
}

# The unit to GDS and its whole run. The compact outline's unit views read
# that run's extraction, so the views and the top follow it.
step unit-layout make unit-final
step unit-signoff signoff run signoff/salu_unit.toml "${variant[@]}" -j 6 "${release[@]}"
step unit-views make unit-views

# The top to GDS and its whole run before the ECO, whose drop report the
# compact outline's ECO reads; then the ECO and its own whole run.
step top-layout make top-route bumps
step top-signoff signoff run signoff/salu.toml "${variant[@]}" -j 8
step eco-layout make eco
step eco-signoff signoff run signoff/salu_ir_eco.toml "${variant[@]}" -j 8 "${release[@]}"

# The top's views read its sign-off extraction
step eco-views       make eco-views

# The project's own checks
step eco-targets     make eco-targets
step flat-timing     make flat-timing
step flat-timing-eco make flat-timing-eco
step targets         make targets
step targets-eco     make targets-eco
step scan-sim        make scan-sim
step reset-sim       make reset-sim
step bist-sim        make bist-sim
step handoff         make handoff

echo
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
if [ "$failed" -gt 0 ]; then
    echo "failed: $(grep '^FAIL' "$results" | awk '{print $2}' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
