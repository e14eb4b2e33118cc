#!/bin/sh
# ---------------------------------------------------------------------------
# run_full.sh : two full-size occasions with latency and processing time
# ---------------------------------------------------------------------------
cd "$(dirname "$0")/../.."
out=build/toptb
mkdir -p "$out/logs"
python3 tools/top_checks/top_cases.py full_size > /dev/null || { echo "0 passed, 1 failed"; exit 1; }
if [ "${BUILD:-yes}" = yes ]; then
    tb/top/build_tb.sh "${OBJ:-$out/obj}" || { echo "0 passed, 1 failed"; exit 1; }
fi
timeout 7200 "${OBJ:-$out/obj}/prach_top_tb" +plan=$out/plans/full_size/plan.txt +case=full_size \
    > "$out/logs/full_size.log" 2>&1
status=$?
grep -E "^(occasion|root|report|FAIL|case)" "$out/logs/full_size.log"
python3 tools/top_checks/latency_check.py "$out/logs/full_size.log" || status=1
grep -o "walltime [0-9.]* s" "$out/logs/full_size.log"
tail -n 1 "$out/logs/full_size.log" | grep "passed" || grep "passed, " "$out/logs/full_size.log" | tail -n 1
exit $status
