#!/bin/sh
# ---------------------------------------------------------------------------
# cdc_tests.sh : build and run the clock-crossing testbenches
# ---------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../.."
out=build/link/cdc
mkdir -p "$out"
status=0

for top in cdc_sync cdc_reset_sync cdc_fifo cdc_handshake cdc_gray stream_stage; do
    if verilator --lint-only -Wall -Irtl/cdc rtl/cdc/$top.v --top-module $top > "$out/lint_$top.log" 2>&1; then
        echo "lint $top: clean"
    else
        echo "lint $top: FAILED"
        status=1
    fi
done

run() {
    name=$1
    shift
    iverilog -g2005 -o "$out/$name" -Irtl/cdc "$@" rtl/cdc/*.v || { echo "$name: build failed"; status=1; return; }
    if vvp -n "$out/$name" > "$out/$name.log" 2>&1 && tail -n 3 "$out/$name.log" | grep -q "^[0-9]* passed, 0 failed$"; then
        echo "$name: $(grep 'passed, ' "$out/$name.log")"
    else
        echo "$name: FAILED ($(grep 'passed, ' "$out/$name.log" || echo 'no result line'))"
        status=1
    fi
}

run cdc_fifo_tb_a4 -Pcdc_fifo_tb.ADDR_BITS=4 tb/unit/cdc_fifo_tb.v
run cdc_fifo_tb_a2 -Pcdc_fifo_tb.ADDR_BITS=2 -Pcdc_fifo_tb.SEED=7 tb/unit/cdc_fifo_tb.v
run cdc_fifo_tb_a9 -Pcdc_fifo_tb.ADDR_BITS=9 -Pcdc_fifo_tb.SEED=11 tb/unit/cdc_fifo_tb.v
run cdc_handshake_tb tb/unit/cdc_handshake_tb.v
run cdc_gray_tb tb/unit/cdc_gray_tb.v
run stream_stage_tb tb/unit/stream_stage_tb.v
run stream_stage_tb_s9 -Pstream_stage_tb.SEED=9 tb/unit/stream_stage_tb.v
exit $status
