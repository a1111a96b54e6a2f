#!/bin/sh
# qr_array testbench: make target tb-qr
# RTL_DIRS lists the source folders, SIM is verilator (default) or icarus, LONG_ROWS sizes the long frame,
# LANES (if set) replaces the default lane count of qr_array.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIRS=${RTL_DIRS:-"rtl/qr rtl/arith"}
SIM=${SIM:-verilator}
LONG_ROWS=${LONG_ROWS:-60}
SEED=${SEED:-9697}
OUT=${OUT:-build/arith/qr_array}
mkdir -p "$OUT"

args=$(python3 tb/qr_array/gen_vectors.py --out "$OUT" --seed "$SEED" --long-rows "$LONG_ROWS")
sources=""
includes=""
for d in $RTL_DIRS; do
  sources="$sources $(ls "$d"/*.v)"
  includes="$includes -I$d"
done

# Another lane count goes in as the default of a copy of qr_array, because
# neither simulator overrides a parameter below the top level
LANES=${LANES:-}
if [ -n "$LANES" ]; then
  array=$(echo $sources | tr ' ' '\n' | grep '/qr_array\.v$')
  sed -E "s/^( +parameter LANES +=) [0-9]+,/\1 $LANES,/" "$array" > "$OUT/qr_array.v"
  grep -Eq "^ +parameter LANES += $LANES,$" "$OUT/qr_array.v" || { echo "LANES=$LANES not applied to $array"; exit 1; }
  sources="$(echo $sources | tr ' ' '\n' | grep -v '/qr_array\.v$' | tr '\n' ' ') $OUT/qr_array.v"
  echo "qr_array with LANES = $LANES"
fi

if [ "$SIM" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $includes --top-module tb_qr_array \
    -Mdir "$OUT/obj" -o tb_qr_array tb/qr_array/tb_qr_array.v $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
  set +e
  "$OUT/obj/tb_qr_array" +dir="$OUT" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
  status=$?
  cat "$OUT/sim.log"
else
  iverilog -g2012 $includes -s tb_qr_array -o "$OUT/tb_qr_array.vvp" \
    tb/qr_array/tb_qr_array.v $sources || exit 1
  set +e
  vvp -n "$OUT/tb_qr_array.vvp" +dir="$OUT" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
  status=$?
  cat "$OUT/sim.log"
fi

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/sim.log" | tail -1 || true)
[ -n "$summary" ] && reported=yes
case "$summary" in
  "0 passed, 0 failed") ;;
  *" passed, 0 failed") [ "$status" -eq 0 ] && exit 0 ;;
esac
echo "simulator exit status $status"
exit 1
