#!/bin/sh
# ===========================================================================
# store_run.sh : lint and run the occasion_store testbench
# ===========================================================================
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SIM_DIR:-$root/build/store/sim}
mkdir -p "$out"
status=0

verilator --lint-only -Wall -I"$root/rtl/include" --top-module occasion_store \
    "$root/rtl/core/occasion_store.v" "$root/rtl/core/store_group_ram.v" \
    "$root/rtl/core/store_drop_queue.v" || status=1

# packed group of E = 8
verilator --lint-only -Wall --top-module store_group_ram -GBUFFER_WORDS=3584 \
    "$root/rtl/core/store_group_ram.v" || status=1

for e in 7 8; do
    log=$out/store_e$e.log
    rm -f "$log"
    iverilog -g2005 -I"$root/rtl/include" -P store_tb.E=$e -o "$out/store_tb_e$e" \
        "$root/tb/unit/store_tb.v" "$root/rtl/core/occasion_store.v" \
        "$root/rtl/core/store_group_ram.v" "$root/rtl/core/store_drop_queue.v" || { status=1; continue; }
    timeout 1800 vvp -n "$out/store_tb_e$e" > "$log" 2>&1
    rc=$?
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    echo "store_tb E=$e: ${result:-no result line} (exit $rc)"
    case "$result" in
        *" passed, 0 failed") [ $rc -eq 0 ] || status=1 ;;
        *) status=1 ;;
    esac
done
exit $status
