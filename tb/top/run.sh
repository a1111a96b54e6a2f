#!/bin/sh
# Top-level testbench of msckf_top: make targets tb-top and tb-top-long
# OUT is the build folder, RTL_FILES a sources list (a copy for a planted
# fault), TB_DIR the testbench folder, SEEDS the Verilator seeds, and LONG=1
# runs the full-length set (real IMU and frame rates, long soak, no Icarus).
set -u
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/tbtop}
RTL_FILES=${RTL_FILES:-rtl/files.f}
TB_DIR=${TB_DIR:-tb/top}
LONG=${LONG:-0}
if [ "$LONG" = 1 ]; then SEEDS=${SEEDS:-11}; else SEEDS=${SEEDS:-1 2 3}; fi
mkdir -p "$OUT"

sources=$(grep -v '^[[:space:]]*#' "$RTL_FILES" | sed -e 's/#.*//' | grep -v '^+incdir' | tr '\n' ' ')
includes=$(grep '^+incdir+' "$RTL_FILES" | sed -e 's/^+incdir+/-I/' | tr '\n' ' ')
models="sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYG.v sim/ecp5/DELAYF.v \
  sim/ecp5/IDDRX2F.v sim/ecp5/ODDRX2F.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v"
benches="$TB_DIR/tb_top.v tb/ctrl/tb_imu_slave.v tb/hram/hyperram_model.v"

passed=0
failed=0

# one run: add its summary to the totals, a missing summary or a bad exit is a failure
tally() {
    log=$1
    status=$2
    grep -E '^(PASS|FAIL) |^  |^host link|^simulated' "$log"
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "$log: no summary line, exit status $status"
        failed=$((failed + 1))
        return
    fi
    run_passed=${line%% passed*}
    run_failed=${line#*, }
    run_failed=${run_failed%% failed}
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
    if [ "$run_failed" -eq 0 ] && [ "$status" -ne 0 ]; then
        echo "$log: exit status $status"
        failed=$((failed + 1))
    fi
}

# Verilator, two-state, all cases on each seed
start=$(date +%s)
status=0
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module tb_top \
    -I"$TB_DIR" $includes -Mdir "$OUT/obj" -o tb_top $benches $models $sources > "$OUT/verilator_build.log" 2>&1 || status=1
echo "--- Verilator build, $(( $(date +%s) - start )) s"
for seed in $SEEDS; do
    start=$(date +%s)
    log="$OUT/verilator_seed$seed.log"
    run_status=$status
    if [ $status -ne 0 ]; then
        tail -20 "$OUT/verilator_build.log"
        echo "Verilator build failed" > "$log"
    else
        extra=""
        [ "$LONG" = 1 ] && extra="+long +drdy_period_ns=1000000 +frame_period_ns=33333000 +time_limit_us=45000"
        timeout 900 "$OUT/obj/tb_top" +seed=$seed $extra > "$log" 2>&1 || run_status=$?
    fi
    echo "--- Verilator, seed $seed, $(( $(date +%s) - start )) s"
    tally "$log" $run_status
done

# Icarus, four-state, the same cases on the first seed
if [ "$LONG" != 1 ]; then
    seed=${SEEDS%% *}
    start=$(date +%s)
    log="$OUT/icarus.log"
    status=0
    iverilog -g2012 -o "$OUT/tb_top.vvp" -s tb_top -I"$TB_DIR" $includes $benches $models $sources > "$log" 2>&1 || status=1
    if [ $status -eq 0 ]; then
        timeout 900 vvp -n "$OUT/tb_top.vvp" +seed=$seed +four_state >> "$log" 2>&1 || status=$?
    fi
    echo "--- Icarus four-state, seed $seed, $(( $(date +%s) - start )) s"
    tally "$log" $status
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
