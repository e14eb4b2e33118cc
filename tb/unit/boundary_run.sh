#!/bin/sh
# ---------------------------------------------------------------------------
# boundary_run.sh : root-boundary allowances of the engine slice
# ---------------------------------------------------------------------------
# Usage: sh tb/unit/boundary_run.sh [fast|full]
# fast tests the gaps next to each limit, full every gap from the 12 cycles
# of the dispatcher up. JOBS sets the runs side by side (3).
set -u
cd "$(dirname "$0")/../.."

mode=${1:-fast}
out=build/boundary/$mode
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool > /dev/null || { echo "boundary_run: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# jobs per root and the largest gap that keeps the period
limits="1:67 2:136 8:341 24:341 28:341"

sources=$(echo tb/unit/boundary_tb.v rtl/core/engine_slice.v rtl/core/corr_lane.v rtl/core/zc_gen.v \
          rtl/core/profile_acc.v rtl/idft/*.v)

for item in $limits; do
    jobs=${item%%:*}
    limit=${item#*:}
    case $mode in
        fast) first=$((limit - 1)); last=$((limit + 1)) ;;
        full) first=12; last=$((limit + 8)) ;;
        *)    echo "boundary_run: mode must be fast or full"; echo "0 passed, 1 failed"; exit 1 ;;
    esac
    echo "$jobs $limit $first $last"
done | xargs -P "${JOBS:-3}" -L 1 sh -c '
    name=j$0
    log='"$out"'/$name.log
    iverilog -g2005 -Wall -Wno-timescale -Irtl/include -o '"$out"'/$name.vvp \
        -Pboundary_tb.JOBS=$0 -Pboundary_tb.LIMIT=$1 -Pboundary_tb.FIRST=$2 -Pboundary_tb.LAST=$3 \
        '"$sources"' > $log 2>&1 && vvp -n '"$out"'/$name.vvp >> $log 2>&1
    echo $? > '"$out"'/$name.rc'

passed=0
failed=0
for item in $limits; do
    jobs=${item%%:*}
    log=$out/j$jobs.log
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2> /dev/null | tail -n 1)
    grep -E '^(J = |FAIL)' "$log" 2> /dev/null
    if [ "$(cat "$out/j$jobs.rc" 2> /dev/null)" = 0 ] && [ -n "$summary" ] &&
       [ "${summary#*, }" = "0 failed" ] && [ "${summary%% passed*}" -gt 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAIL J = $jobs (${summary:-no summary}, log $log)"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
