#!/bin/sh
# ---------------------------------------------------------------------------
# run_full.sh : full-size latency runs at both grades and spacings
# ---------------------------------------------------------------------------
# Usage: tb/top/run_full.sh [grade ...]
# BUILD=no reuses the binaries in build/toptb/obj8 and obj7, and JOBS sets
# how many runs go side by side (4).
cd "$(dirname "$0")/../.."
out=build/toptb
logs=$out/logs
mkdir -p "$logs"
grades=${*:-8 7}
status=0

python3 tools/top_checks/top_cases.py latency_30khz latency_15khz > /dev/null ||
    { echo "0 passed, 1 failed (case writer)"; exit 1; }

for grade in $grades; do
    if [ "${BUILD:-yes}" = yes ]; then
        tb/top/build_tb.sh "$out/obj$grade" -GGRADE=$grade ||
            { echo "0 passed, 1 failed (grade $grade build)"; exit 1; }
    fi
    [ -x "$out/obj$grade/prach_top_tb" ] || { echo "0 passed, 1 failed (no grade $grade binary)"; exit 1; }
done

# one run per grade and spacing
runs=""
for grade in $grades; do
    for spacing in 30khz 15khz; do
        runs="$runs g${grade}_$spacing"
    done
done
for run in $runs; do echo "$run"; done |
    xargs -P "${JOBS:-4}" -I{} sh -c '
        run={}
        grade=${run%%_*}; grade=${grade#g}; spacing=${run#*_}
        timeout 7200 '"$out"'/obj$grade/prach_top_tb +plan='"$out"'/plans/latency_$spacing/plan.txt \
            +case=latency_${spacing}_grade$grade > '"$logs"'/latency_$run.log 2>&1
        echo $? > '"$logs"'/latency_$run.rc'

passed=0
failed=0
for run in $runs; do
    log=$logs/latency_$run.log
    limit=500
    [ "${run#*_}" = 15khz ] && limit=1000
    echo "== $run ($(grep -o 'walltime [0-9.]* s' "$log" | tail -n 1))"
    grep -E "^(occasion [0-9]+: (last bin|report ready)|request [0-9]+: root start|FAIL|case )" "$log"
    if [ "$(cat "$logs/latency_$run.rc" 2>/dev/null)" = 0 ] &&
       grep -q "^case latency_.*: PASS," "$log" &&
       python3 tools/top_checks/latency_check.py "$log" --limit-us $limit; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAIL $run (exit $(cat "$logs/latency_$run.rc" 2>/dev/null || echo missing), log $log)"
        status=1
    fi
done
echo "$passed passed, $failed failed"
exit $status
