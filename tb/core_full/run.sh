#!/bin/sh
# msckf_core full-load frames in real time: make target tb-core-full
# FRAMES sets the full-load frames, BREAK=1 runs the checker on a corrupted copy of the output.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error, checker crash) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIRS=${RTL_DIRS:-"rtl/core rtl/eng rtl/imu rtl/cov rtl/qr rtl/proj rtl/track rtl/arith rtl/common rtl/link"}
FRAMES=${FRAMES:-6}
OUT=${OUT:-build/tbcorefull}
mkdir -p "$OUT"
rm -f "$OUT/outputs.txt" "$OUT/check.log"

python3 tb/core_full/scenario.py generate --out "$OUT" --frames "$FRAMES"
sources=""
includes=""
for d in $RTL_DIRS; do
  [ -d "$d" ] || { echo "source folder $d missing"; exit 1; }
  sources="$sources $(ls "$d"/*.v)"
  includes="$includes -I$d"
done

verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style $includes --top-module tb_core_full \
  -Mdir "$OUT/obj" -o tb_core_full tb/core_full/tb_core_full.v $sources > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; exit 1; }
set +e
start=$(date +%s)
"$OUT/obj/tb_core_full" +dir="$OUT" > "$OUT/sim.log" 2>&1
status=$?
echo "simulation took $(( $(date +%s) - start )) s"
tail -3 "$OUT/sim.log"
[ "$status" -eq 0 ] || echo "simulator exit status $status"

python3 tb/core_full/scenario.py check --out "$OUT" ${BREAK:+--break} | tee "$OUT/check.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/check.log" | tail -1 || true)
[ -n "$summary" ] && reported=yes
case "$summary" in
  "0 passed, 0 failed") ;;
  *" passed, 0 failed") [ "$status" -eq 0 ] && exit 0 ;;
esac
exit 1
