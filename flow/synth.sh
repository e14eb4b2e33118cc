#!/bin/sh
# ---------------------------------------------------------------------------
# synth.sh : whole-design synthesis with Yosys
# ---------------------------------------------------------------------------
set -eu

grade=${GRADE:-8}
out=${OUT:-build/synth$grade}
mkdir -p "$out"

sources=$(grep -v '^#' rtl/sources.f | grep -v '^$' | tr '\n' ' ')
yosys -q -l "$out/yosys.log" -p "
    read_verilog -DSYNTHESIS -Irtl/include -Irtl/core -Irtl/ctrl $sources
    chparam -set GRADE $grade prach_top
    synth_ecp5 -top prach_top -json $out/prach_top.json
    tee -o $out/utilization.txt stat
"
