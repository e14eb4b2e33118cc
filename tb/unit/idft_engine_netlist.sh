#!/bin/sh
# ---------------------------------------------------------------------------
# idft_engine_netlist.sh : idft_engine testbench on the synthesized netlist
# ---------------------------------------------------------------------------
set -eu

cd "$(dirname "$0")/../.."
out=build/idft/netlist
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
    read_verilog -DSYNTHESIS -Irtl/include $(grep -v '^#' rtl/idft/idft_engine.f | tr '\n' ' ')
    synth_ecp5 -top idft_engine
    write_verilog -noattr $out/idft_engine_syn.v
"

# The library DP16KD is a stub, so the cell library is taken without it
# and the project's model stands in.
# Eight cases keep the gate-level run to a few minutes.
iverilog -g2012 -DNETLIST -I"$cells" -P idft_engine_tb.CASES=8 -o "$out/idft_engine_tb.vvp" \
    tb/unit/idft_engine_tb.v sim/ecp5/mult18x18d.v sim/ecp5/dp16kd.v \
    "$out/idft_engine_syn.v" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"
vvp -n "$out/idft_engine_tb.vvp" | tee "$out/idft_engine_tb.log"
tail -n 5 "$out/idft_engine_tb.log" | grep -q "^[0-9]* passed, 0 failed$"
