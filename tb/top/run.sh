#!/bin/sh
# Top-level testbench of msckf_top: make targets tb-top and tb-top-long
# OUT is the build folder, RTL_FILES a sources list (a copy for a planted
# fault), TB_DIR the testbench folder, SEEDS the Verilator seeds with the
# motion frames, SHORT_SEEDS those without them, and LONG=1 runs the
# full-length set (real IMU and frame rates, long soak, no Icarus).
set -u
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/tbtop}
RTL_FILES=${RTL_FILES:-rtl/files.f}
TB_DIR=${TB_DIR:-tb/top}
LONG=${LONG:-0}
if [ "$LONG" = 1 ]; then
    SEEDS=${SEEDS:-11}
    SHORT_SEEDS=${SHORT_SEEDS:-}
    DRDY_NS=1000000
    FRAME_NS=33333000
else
    SEEDS=${SEEDS:-1}
    SHORT_SEEDS=${SHORT_SEEDS:-2 3}
    DRDY_NS=250000
    FRAME_NS=1000000
fi
mkdir -p "$OUT"

sources=$(grep -v '^[[:space:]]*#' "$RTL_FILES" | sed -e 's/#.*//' | grep -v '^+incdir' | tr '\n' ' ')
includes=$(grep '^+incdir+' "$RTL_FILES" | sed -e 's/^+incdir+/-I/' | tr '\n' ' ')
models="sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYG.v sim/ecp5/DELAYF.v \
  sim/ecp5/IDDRX2F.v sim/ecp5/ODDRX2F.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v"
benches="$TB_DIR/tb_top.v tb/ctrl/tb_imu_slave.v tb/hram/hyperram_model.v"

# the scaled late-batch limit needs the LATE_CYCLES parameter of msckf_top
top_file=$(echo "$sources" | tr ' ' '\n' | grep '/msckf_top\.v$' | head -1)
defines=""
if [ -n "$top_file" ] && grep -q 'parameter[[:space:]]\+LATE_CYCLES' "$top_file"; then
    defines="-DTOP_LATE_CYCLES"
else
    echo "msckf_top has no LATE_CYCLES parameter, the late-batch case runs with the 10 ms limit"
fi

passed=0
failed=0

# one run: add its summary to the totals, a missing summary or a bad exit is a failure
tally() {
    log=$1
    status=$2
    grep -E '^(PASS|FAIL) |^  |^host link|^simulated|^record' "$log"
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

# motion stimulus from the scenario generator
status=0
python3 "$TB_DIR/scenario.py" generate --out "$OUT/stimulus" --drdy-ns $DRDY_NS --frame-ns $FRAME_NS \
    > "$OUT/generate.log" 2>&1 || status=1
if [ $status -ne 0 ]; then
    cat "$OUT/generate.log"
    echo "scenario generator failed"
    failed=$((failed + 1))
fi

# Verilator, two-state, all cases on each seed
start=$(date +%s)
verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module tb_top \
    $defines -I"$TB_DIR" $includes -Mdir "$OUT/obj" -o tb_top $benches $models $sources > "$OUT/verilator_build.log" 2>&1 || status=1
echo "--- Verilator build, $(( $(date +%s) - start )) s"
[ $status -ne 0 ] && tail -20 "$OUT/verilator_build.log"

# one Verilator run in the background: log, exit status and wall time in files
verilator_run() {
    seed=$1
    extra=$2
    log="$OUT/verilator_seed$seed.log"
    rm -f "$OUT/seed$seed.record"
    begin=$(date +%s)
    if [ $status -ne 0 ]; then
        echo "Verilator build failed" > "$log"
        echo 1 > "$log.status"
    else
        run_status=0
        timeout 900 "$OUT/obj/tb_top" +seed=$seed +stimulus="$OUT/stimulus" +record="$OUT/seed$seed.record" \
            +drdy_period_ns=$DRDY_NS +frame_period_ns=$FRAME_NS $extra > "$log" 2>&1 || run_status=$?
        echo $run_status > "$log.status"
    fi
    echo $(( $(date +%s) - begin )) > "$log.time"
}

# Icarus, four-state, brief: link start-up and one pose
icarus_run() {
    seed=${SHORT_SEEDS%% *}
    seed=${seed:-1}
    log="$OUT/icarus.log"
    begin=$(date +%s)
    run_status=0
    iverilog -g2012 -o "$OUT/tb_top.vvp" -s tb_top $defines -I"$TB_DIR" $includes $benches $models $sources > "$log" 2>&1 \
        || run_status=1
    if [ $run_status -eq 0 ]; then
        timeout 900 vvp -n "$OUT/tb_top.vvp" +seed=$seed +four_state +brief +stimulus="$OUT/stimulus" \
            +drdy_period_ns=100000 +frame_period_ns=$FRAME_NS >> "$log" 2>&1 || run_status=$?
    fi
    echo $run_status > "$log.status"
    echo $(( $(date +%s) - begin )) > "$log.time"
}

# two workers, one core each: the first seed with motion and the first seed
# without on one, the other seeds with motion, Icarus and the other seeds
# without on the other
long_extra=""
[ "$LONG" = 1 ] && long_extra="+long +short +time_limit_us=80000"
first_seed=${SEEDS%% *}
other_seeds=${SEEDS#"$first_seed"}
first_short=${SHORT_SEEDS%% *}
other_short=${SHORT_SEEDS#"$first_short"}
(verilator_run $first_seed "$long_extra"; for seed in $first_short; do verilator_run $seed "+short"; done) &
(for seed in $other_seeds; do verilator_run $seed "$long_extra"; done; if [ "$LONG" != 1 ]; then icarus_run; fi
 for seed in $other_short; do verilator_run $seed "+short"; done) &
wait

records=""
[ "$LONG" = 1 ] && SHORT_SEEDS="$SEEDS" && SEEDS=""
for job in $(for seed in $SEEDS; do echo "$seed:full"; done) $(for seed in $SHORT_SEEDS; do echo "$seed:short"; done); do
    seed=${job%%:*}
    log="$OUT/verilator_seed$seed.log"
    echo "--- Verilator, seed $seed (${job#*:}), $(cat "$log.time") s"
    tally "$log" "$(cat "$log.status")"
    [ "${job#*:}" = full ] && records="$records $OUT/seed$seed.record"
done
if [ "$LONG" != 1 ]; then
    log="$OUT/icarus.log"
    echo "--- Icarus four-state, brief, $(cat "$log.time") s"
    [ "$(cat "$log.status")" != 0 ] && grep -m 5 -i error "$log"
    tally "$log" "$(cat "$log.status")"
fi

# the recorded poses, announcements and log dumps against the bit-exact model
if [ -n "$records" ]; then
    start=$(date +%s)
    log="$OUT/model_check.log"
    check_status=0
    python3 "$TB_DIR/scenario.py" check $records > "$log" 2>&1 || check_status=$?
    echo "--- model check, $(( $(date +%s) - start )) s"
    tally "$log" $check_status
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
