#!/bin/sh
# HyperRAM unit testbenches: make target tb-hram
# RTL_DIR selects the hram sources (a copy for a planted fault), OUT the build folder.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (missing source, compile error) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIR=${RTL_DIR:-rtl/hram}
OUT=${OUT:-build/hram/tb}
mkdir -p "$OUT"

models="sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v sim/ecp5/DELAYF.v"
iverilog -g2012 -o "$OUT/tb_hram_ctrl.vvp" -s tb_hram_ctrl tb/hram/tb_hram_ctrl.v tb/hram/hyperram_model.v \
  "$RTL_DIR/hram_ctrl.v" "$RTL_DIR/hram_phy.v" $models
iverilog -g2012 -o "$OUT/tb_hram_log.vvp" -s tb_hram_log tb/hram/tb_hram_log.v tb/hram/hyperram_model.v \
  "$RTL_DIR"/*.v rtl/common/*.v $models

# read data come back early and late in the byte, so the calibration and both capture alignments run
passed=0
failed=0
run() {
  log="$OUT/$1.log"
  shift
  set +e
  vvp -n "$@" > "$log" 2>&1
  status=$?
  set -e
  grep -E '^FAIL|^tCKD|^tap|records logged|^words taken from' "$log" || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ -z "$summary" ]; then
    echo "$log: no summary line, simulator exit status $status"
    failed=$((failed + 1))
    return
  fi
  run_passed=${summary%% passed*}
  run_failed=${summary#*passed, }
  run_failed=${run_failed%% failed}
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
  if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
    echo "$log: simulator exit status $status"
    failed=$((failed + 1))
  fi
  echo "$log: $summary"
}

for tckd in 500 1000 2400 5500; do
  run "ctrl_tckd_$tckd" "$OUT/tb_hram_ctrl.vvp" +tckd_ps=$tckd
done
for tckd in 500 4500; do
  run "log_tckd_$tckd" "$OUT/tb_hram_log.vvp" +tckd_ps=$tckd
done

reported=yes
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
