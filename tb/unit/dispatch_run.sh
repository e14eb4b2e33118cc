#!/bin/sh
# ===========================================================================
# dispatch_run.sh : lint and run the dispatcher testbench
# ===========================================================================
# Usage: sh tb/unit/dispatch_run.sh [bfm|real]
# Stub slices run a long random list, and real slices, with the behavioural
# engine by default, run the directed cases of the offer and slot rules.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/store/sim
mkdir -p "$out"
status=0

case ${1:-bfm} in
    bfm)  engine="tb/unit/idft_engine_bfm.v rtl/idft/idft_mult.v" ;;
    real) engine=$(ls rtl/idft/*.v) ;;
    *)    echo "dispatch_run: engine must be bfm or real"; exit 1 ;;
esac
slices="rtl/core/engine_slice.v rtl/core/corr_lane.v rtl/core/zc_gen.v rtl/core/profile_acc.v"

verilator --lint-only -Wall -Irtl/include --top-module dispatcher rtl/core/dispatcher.v || status=1

for mode in 0 1; do
    for e in 7 8; do
        name=dispatch_e${e}_$([ $mode = 1 ] && echo slices || echo stubs)
        log=$out/$name.log
        rm -f "$log"
        iverilog -g2005 -Irtl/include -Itb/unit -P dispatch_tb.E=$e -P dispatch_tb.REAL=$mode -o "$out/$name" \
            tb/unit/dispatch_tb.v rtl/core/dispatcher.v rtl/core/reducer.v $slices $engine ||
            { status=1; continue; }
        timeout 3600 vvp -n "$out/$name" > "$log" 2>&1
        rc=$?
        result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
        echo "$name: ${result:-no result line} (exit $rc)"
        grep -E '^(8 x 1|offer rule|waits)' "$log" | sed 's/^/    /'
        case "$result" in
            *" passed, 0 failed") [ $rc -eq 0 ] || status=1 ;;
            *) status=1; grep -m 5 '^ERROR' "$log" | sed 's/^/    /' ;;
        esac
    done
done
exit $status
