# Compile and run one testbench, add its cases to the totals. SIM=verilator
# builds with Verilator instead of Icarus, which takes about a minute a bench.
# A bench that does not compile, crashes or prints no summary counts as one failed case.
passed=0
failed=0

bench() {
    name=$1
    shift
    log="$OUT/$name.log"
    status=0
    if [ "${SIM:-icarus}" = verilator ]; then
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
            -Mdir "$OUT/$name.obj" -o "$name" "$@" > "$log" 2>&1 || status=1
        if [ $status -eq 0 ]; then
            timeout 300 "$OUT/$name.obj/$name" >> "$log" 2>&1 || status=1
        fi
    else
        iverilog -g2012 -o "$OUT/$name.vvp" -s "$name" "$@" > "$log" 2>&1 || status=1
        if [ $status -eq 0 ]; then
            timeout 300 vvp -n "$OUT/$name.vvp" >> "$log" 2>&1 || status=1
        fi
    fi
    echo "--- $name"
    grep -E '^(PASS|FAIL) |^  |time-out|rror' "$log"
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$line" ]; then
        failed=$((failed + 1))
        return
    fi
    bench_passed=${line%% passed*}
    bench_failed=${line#*, }
    bench_failed=${bench_failed%% failed}
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))
    if [ "$bench_failed" -eq 0 ] && [ $status -ne 0 ]; then
        failed=$((failed + 1))
    fi
}

summary() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}
