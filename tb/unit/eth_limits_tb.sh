#!/bin/sh
# ---------------------------------------------------------------------------
# eth_limits_tb.sh : build and run the readout and deadline limit testbench
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."
out=build/eth/limits
mkdir -p "$out"

iverilog -g2005 -o "$out/eth_limits_tb" -I rtl/include tb/unit/eth_limits_tb.v \
    rtl/sram/capture_readout.v rtl/sram/capture_fifo.v rtl/eth/eth_readout.v rtl/eth/eth_mac_tx.v \
    rtl/eth/eth_crc32.v rtl/cdc/cdc_fifo.v rtl/cdc/cdc_gray.v rtl/cdc/cdc_reset_sync.v rtl/cdc/cdc_sync.v \
    rtl/cdc/stream_stage.v \
    || { echo "0 passed, 1 failed"; exit 1; }
vvp -n "$out/eth_limits_tb" > "$out/eth_limits_tb.log" 2>&1
grep '^FAIL' "$out/eth_limits_tb.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/eth_limits_tb.log" | tail -1)
echo "${result:-eth_limits_tb: no result line}"
case "$result" in
    *" passed, 0 failed") exit 0 ;;
    *) exit 1 ;;
esac
