#!/bin/sh
# msckf_core review and protocol cases: make target tb-core-cases
# The testbench module is the core testbench's tb/core/tb_core.v, used as it is.
# RTL_DIRS lists the source folders, SIM is verilator (default) or icarus.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error, checker crash) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIRS=${RTL_DIRS:-"rtl/core rtl/eng rtl/imu rtl/cov rtl/qr rtl/proj rtl/track rtl/arith rtl/common rtl/link"}
SIM=${SIM:-verilator}
SEED=${SEED:-2718}
OUT=${OUT:-build/tbcorecases}
BENCH=tb/core/tb_core.v
mkdir -p "$OUT"
rm -f "$OUT/outputs.txt" "$OUT/expected.json"

[ -f "$BENCH" ] || { echo "$BENCH missing"; exit 1; }
python3 tb/core_cases/gen_cases.py generate --out "$OUT" --seed "$SEED"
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

if [ "$SIM" = verilator ]; then
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $includes --top-module tb_core \
    -Mdir "$OUT/obj" -o tb_core "$BENCH" $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
  set +e
  "$OUT/obj/tb_core" +dir="$OUT" +seed="$SEED" > "$OUT/sim.log" 2>&1
  status=$?
else
  iverilog -g2012 $includes -s tb_core -o "$OUT/tb_core.vvp" "$BENCH" $sources || exit 1
  set +e
  vvp -n "$OUT/tb_core.vvp" +dir="$OUT" +seed="$SEED" > "$OUT/sim.log" 2>&1
  status=$?
fi
tail -4 "$OUT/sim.log"
[ "$status" -eq 0 ] || echo "simulator exit status $status"

python3 tb/core_cases/gen_cases.py check --out "$OUT" > "$OUT/check.log" 2>&1
checked=$?
cat "$OUT/check.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/check.log" | tail -1 || true)
[ -n "$summary" ] && reported=yes
case "$summary" in
  "0 passed, 0 failed") ;;
  *" passed, 0 failed") [ "$status" -eq 0 ] && [ "$checked" -eq 0 ] && exit 0 ;;
esac
exit 1
