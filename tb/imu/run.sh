#!/bin/sh
# imu_prop testbench: make target tb-imu
# SIM is icarus (default) or verilator, SEED picks the stalls and the motion.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

SIM=${SIM:-icarus}
SEED=${SEED:-1}
OUT=${OUT:-build/tbimu}
mkdir -p "$OUT"

# sources of the unit and its arithmetic, as rtl/files.f lists them
sources=$(grep -E '^rtl/(arith|imu)/[^ ]+\.v$' rtl/files.f)
includes=$(grep -E '^\+incdir\+rtl/(arith|imu)$' rtl/files.f | sed 's/^+incdir+/-I/')
[ -n "$sources" ] || { echo "rtl/files.f lists no source of imu_prop"; exit 1; }

args=$(python3 tb/imu/gen_vectors.py --out "$OUT" --seed "$SEED")

if [ "$SIM" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $includes --top-module tb_imu_prop \
    -Mdir "$OUT/obj" -o tb_imu_prop tb/imu/tb_imu_prop.v $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
  set +e
  "$OUT/obj/tb_imu_prop" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
  status=$?
else
  iverilog -g2012 $includes -s tb_imu_prop -o "$OUT/tb_imu_prop.vvp" tb/imu/tb_imu_prop.v $sources || exit 1
  set +e
  vvp -n "$OUT/tb_imu_prop.vvp" +seed="$SEED" $args > "$OUT/sim.log" 2>&1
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
