#!/bin/sh
# Track store testbench: make target tb-track
# DUT lists the track store sources (a stand-in or a broken copy instead of rtl/),
# SIM is icarus, verilator or both (default), SLOTS the slot counts to run with Icarus.
set -u
cd "$(dirname "$0")/../.."

DUT=${DUT:-"$(ls rtl/track/*.v) rtl/link/gray_counter.v"}
SIM=${SIM:-both}
SLOTS=${SLOTS:-"256 280"}
OUT=${OUT:-build/tbtrack}
mkdir -p "$OUT"

passed=0
failed=0

# add one run's summary to the totals; a run without one is a failed case
tally() {
    log=$1
    status=$2
    echo "--- $log"
    grep -E '^(PASS|FAIL) |^  |rror' "$log"
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$line" ]; then
        failed=$((failed + 1))
        return
    fi
    run_passed=${line%% passed*}
    run_failed=${line#*, }
    run_failed=${run_failed%% failed}
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
    if [ "$run_failed" -eq 0 ] && [ "$status" -ne 0 ]; then
        failed=$((failed + 1))
    fi
}

if [ "$SIM" = icarus ] || [ "$SIM" = both ]; then
    for slots in $SLOTS; do
        log="$OUT/icarus_$slots.log"
        status=0
        iverilog -g2012 -Ptb_track_store.SLOTS="$slots" -o "$OUT/tb_track_store_$slots.vvp" \
            -s tb_track_store tb/track_store/tb_track_store.v $DUT > "$log" 2>&1 || status=1
        if [ $status -eq 0 ]; then
            timeout 300 vvp -n "$OUT/tb_track_store_$slots.vvp" >> "$log" 2>&1 || status=1
        fi
        tally "$log" $status
    done
fi

if [ "$SIM" = verilator ] || [ "$SIM" = both ]; then
    log="$OUT/verilator_256.log"
    status=0
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_track_store \
        -Mdir "$OUT/verilator.obj" -o tb_track_store tb/track_store/tb_track_store.v $DUT \
        > "$log" 2>&1 || status=1
    if [ $status -eq 0 ]; then
        timeout 300 "$OUT/verilator.obj/tb_track_store" >> "$log" 2>&1 || status=1
    fi
    tally "$log" $status
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
