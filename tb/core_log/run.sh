#!/bin/sh
# core_log testbench: make target tb-core-log
# RTL_DIRS lists the source folders, SIM is verilator (default) or icarus.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error, checker crash) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIRS=${RTL_DIRS:-"rtl/core"}
SIM=${SIM:-verilator}
SEED=${SEED:-4217}
OUT=${OUT:-build/tbcorelog}
mkdir -p "$OUT"
rm -f "$OUT/words.txt"

args=$(python3 tb/core_log/gen_vectors.py generate --out "$OUT" --seed "$SEED")
sources=""
for d in $RTL_DIRS; do
  sources="$sources $(ls "$d"/*.v)"
done
echo "$sources" | grep -q 'core_log\.v' || { echo "core_log.v not found in $RTL_DIRS"; exit 1; }

if [ "$SIM" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_core_log \
    -Mdir "$OUT/obj" -o tb_core_log tb/core_log/tb_core_log.v $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
  set +e
  "$OUT/obj/tb_core_log" +dir="$OUT" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
  status=$?
else
  iverilog -g2012 -s tb_core_log -o "$OUT/tb_core_log.vvp" tb/core_log/tb_core_log.v $sources || exit 1
  set +e
  vvp -n "$OUT/tb_core_log.vvp" +dir="$OUT" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
  status=$?
fi
tail -3 "$OUT/sim.log"
[ "$status" -eq 0 ] || echo "simulator exit status $status"
grep -q '^end$' "$OUT/words.txt" 2>/dev/null || echo "simulation output incomplete"

python3 tb/core_log/gen_vectors.py check --out "$OUT" | tee "$OUT/check.log"
checked=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/check.log" | tail -1 || true)
[ -n "$summary" ] && reported=yes
case "$summary" in
  "0 passed, 0 failed") ;;
  *" passed, 0 failed") [ "$status" -eq 0 ] && [ "$checked" -eq 0 ] && exit 0 ;;
esac
exit 1
