#!/bin/sh
# ---------------------------------------------------------------------------
# run_ci.sh : device-level CI cases, run in parallel
# ---------------------------------------------------------------------------
# Usage: tb/top/run_ci.sh [--group new] [case ...]
# IDFT=bfm builds with the behavioural IDFT engine, OBJ selects the build
# folder, BUILD=no reuses an existing binary and JOBS sets the number of
# cases and compile jobs run at once (15).
cd "$(dirname "$0")/../.."
out=build/toptb
group=ci
obj=${OBJ:-$out/obj}
if [ "${1:-}" = --group ]; then
    group=$2
    obj=${OBJ:-$out/obj_$group}
    shift 2
    set -- --group "$group" "$@"
fi
logs=$out/logs
list=$out/cases_$group.list
mkdir -p "$logs"

python3 tools/top_checks/top_cases.py "$@" > "$list" 2> "$out/cases_$group.log" || {
    cat "$out/cases_$group.log"
    echo "0 passed, 1 failed"
    exit 1
}

if [ "${BUILD:-yes}" = yes ]; then
    tb/top/build_tb.sh "$obj" ${VFLAGS:-} || { echo "0 passed, 1 failed"; exit 1; }
fi

start=$(date +%s)
xargs -P ${JOBS:-15} -I{} sh -c "timeout ${CASE_TIMEOUT:-900} $obj/prach_top_tb +plan=$out/plans/{}/plan.txt +case={} +verilator+error+limit+1000 > $logs/{}.log 2>&1; echo \$? > $logs/{}.rc" < "$list"
end=$(date +%s)

passed=0
failed=0
for name in $(cat "$list"); do
    rc=$(cat "$logs/$name.rc" 2>/dev/null || echo missing)
    line=$(grep "^case $name: " "$logs/$name.log" | tail -n 1)
    wall=$(grep -o "walltime [0-9.]* s" "$logs/$name.log" | tail -n 1)
    # The RTL's own simulation checks print ERROR lines, which fail a case.
    errors=$(grep -c "^ERROR" "$logs/$name.log" 2>/dev/null || true)
    if [ "$rc" = 0 ] && echo "$line" | grep -q ": PASS," && [ "${errors:-0}" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($wall) ${line#*PASS, }"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $rc) $(grep -m 3 '^FAIL\|^ERROR' "$logs/$name.log" | tr '\n' ' ')"
    fi
done
echo "wall time $((end - start)) s for $(wc -l < "$list") cases"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
