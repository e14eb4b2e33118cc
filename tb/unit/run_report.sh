#!/bin/sh
# ---------------------------------------------------------------------------
# run_report.sh : report_builder unit test against the frame reference
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

out=build/search
mkdir -p "$out"
passed=0
failed=0

run() {
    style=$1
    ready=$2
    seed=$3
    name=report_${style}_r${ready}
    log=$out/$name.log
    if ! python3 tb/unit/report_ref.py --out "$out/$name.txt" --style "$style" --seed "$seed" > "$log" 2>&1 ||
       ! iverilog -g2005 -Irtl/include -o "$out/$name.vvp" -Preport_tb.VECTORS=\""$out/$name.txt"\" \
             -Preport_tb.READY="$ready" -Preport_tb.SEED="$seed" tb/unit/report_tb.v rtl/core/report_builder.v >> "$log" 2>&1 ||
       ! vvp -n "$out/$name.vvp" >> "$log" 2>&1; then
        echo "$name: could not run, see $log"
        failed=$((failed + 1))
        return
    fi
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
        echo "$name: no summary line, see $log"
        failed=$((failed + 1))
        return
    fi
    grep -v -e '^report_ref' -e 'finish called' -e 'timescale' "$log" | grep -v -F "$summary"
    echo "$name: $summary"
    if grep -q "overflow" "$log"; then
        failed=$((failed + 1))
    fi
    passed=$((passed + ${summary%% passed*}))
    count=${summary#*, }
    failed=$((failed + ${count%% failed}))
}

run mixed 4 1
run mixed 1 2
run drops 2 3
run full  4 4
run full  1 5
run edges 3 6

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
