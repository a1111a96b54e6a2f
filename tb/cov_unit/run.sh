#!/bin/sh
# cov_unit testbench: make target tb-cov
# RTL_DIRS lists the source folders, SIM is verilator (default) or icarus.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIRS=${RTL_DIRS:-"rtl/cov rtl/arith"}
SIM=${SIM:-verilator}
SEED=${SEED:-6216}
OUT=${OUT:-build/arith/cov_unit}
mkdir -p "$OUT"

args=$(python3 tb/cov_unit/gen_vectors.py --out "$OUT" --seed "$SEED")
sources=""
includes=""
for d in $RTL_DIRS; do
  sources="$sources $(ls "$d"/*.v)"
  includes="$includes -I$d"
done

if [ "$SIM" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $includes --top-module tb_cov_unit \
    -Mdir "$OUT/obj" -o tb_cov_unit tb/cov_unit/tb_cov_unit.v $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
  set +e
  "$OUT/obj/tb_cov_unit" +dir="$OUT" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
  status=$?
  cat "$OUT/sim.log"
else
  iverilog -g2012 $includes -s tb_cov_unit -o "$OUT/tb_cov_unit.vvp" \
    tb/cov_unit/tb_cov_unit.v $sources || exit 1
  set +e
  vvp -n "$OUT/tb_cov_unit.vvp" +dir="$OUT" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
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
