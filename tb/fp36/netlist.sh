#!/bin/sh
# fp36 primitive testbench on the synthesized netlists of fp36_add and fp36_recip
# RTL_DIR selects the primitives, SCALE scales the vector counts, OUT names the output folder.
set -eu
cd "$(dirname "$0")/../.."

# any early exit (generator, synthesis, compile error) is a failed check
reported=no
trap '[ "$reported" = yes ] || echo "0 passed, 1 failed"' EXIT

RTL_DIR=${RTL_DIR:-rtl/arith}
SCALE=${SCALE:-0.25}
OUT=${OUT:-build/arith/fp36_netlist}
CELLS=$(yosys-config --datdir)/ecp5
mkdir -p "$OUT"

counts=$(python3 tb/fp36/gen_vectors.py --out "$OUT" --scale "$SCALE")

# The carry chains of add_sub_chain exist only in synthesis, so the adder and
# the reciprocal are taken from the netlists and the other primitives from RTL.
for unit in fp36_add fp36_recip; do
  TMPDIR=/tmp TERM=xterm yosys -q -l "$OUT/$unit.log" \
    -p "read_verilog -I$RTL_DIR $(ls "$RTL_DIR"/*.v | tr '\n' ' '); synth_ecp5 -top $unit; write_verilog -noattr $OUT/$unit.v" \
    > /dev/null
  placed=$(grep -c '\.C0([^1]' "$OUT/$unit.v" || true)
  if [ "$placed" -eq 0 ]; then
    echo "$unit: no CCU2C with a run-time control in the netlist"
    exit 1
  fi
done

sources="$OUT/fp36_add.v $OUT/fp36_recip.v $RTL_DIR/fp36_mul.v $RTL_DIR/fp36_rmul.v $RTL_DIR/fp36_coef.v"
# NO_INCLUDES leaves out the FD1P3 and I/O models, which cells_sim.v would otherwise declare twice
iverilog -g2012 -DNO_INCLUDES -I"$RTL_DIR" -I"$CELLS" -s tb_fp36 -o "$OUT/tb_fp36.vvp" \
  tb/fp36/tb_fp36.v $sources "$CELLS/cells_sim.v" || exit 1
set +e
vvp -n "$OUT/tb_fp36.vvp" +dir="$OUT" $counts > "$OUT/sim.log" 2>&1
status=$?
cat "$OUT/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/sim.log" | tail -1 || true)
[ -n "$summary" ] && reported=yes
case "$summary" in
  "0 passed, 0 failed") ;;
  *" passed, 0 failed") [ "$status" -eq 0 ] && exit 0 ;;
esac
echo "simulator exit status $status"
exit 1
