#!/bin/sh
# track_engine testbench: make target tb-eng
# RTL_DIRS lists the source folders, SIM is verilator (default) or icarus, SEEDS the vector and stall seeds.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, missing source, compile error) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIRS=${RTL_DIRS:-"rtl/eng rtl/arith"}
SIM=${SIM:-verilator}
SEEDS=${SEEDS:-"1 2 3"}
OUT=${OUT:-build/tbeng}
mkdir -p "$OUT"

sources=""
includes=""
for d in $RTL_DIRS; do
  found=$(ls "$d"/*.v 2>/dev/null) || { echo "no Verilog source in $d"; exit 1; }
  sources="$sources $found"
  includes="$includes -I$d"
done
if ! grep -qs '^[[:space:]]*module[[:space:]]\+track_engine\b' $sources; then
  echo "no track_engine module in $RTL_DIRS"
  exit 1
fi

if [ "$SIM" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $includes --top-module tb_track_engine \
    -Mdir "$OUT/obj" -o tb_track_engine tb/track_engine/tb_track_engine.v $sources > "$OUT/build.log" 2>&1 \
    || { tail -20 "$OUT/build.log"; exit 1; }
else
  iverilog -g2012 $includes -s tb_track_engine -o "$OUT/tb_track_engine.vvp" \
    tb/track_engine/tb_track_engine.v $sources || exit 1
fi

passed=0
failed=0
for seed in $SEEDS; do
  dir="$OUT/seed$seed"
  mkdir -p "$dir"
  args=$(python3 tb/track_engine/gen_vectors.py --out "$dir" --seed "$seed" --words)
  echo "seed $seed: $args"
  set +e
  if [ "$SIM" = verilator ]; then
    "$OUT/obj/tb_track_engine" +dir="$dir" +seed="$seed" $args > "$dir/sim.log" 2>&1
  else
    vvp -n "$OUT/tb_track_engine.vvp" +dir="$dir" +seed="$seed" $args > "$dir/sim.log" 2>&1
  fi
  status=$?
  set -e
  cat "$dir/sim.log"

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -1 || true)
  if [ -z "$summary" ]; then
    echo "FAIL seed $seed: no summary line, simulator exit status $status"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + ${summary%% passed*}))
  failed=$((failed + $(echo "$summary" | sed 's/.*, \([0-9]*\) failed/\1/')))
  case "$summary" in
    *" passed, 0 failed") [ "$status" -eq 0 ] || { echo "FAIL seed $seed: simulator exit status $status"; failed=$((failed + 1)); } ;;
  esac
done

reported=yes
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
