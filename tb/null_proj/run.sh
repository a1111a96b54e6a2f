#!/bin/sh
# null_proj testbench: make target tb-proj
# RTL_DIRS lists the source folders, SIM is verilator (default) or icarus.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIRS=${RTL_DIRS:-"rtl/proj rtl/arith"}
SIM=${SIM:-verilator}
SEED=${SEED:-2718}
OUT=${OUT:-build/tbproj}
mkdir -p "$OUT"

args=$(python3 tb/null_proj/gen_vectors.py --out "$OUT" --seed "$SEED")
sources=""
includes=""
for d in $RTL_DIRS; do
  sources="$sources $(ls "$d"/*.v)"
  includes="$includes -I$d"
done

if [ "$SIM" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $includes --top-module tb_null_proj \
    -Mdir "$OUT/obj" -o tb_null_proj tb/null_proj/tb_null_proj.v $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
  set +e
  "$OUT/obj/tb_null_proj" +dir="$OUT" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
  status=$?
else
  iverilog -g2012 $includes -s tb_null_proj -o "$OUT/tb_null_proj.vvp" \
    tb/null_proj/tb_null_proj.v $sources || exit 1
  set +e
  vvp -n "$OUT/tb_null_proj.vvp" +dir="$OUT" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
  status=$?
fi
cat "$OUT/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/sim.log" | tail -1 || true)
[ -n "$summary" ] && reported=yes
case "$summary" in
  "0 passed, 0 failed") ;;
  *" passed, 0 failed") [ "$status" -eq 0 ] && exit 0 ;;
esac
echo "simulator exit status $status"
exit 1
