#!/bin/sh
# Build and check every Murphi model; prints "N passed, N failed"

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
passed=0
failed=0

mkdir -p "$build" || { echo "cannot create $build"; echo "0 passed, 1 failed"; exit 1; }

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL rumur not found (apt package rumur)"
    echo "0 passed, 1 failed"
    exit 1
fi

# check name source [sed expression]
check() {
    name=$1
    source=$2
    edit=${3:-}

    model=$build/$name.m
    if [ -n "$edit" ]; then
        sed "$edit" "$source" > "$model"
        if cmp -s "$source" "$model"; then
            echo "FAIL $name: configuration edit did not apply"
            failed=$((failed + 1))
            return
        fi
    else
        cp "$source" "$model"
    fi

    if ! rumur "$model" -o "$build/$name.c" > "$build/$name.rumur.log" 2>&1 ||
       ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        echo "FAIL $name: build failed, see $build/$name.rumur.log and $name.cc.log"
        failed=$((failed + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\).*/\1/p' "$build/$name.log")

    count=${states%% states*}
    expected=$(awk -v run="$name" '$1 == run { print $2 }' "$here/expected.txt")

    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        if [ "$count" = "$expected" ]; then
            echo "PASS $name: $states, ${seconds} s"
            passed=$((passed + 1))
        else
            echo "FAIL $name: $count states where expected.txt has ${expected:-none}"
            failed=$((failed + 1))
        fi
    elif [ $status -eq 124 ]; then
        echo "FAIL $name: no result within $limit s"
        failed=$((failed + 1))
    else
        echo "FAIL $name: $(grep -m1 -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//'), see $build/$name.log"
        failed=$((failed + 1))
    fi
}

check link_rules_tracks "$here/link_rules.m"
check link_rules_registers "$here/link_rules.m" 's/^  TRAFFIC: 0;/  TRAFFIC: 1;/'
check track_pipeline "$here/track_pipeline.m"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
