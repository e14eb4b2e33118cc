#!/bin/sh
# ===========================================================================
# store_run.sh : lint and run the occasion_store testbench
# ===========================================================================
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SIM_DIR:-$root/build/store/sim}
mkdir -p "$out"
status=0
rtl="$root/rtl/core/occasion_store.v $root/rtl/core/store_group.v $root/rtl/core/store_group_ram.v
     $root/rtl/core/store_drop_queue.v $root/rtl/cdc/stream_stage.v"

verilator --lint-only -Wall -I"$root/rtl/include" --top-module occasion_store $rtl || status=1

# packed group of E = 8
verilator --lint-only -Wall --top-module store_group_ram -GBUFFER_WORDS=3584 \
    "$root/rtl/core/store_group_ram.v" || status=1

# both engine counts side by side
for e in 7 8; do
    rm -f "$out/store_e$e.log" "$out/store_e$e.rc"
    (
        iverilog -g2005 -I"$root/rtl/include" -P store_tb.E=$e -o "$out/store_tb_e$e" \
            "$root/tb/unit/store_tb.v" $rtl || { echo 1 > "$out/store_e$e.rc"; exit; }
        timeout 1800 vvp -n "$out/store_tb_e$e" > "$out/store_e$e.log" 2>&1
        echo $? > "$out/store_e$e.rc"
    ) &
done
wait

for e in 7 8; do
    rc=$(cat "$out/store_e$e.rc" 2>/dev/null || echo missing)
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/store_e$e.log" 2>/dev/null | tail -1)
    echo "store_tb E=$e: ${result:-no result line} (exit $rc)"
    case "$result" in
        *" passed, 0 failed") [ "$rc" = 0 ] || status=1 ;;
        *) status=1 ;;
    esac

    # the RTL's own simulation checks print ERROR lines
    if grep -q '^ERROR' "$out/store_e$e.log" 2>/dev/null; then
        grep -m 3 '^ERROR' "$out/store_e$e.log" | sed 's/^/    /'
        status=1
    fi
done
exit $status
