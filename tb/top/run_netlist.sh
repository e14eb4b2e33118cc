#!/bin/sh
# ---------------------------------------------------------------------------
# run_netlist.sh : smoke case on the synthesized netlist in Verilator
# ---------------------------------------------------------------------------
# SYNTH_DIR takes the netlist from another synthesis folder without running
# make synth, and OUT moves the build.
cd "$(dirname "$0")/../.."
out=${OUT:-build/toptb/netlist}
obj=$out/obj
mkdir -p "$out"

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
if [ -n "${SYNTH_DIR:-}" ]; then
    synth=$SYNTH_DIR
else
    synth=build/synth8
    make synth GRADE=8 > "$out/synth.log" 2>&1 || fail "synthesis failed, see $out/synth.log"
fi
[ -s "$synth/prach_top.json" ] || fail "no netlist at $synth/prach_top.json"

# The Verilog is written again from the JSON, which is what place and route
# reads.
start=$(date +%s)
rm -f "$out/prach_top_sim.v"
yosys -q -l "$out/netlist.log" -p "read_json $synth/prach_top.json; write_verilog -noattr $out/prach_top_sim.v" \
    > /dev/null 2>&1 || fail "the netlist cannot be read, see $out/netlist.log"
grep -q "^module prach_top(" "$out/prach_top_sim.v" || fail "no prach_top in $synth/prach_top.json"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The library's TRELLIS_IO compares its enable with z, which Verilator cannot
# build on a pad, so the library copy is left out and sim/ecp5/io_buffers.v
# supplies the cell. NO_INCLUDES keeps out the library's Diamond flip-flops
# and pad buffers, which the netlist does not use.
cells=$(yosys-config --datdir)/ecp5
for file in common_sim.vh ccu2c_sim.vh; do
    [ -f "$cells/$file" ] || fail "no ECP5 cell model $cells/$file"
done
awk '/^module TRELLIS_IO\(/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$cells/common_sim.vh" > "$out/common_sim.vh"
[ "$(grep -c '^module' "$out/common_sim.vh")" -eq "$(($(grep -c '^module' "$cells/common_sim.vh") - 1))" ] ||
    fail "TRELLIS_IO not found once in $cells/common_sim.vh"
cp "$cells/ccu2c_sim.vh" "$out/ccu2c_sim.vh"
python3 tools/top_checks/top_cases.py smoke > /dev/null || fail "no smoke plan"

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The build reruns only when the netlist, a model or the testbench changes.
# The C++ is compiled at -O1 file by file. At -Os it took 57 minutes of
# processor time against 13, for a run only a fifth shorter.
sources="$out/prach_top_sim.v $out/common_sim.vh $out/ccu2c_sim.vh sim/ecp5/*.v sim/sram/sram_nobl.v
    sim/phy/mdio_phy.v sim/flash/spi_flash.v tb/top/netlist_cells.v tb/top/prach_top_tb.sv"
timeout "${BUILD_TIMEOUT:-2400}" python3 tools/stage.py "$obj/stamp" -i $sources \
    -o "$obj/prach_top_tb" -- \
    verilator --binary --timing -j "${JOBS:-4}" --output-groups 0 -MAKEFLAGS OPT_FAST=-O1 \
        -O2 --x-assign fast --x-initial fast \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
        -DNETLIST -DNO_INCLUDES --top-module prach_top_tb --Mdir "$obj" -o prach_top_tb \
        $sources > "$out/build.log" 2>&1
status=$?
built=$(date +%s)
[ "$status" -eq 124 ] && fail "build time-out after ${BUILD_TIMEOUT:-2400} s"
if [ "$status" -ne 0 ]; then
    grep -E "^%Error" "$out/build.log" | head
    fail "build failed, see $out/build.log"
fi

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
timeout "${NETLIST_TIMEOUT:-2400}" "$obj/prach_top_tb" +plan=build/toptb/plans/smoke/plan.txt \
    +case=smoke_netlist +verilator+error+limit+1000 > "$out/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -E "^(report|reply|FAIL|case)" "$out/run.log"
echo "build $((built - start)) s, run $((finished - built)) s"
[ "$status" -eq 124 ] && fail "time-out after ${NETLIST_TIMEOUT:-2400} s"
[ "$status" -eq 0 ] || fail "smoke case failed (exit $status), see $out/run.log"
grep -q "^case smoke_netlist: PASS," "$out/run.log" || fail "no passing case line in $out/run.log"
result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -n 1)
echo "$result" | grep -q "^[1-9][0-9]* passed, 0 failed$" || fail "smoke case failed, see $out/run.log"
echo "$result"
