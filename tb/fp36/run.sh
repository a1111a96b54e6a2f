#!/bin/sh
# fp36 primitive testbench: make target tb-fp36
# RTL_DIR selects the primitives, SIM is icarus or verilator, SCALE scales the vector counts.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIR=${RTL_DIR:-rtl/arith}
SIM=${SIM:-icarus}
SCALE=${SCALE:-1}
OUT=${OUT:-build/arith/fp36}
mkdir -p "$OUT"

counts=$(python3 tb/fp36/gen_vectors.py --out "$OUT" --scale "$SCALE")
sources="$RTL_DIR/fp36_add.v $RTL_DIR/fp36_mul.v $RTL_DIR/fp36_rmul.v $RTL_DIR/fp36_recip.v $RTL_DIR/fp36_coef.v"
for f in $(ls "$RTL_DIR"/*.v); do
  case " $sources " in *" $f "*) ;; *) sources="$sources $f" ;; esac
done

if [ "$SIM" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$RTL_DIR" --top-module tb_fp36 \
    -Mdir "$OUT/obj" -o tb_fp36 tb/fp36/tb_fp36.v $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
  set +e
  "$OUT/obj/tb_fp36" +dir="$OUT" $counts > "$OUT/sim.log" 2>&1
  status=$?
  cat "$OUT/sim.log"
else
  iverilog -g2012 -I"$RTL_DIR" -s tb_fp36 -o "$OUT/tb_fp36.vvp" \
    tb/fp36/tb_fp36.v $sources || exit 1
  set +e
  vvp -n "$OUT/tb_fp36.vvp" +dir="$OUT" $counts > "$OUT/sim.log" 2>&1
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
