#!/bin/sh
# ---------------------------------------------------------------------------
# capture_run.sh : lint and run the capture path testbench
# ---------------------------------------------------------------------------
# Runs with read data two and one edges after the access, each against the
# private SRAM model and against sim/sram/sram_nobl.v, four at once.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SIM_DIR:-$root/build/capture/sim}
mkdir -p "$out"
status=0

rtl="$root/rtl/core/capture_core.v $root/rtl/sram/capture_unit.v $root/rtl/sram/capture_sram.v
     $root/rtl/sram/capture_fifo.v $root/rtl/sram/capture_bus.v $root/rtl/sram/capture_pins.v
     $root/rtl/sram/capture_readout.v $root/rtl/sram/capture_replay.v $root/rtl/eth/eth_readout.v
     $root/rtl/eth/eth_mac_tx.v $root/rtl/eth/eth_crc32.v
     $root/rtl/cdc/cdc_fifo.v $root/rtl/cdc/cdc_gray.v $root/rtl/cdc/cdc_handshake.v
     $root/rtl/cdc/cdc_reset_sync.v $root/rtl/cdc/cdc_sync.v $root/rtl/cdc/stream_stage.v"

for lint in capture_unit:2 capture_unit:1 capture_core eth_readout; do
    top=${lint%:*}
    option=""
    [ "$top" != "$lint" ] && option="-GREAD_EDGE=${lint#*:}"
    if verilator --lint-only -Wall -Wno-style -I"$root/rtl/include" --top-module $top $option \
            $rtl "$root/flow/lint_cells.v" > "$out/lint_$top.log" 2>&1; then
        echo "lint $top $option: clean"
    else
        echo "lint $top $option: FAILED, see $out/lint_$top.log"
        status=1
    fi
done

# the four runs side by side
for run in private_2 private_1 shared_2 shared_1; do
    model=${run%_*}
    edge=${run#*_}
    define=""
    [ $model = shared ] && define="-DSHARED_MODEL $root/sim/sram/sram_nobl.v"
    log=$out/capture_tb_$run.log
    rm -f "$log" "$out/capture_tb_$run.rc"
    (
        iverilog -g2012 -I"$root/rtl/include" -P capture_tb.READ_EDGE=$edge -o "$out/capture_tb_$run" $define \
                "$root/tb/unit/capture_tb.v" "$root/tb/unit/capture_tb_sram.v" \
                $rtl "$root/rtl/core/search_float.v" "$root/sim/ecp5/oddrx1f.v" "$root/sim/ecp5/io_buffers.v" \
                > "$out/capture_tb_$run.build" 2>&1 || { echo 1 > "$out/capture_tb_$run.rc"; exit; }
        timeout 1800 vvp -n "$out/capture_tb_$run" > "$log" 2>&1
        echo $? > "$out/capture_tb_$run.rc"
    ) &
done
wait

for run in private_2 private_1 shared_2 shared_1; do
    model=${run%_*}
    edge=${run#*_}
    log=$out/capture_tb_$run.log
    rc=$(cat "$out/capture_tb_$run.rc" 2>/dev/null || echo missing)
    [ -s "$out/capture_tb_$run.build" ] && cat "$out/capture_tb_$run.build"
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
    echo "capture_tb $model model, read edge $edge: ${result:-no result line} (exit $rc)"
    grep '^FAIL' "$log" 2>/dev/null | sed 's/^/    /'
    case "$result" in
        *" passed, 0 failed") [ "$rc" = 0 ] || status=1 ;;
        *) status=1 ;;
    esac

    # the RTL's own simulation checks print ERROR lines
    if grep -q '^ERROR' "$log" 2>/dev/null; then
        grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
        status=1
    fi
done
exit $status
