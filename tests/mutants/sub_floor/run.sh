#!/usr/bin/env bash
# ============================================================================
# run.sh  --  SUB_FLOOR mutants against the directed run
# ============================================================================
# run.sh [WORK_DIR]    default build/func/mutants, after make func-sources
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
mutants=${SUB_FLOOR_MUTANTS:-$root/tests/mutants/sub_floor}
work=${1:-$root/build/func/mutants}
source_copy=$root/build/func/src
plusargs=${SUB_FLOOR_PLUSARGS:-+test=sub_floor +seed=9}
mode=${SUB_FLOOR_MODE:-four-state}
limit=${SUB_FLOOR_TIMEOUT:-600}
export SIM=${SIM:-bash tools/sim.sh}

give_up() {
    echo "error: $1"
    echo "0 passed, 1 failed"
    exit 1
}

mkdir -p "$work" && work=$(cd "$work" && pwd)
for file in "$source_copy/tb/salu_tb.sv" "$source_copy/tb/salu_ref_model.sv" macros/fakeregfile_128x64.v; do
    [ -f "$file" ] || give_up "no $file (run make func-sources first)"
done
patches=$(ls "$mutants"/*.patch 2> /dev/null)
[ -n "$patches" ] || give_up "no mutant patches in $mutants"

# cell models for the clock gate that the RTL instantiates
[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
python3 scripts/cell_models.py --platform-models "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
    --netlist "$source_copy/rtl/salu_clock_gate.v" --out "$work/cells/aliases.v" \
    --list "$work/cells/files.f" > "$work/cells.log" 2>&1 || give_up "cell models: $(tail -1 "$work/cells.log")"

# $1 name, $2 RTL folder; sets verdict to PASS, FAIL or NONE and detail
simulate() {
    local name=$1 rtl=$2
    local dir=$work/$name
    local code
    cat "$work/cells/files.f" > "$dir/files.f"
    for file in "$root/macros/fakeregfile_128x64.v" "$rtl"/*.v "$source_copy/tb/salu_ref_model.sv" \
                "$source_copy/tb/salu_tb.sv"; do
        echo "$file" >> "$dir/files.f"
    done
    # shellcheck disable=SC2086
    timeout "$limit" $SIM "$mode" "$dir/sim" salu_tb "$dir/files.f" $plusargs > "$dir/sim.log" 2>&1
    code=$?
    verdict=NONE
    detail="exit $code, no BENCH line"
    if grep -q "^BENCH FAIL" "$dir/sim.log"; then
        verdict=FAIL
        detail="$(grep -m1 "^ERROR" "$dir/sim.log" || grep -m1 "^BENCH FAIL" "$dir/sim.log")"
    elif [ "$code" -eq 0 ] && [ "$(grep "^BENCH " "$dir/sim.log" | tail -1)" = "BENCH PASS" ]; then
        verdict=PASS
        detail="BENCH PASS"
    fi
    [ "$code" -eq 124 ] && detail="time-out after $limit s"
}

passed=0
failed=0

# The unchanged copy must pass, or no mutant verdict means anything.
rm -rf "$work/control" && mkdir -p "$work/control"
simulate control "$source_copy/rtl"
if [ "$verdict" = PASS ]; then
    echo "ok        control: unchanged sources pass ($plusargs)"
else
    echo "FAIL      control: $verdict, $detail (see $work/control/sim.log)"
    echo "0 passed, 1 failed"
    exit 1
fi

for patch in $patches; do
    name=$(basename "$patch" .patch)
    dir=$work/$name
    rm -rf "$dir" && mkdir -p "$dir"
    cp -r "$source_copy/rtl" "$dir/"
    if ! patch -p0 -d "$dir" --batch --fuzz=0 --no-backup-if-mismatch --quiet < "$patch" > "$dir/patch.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL      $name: patch does not apply (see $dir/patch.log)"
        continue
    fi
    simulate "$name" "$dir/rtl"
    case $verdict in
        FAIL)
            passed=$((passed + 1))
            echo "killed    $name: $detail"
            ;;
        PASS)
            failed=$((failed + 1))
            echo "SURVIVED  $name: the directed run passes with the mutant in"
            ;;
        *)
            failed=$((failed + 1))
            echo "FAIL      $name: no verdict, $detail (see $dir/sim.log)"
            ;;
    esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
