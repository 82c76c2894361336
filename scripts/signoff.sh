#!/usr/bin/env bash
# ============================================================================
# signoff.sh  --  every level built and signed off, with the own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

# The outline (OUTLINE=spare, the 1.2 base and the default, compact, base,
# or fast, the speed grade) goes to make and, as the variant or the
# grade's own configurations, to each sign-off run.
export OUTLINE=${OUTLINE:-spare}
variant=(-D "variant=$OUTLINE")
# The speed grade (OUTLINE=fast) has configurations of its own.
if [ "$OUTLINE" = fast ]; then
    unit_config=(signoff/salu_unit_fast.toml)
    top_config=(signoff/salu_fast.toml)
    eco_config=(signoff/salu_ir_eco_fast.toml)
else
    unit_config=(signoff/salu_unit.toml "${variant[@]}")
    top_config=(signoff/salu.toml "${variant[@]}")
    eco_config=(signoff/salu_ir_eco.toml "${variant[@]}")
fi
log_dir=build/signoff/steps-$OUTLINE
mkdir -p "$log_dir"
results=$log_dir/results.txt

# SIGNOFF_FROM=STEP runs the sequence from that step on, in a build where
# the steps before it have run: their results are kept, and the earlier
# releases' comparisons are not repeated. Without it every step runs.
from=${SIGNOFF_FROM:-}
if [ -n "$from" ]; then
    if ! grep -q "^[A-Z]* $from " "$results" 2>/dev/null; then
        echo "SIGNOFF_FROM=$from: no earlier result of that step in $results"
        exit 2
    fi
    awk -v step="$from" '$2 == step { exit } { print }' "$results" > "$results.kept"
    mv "$results.kept" "$results"
else
    : > "$results"
fi

# RELEASE=1 makes the whole runs of the unit and of the top after its ECO,
# and on the 1.2 base those of the functional ECO, release runs, which add
# the release bars to every check.
release=()
if [ "${RELEASE:-0}" = 1 ]; then
    release=(--release)
fi

# RECORD=1 renews the record rows (runs/signoff.csv) from every whole run,
# after a change that moves the figures; the file is then committed.
record=()
if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi

# A step that passes with items left open (its last line says OPEN, make's
# own directory lines aside) is counted apart from those that passed.
step() {
    local name=$1
    shift
    if [ -n "$from" ]; then
        [ "$name" = "$from" ] || return 0
        from=""
    fi
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        if grep -v '^make\[[0-9]*\]: \(Entering\|Leaving\) directory' "$log_dir/$name.log" | tail -1 | grep -qw OPEN; then
            echo "OPEN $name ($((SECONDS - start)) s)" | tee -a "$results"
        else
            echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
        fi
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$results"
        tail -20 "$log_dir/$name.log"
    fi
    grep -v '^make\[[0-9]*\]: \(Entering\|Leaving\) directory' "$log_dir/$name.log" | tail -1
}

# The earlier releases, each built again from the commit that holds their
# RTL, in a work tree of its own, and compared with its digests. They share
# no file with this build, so they run beside it, one after the other, and
# the summary waits for them.
lane_pid=""
if [ -z "$from" ]; then
    (
        step release-1.0-layouts make release-1.0-layouts
        step release-1.1-layouts make release-1.1-layouts
        step release-1.2-layouts make release-1.2-layouts
    ) > "$log_dir/releases-lane.txt" 2>&1 &
    lane_pid=$!
fi

# The unit to GDS and its whole run. The compact outline's unit views read
# that run's extraction, so the views and the top follow it.
step bench-sources make bench-sources
step unit-layout make unit-final
step unit-signoff signoff run "${unit_config[@]}" -j 6 "${release[@]}" "${record[@]}"
step unit-views make unit-views

# The top to GDS and its whole run before the ECO, whose drop report the
# compact outline's ECO reads; then the ECO and its own whole run.
step top-layout make top-route bumps
step top-signoff signoff run "${top_config[@]}" -j 8 "${record[@]}"
step eco-layout make eco
step eco-signoff signoff run "${eco_config[@]}" -j 8 "${release[@]}" "${record[@]}"

# The top's views read its sign-off extraction
step eco-views       make eco-views

# Revision SUB_FLOOR on the 1.2 base: the unit's metal-only ECO and its
# whole run, its views, then the top with it and that run
if [ "$OUTLINE" = spare ]; then
    step func-layout       make func-synth func-eco
    step func-unit-signoff signoff run signoff/salu_unit_func_eco.toml -j 6 "${release[@]}" "${record[@]}"
    step func-unit-views   make func-eco-views
    step func-top-layout   make func-top
    # A whole run, not a release run: its frozen check refuses a start that
    # equals the final layout (signoff/pending, a 'tool:' row), and a
    # release run allows nothing open. func-top-unchanged stands in.
    step func-top-signoff  signoff run signoff/salu_func_eco.toml -j 8 "${record[@]}"
    step func-top-unchanged make func-top-unchanged
    step func-top-views    make func-top-views
fi

# The project's own checks, on the final design
step eco-targets     make eco-targets
step flat-timing     make flat-timing
step flat-timing-eco make flat-timing-eco
step targets         make targets
step targets-eco     make targets-eco
if [ "$OUTLINE" = spare ]; then
    step flat-timing-func make flat-timing-func
    step targets-func     make targets-func
    step sub-floor-timing make sub-floor-timing
    step gate-runs        make gate-runs
fi
step scan-sim        make scan-sim
step reset-sim       make reset-sim
step bist-sim        make bist-sim
step handoff         make handoff
# The speed grade's unit views time each gate input on its own, and its
# hand-off checks them against the unit's flat timing.
if [ "$OUTLINE" = fast ]; then
    step handoff-unit-timing make handoff-unit-timing
fi

if [ -n "$lane_pid" ]; then
    wait "$lane_pid"
    cat "$log_dir/releases-lane.txt"
fi

echo
passed=$(grep -c '^PASS' "$results")
open=$(grep -c '^OPEN' "$results")
failed=$(grep -c '^FAIL' "$results")
if [ "$open" -gt 0 ]; then
    echo "open: $(grep '^OPEN' "$results" | awk '{print $2}' | tr '\n' ' ')"
fi
if [ "$failed" -gt 0 ]; then
    echo "failed: $(grep '^FAIL' "$results" | awk '{print $2}' | tr '\n' ' ')"
fi
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
