#!/bin/sh
# msckf_core testbench: make target tb-core
# RTL_DIRS lists the source folders, SIM is verilator (default) or icarus, STAGE limits the cases.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error, checker crash) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIRS=${RTL_DIRS:-"rtl/core rtl/eng rtl/imu rtl/cov rtl/qr rtl/proj rtl/track rtl/arith rtl/common rtl/link"}
SIM=${SIM:-verilator}
SEED=${SEED:-3141}
STAGE=${STAGE:-9}
OUT=${OUT:-build/tbcore}
mkdir -p "$OUT"
rm -f "$OUT/outputs.txt"

python3 tb/core/gen_vectors.py generate --out "$OUT" --seed "$SEED" --stage "$STAGE"
sources=""
includes=""
for d in $RTL_DIRS; do
  [ -d "$d" ] || { echo "source folder $d missing"; exit 1; }
  sources="$sources $(ls "$d"/*.v)"
  includes="$includes -I$d"
done
for module in msckf_core frame_sequencer; do
  echo "$sources" | grep -q "/$module\.v" || { echo "$module.v not found in $RTL_DIRS"; exit 1; }
done

if [ "$SIM" = verilator ]; then
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $includes --top-module tb_core \
    -Mdir "$OUT/obj" -o tb_core tb/core/tb_core.v $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
  set +e
  "$OUT/obj/tb_core" +dir="$OUT" +seed="$SEED" > "$OUT/sim.log" 2>&1
  status=$?
else
  iverilog -g2012 $includes -s tb_core -o "$OUT/tb_core.vvp" tb/core/tb_core.v $sources || exit 1
  set +e
  vvp -n "$OUT/tb_core.vvp" +dir="$OUT" +seed="$SEED" > "$OUT/sim.log" 2>&1
  status=$?
fi
tail -4 "$OUT/sim.log"
[ "$status" -eq 0 ] || echo "simulator exit status $status"

python3 tb/core/gen_vectors.py check --out "$OUT" | tee "$OUT/check.log"
checked=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/check.log" | tail -1 || true)
[ -n "$summary" ] && reported=yes
case "$summary" in
  "0 passed, 0 failed") ;;
  *" passed, 0 failed") [ "$status" -eq 0 ] && [ "$checked" -eq 0 ] && exit 0 ;;
esac
exit 1
