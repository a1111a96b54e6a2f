#!/bin/sh
# msckf_core review and protocol cases: make target tb-core-cases
# The testbench module is the core testbench's tb/core/tb_core.v, used as it is.
# RTL_DIRS lists the source folders, SIM is verilator (default) or icarus,
# START_SEEDS the Verilator seeds of the runs from random flop values.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error, checker crash) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIRS=${RTL_DIRS:-"rtl/core rtl/eng rtl/imu rtl/cov rtl/qr rtl/proj rtl/track rtl/arith rtl/common rtl/link"}
SIM=${SIM:-verilator}
SEED=${SEED:-2718}
START_SEEDS=${START_SEEDS:-"1 2 3 4"}
OUT=${OUT:-build/tbcorecases}
BENCH=tb/core/tb_core.v
mkdir -p "$OUT"

# review cases, resets in the sync output stream, and the script of the random starts
runs="$OUT $OUT/sync_resets"
for seed in $START_SEEDS; do
  runs="$runs $OUT/start_seed$seed"
done
for dir in $runs; do
  mkdir -p "$dir"
  rm -f "$dir/outputs.txt" "$dir/expected.json" "$dir/commands.txt" "$dir/check.log" "$dir/sim.log" "$dir/status"
done

[ -f "$BENCH" ] || { echo "$BENCH missing"; exit 1; }
python3 tb/core_cases/gen_cases.py generate --out "$OUT" --seed "$SEED"
python3 tb/core_cases/gen_cases.py generate --out "$OUT/sync_resets" --seed "$SEED" --script sync_resets
python3 tb/core_cases/gen_cases.py generate --out "$OUT/start" --seed "$SEED" --script start
for seed in $START_SEEDS; do
  cp "$OUT/start/commands.txt" "$OUT/start/expected.json" "$OUT/start_seed$seed/"
done
sources=""
includes=""
for d in $RTL_DIRS; do
  [ -d "$d" ] || { echo "source folder $d missing"; exit 1; }
  sources="$sources $(ls "$d"/*.v)"
  includes="$includes -I$d"
done
for module in msckf_core frame_sequencer track_store; do
  echo "$sources" | grep -q "/$module\.v" || { echo "$module.v not found in $RTL_DIRS"; exit 1; }
done

# --x-initial unique lets +verilator+rand+reset+2 give every flop and memory a random start value
if [ "$SIM" = verilator ]; then
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique $includes \
    --top-module tb_core -Mdir "$OUT/obj" -o tb_core "$BENCH" $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
  simulate() {
    dir=$1
    shift
    timeout 1200 "$OUT/obj/tb_core" +dir="$dir" +seed="$SEED" "$@" > "$dir/sim.log" 2>&1 && status=0 || status=$?
    echo $status > "$dir/status"
  }
else
  iverilog -g2012 $includes -s tb_core -o "$OUT/tb_core.vvp" "$BENCH" $sources || exit 1
  simulate() {
    dir=$1
    shift
    vvp -n "$OUT/tb_core.vvp" +dir="$dir" +seed="$SEED" "$@" > "$dir/sim.log" 2>&1 && status=0 || status=$?
    echo $status > "$dir/status"
  }
fi

# two workers: the review cases on one, the reset placements and the random starts on the other.
# A random start holds the reset for the 64 cycles of the reset plan.
simulate "$OUT" &
(
  simulate "$OUT/sync_resets"
  for seed in $START_SEEDS; do
    if [ "$SIM" = verilator ]; then
      simulate "$OUT/start_seed$seed" +reset_cycles=64 +verilator+rand+reset+2 +verilator+seed+$seed
    else
      echo "random flop values need Verilator" > "$OUT/start_seed$seed/sim.log"
      echo 1 > "$OUT/start_seed$seed/status"
    fi
  done
) &
wait

passed=0
failed=0
for dir in $runs; do
  if [ "$dir" = "$OUT" ]; then echo "--- review cases"; else echo "--- $(basename "$dir")"; fi
  status=$(cat "$dir/status" 2>/dev/null || echo missing)
  tail -4 "$dir/sim.log" 2>/dev/null || echo "no simulation log"
  [ "$status" = 0 ] || echo "simulator exit status $status"
  checked=0
  python3 tb/core_cases/gen_cases.py check --out "$dir" > "$dir/check.log" 2>&1 || checked=$?
  cat "$dir/check.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/check.log" | tail -1 || true)
  if [ -z "$summary" ]; then
    failed=$((failed + 1))
    continue
  fi
  run_passed=${summary%% passed*}
  run_failed=${summary#*, }
  run_failed=${run_failed%% failed}
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
  if [ "$run_failed" -eq 0 ] && { [ "$status" != 0 ] || [ "$checked" -ne 0 ] || [ "$run_passed" -eq 0 ]; }; then
    failed=$((failed + 1))
  fi
done
reported=yes
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
