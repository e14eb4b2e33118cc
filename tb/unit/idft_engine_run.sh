#!/bin/sh
# ---------------------------------------------------------------------------
# idft_engine_run.sh : build and run the idft_engine testbench
# ---------------------------------------------------------------------------
set -eu

cd "$(dirname "$0")/../.."
rtl=${1:-rtl/idft}
out=${2:-build/idft/sim}
mkdir -p "$out"

# Queue occupancy, base case and induction
yosys -q -p "read_verilog -formal $rtl/idft_queue.v; chparam -set WIDTH 4 idft_queue;
    prep -top idft_queue; async2sync; dffunmap; write_smt2 -wires $out/idft_queue.smt2"
yosys-smtbmc -s yices -t 20 "$out/idft_queue.smt2" > "$out/idft_queue_bmc.log"
yosys-smtbmc -s yices -i -t 20 "$out/idft_queue.smt2" > "$out/idft_queue_induction.log"
echo "idft_queue occupancy: proved by induction at depth 20"

iverilog -g2005 -Irtl/include -o "$out/idft_engine_tb.vvp" \
    tb/unit/idft_engine_tb.v \
    "$rtl/idft_bank.v" "$rtl/idft_queue.v" "$rtl/idft_twiddles.v" \
    "$rtl/idft_mult.v" "$rtl/idft_cmul.v" "$rtl/idft_butterfly.v" "$rtl/idft_engine.v"
vvp -n "$out/idft_engine_tb.vvp" | tee "$out/idft_engine_tb.log"

# vvp exits non-zero on $fatal, which the pipe would hide
tail -n 5 "$out/idft_engine_tb.log" | grep -q "^[0-9]* passed, 0 failed$"
