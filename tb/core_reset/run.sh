#!/bin/sh
# Core reset with a frame close pending: make target tb-core-reset
# RTL_DIRS lists the source folders.
set -u
cd "$(dirname "$0")/../.."

RTL_DIRS=${RTL_DIRS:-"rtl/core rtl/eng rtl/imu rtl/cov rtl/qr rtl/proj rtl/track rtl/arith rtl/common rtl/link"}
OUT=${OUT:-build/tbcorereset}
mkdir -p "$OUT"

sources=""
includes=""
for d in $RTL_DIRS; do
  [ -d "$d" ] || { echo "source folder $d missing"; echo "0 passed, 1 failed"; exit 1; }
  sources="$sources $(ls "$d"/*.v)"
  includes="$includes -I$d"
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $includes --top-module tb_core_reset \
  -Mdir "$OUT/obj" -o tb_core_reset tb/core_reset/tb_core_reset.v $sources > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; echo "0 passed, 1 failed"; exit 1; }
"$OUT/obj/tb_core_reset" > "$OUT/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$OUT/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/sim.log" | tail -1)
if [ -z "$summary" ]; then
  tail -5 "$OUT/sim.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" passed, 0 failed") [ "$status" -eq 0 ] && exit 0 ;;
esac
exit 1
