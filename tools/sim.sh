#!/usr/bin/env bash
# ============================================================================
# sim.sh  --  testbench runs in the two-state and four-state simulators
# ============================================================================
# sim.sh two-state|four-state WORK_DIR TOP FILE_LIST [PLUSARGS...]
set -euo pipefail

mode=$1
work=$2
top=$3
list=$4
shift 4
seed=${SIM_SEED:-1}
threads=${SIM_THREADS:-4}

mkdir -p "$work"
case $mode in
    # Verilator from a random start
    two-state)
        command -v verilator > /dev/null || { echo "error: verilator not found"; exit 2; }
        verilator --binary --timing -j "$threads" --top-module "$top" --Mdir "$work/obj" \
            --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-COMBDLY -Wno-LATCH -Wno-UNOPTFLAT \
            -O1 -f "$list" > "$work/build.log" 2>&1 \
            || { tail -40 "$work/build.log"; echo "error: verilator build failed"; exit 2; }
        "$work/obj/V$top" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@"
        ;;

    # poppy from X, cells without their timing
    four-state)
        command -v poppy > /dev/null || { echo "error: poppy not found"; exit 2; }
        poppy sim -f "$list" --top "$top" --seed "$seed" -nospecify --threads "$threads" \
            --build-threads "$threads" "$@"
        ;;

    *)
        echo "error: unknown simulation mode $mode"
        exit 2
        ;;
esac
