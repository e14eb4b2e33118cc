#!/bin/sh
# ---------------------------------------------------------------------------
# eth_ctrl_tb.sh : build and run the MAC and ctrl testbench
# ---------------------------------------------------------------------------
set -eu

out=build/eth/sim
mkdir -p "$out"

iverilog -g2005 -o "$out/eth_ctrl_tb" -I tb/unit -I rtl/include \
    tb/unit/eth_ctrl_tb.v sim/ecp5/iddrx1f.v sim/ecp5/oddrx1f.v \
    rtl/eth/*.v rtl/ctrl/*.v rtl/cdc/*.v
vvp -n "$out/eth_ctrl_tb"
