#!/bin/sh
# ===========================================================================
# dispatch_run.sh : lint and run the dispatcher testbench
# ===========================================================================
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/store/sim
mkdir -p "$out"
status=0

verilator --lint-only -Wall -I"$root/rtl/include" --top-module dispatcher \
    "$root/rtl/core/dispatcher.v" || status=1

for e in 7 8; do
    log=$out/dispatch_e$e.log
    rm -f "$log"
    iverilog -g2005 -I"$root/rtl/include" -P dispatch_tb.E=$e -o "$out/dispatch_tb_e$e" \
        "$root/tb/unit/dispatch_tb.v" "$root/rtl/core/dispatcher.v" || { status=1; continue; }
    timeout 1800 vvp -n "$out/dispatch_tb_e$e" > "$log" 2>&1
    rc=$?
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    echo "dispatch_tb E=$e: ${result:-no result line} (exit $rc)"
    case "$result" in
        *" passed, 0 failed") [ $rc -eq 0 ] || status=1 ;;
        *) status=1 ;;
    esac
done
exit $status
