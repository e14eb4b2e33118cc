#!/bin/sh
# ---------------------------------------------------------------------------
# synth.sh : whole-design synthesis with Yosys
# ---------------------------------------------------------------------------
set -eu

grade=${GRADE:-8}
out=${OUT:-build/synth$grade}
mkdir -p "$out"

sources=$(grep -v '^#' rtl/sources.f | grep -v '^$' | tr '\n' ' ')
# FSM extraction is off for every register. With it on, Yosys 0.69
# removed most of the recoded state flops of the register-request sequencer
# in the flattened top, which left the request path without a driver.
# Engine slices, lane receivers and store groups keep their hierarchy,
# because merging their identical flops across instances gave nets that span
# the die.
# ABC's &mfs has aborted on the flattened top module ("Abc_LitIsCompl:
# Assertion Lit >= 0"), which Yosys only warns about. When an ABC call
# fails, synthesis is run again with the LUT mapping of synth_ecp5 done
# without &mfs, and a second failure stops the flow.
map="synth_ecp5 -top prach_top -json $out/prach_top.json"
if [ "${NOMFS:-0}" = 1 ]; then
    printf '%s\n' '&scorr; &sweep; &dc2; &dch -f -r; &ps; &if -W 300 -v' > "$out/abc_nomfs.script"
    map="synth_ecp5 -top prach_top -run :map_luts
    check -latchonly -assert
    techmap -map +/lattice/latches_map.v
    abc9 -W 300 -script $out/abc_nomfs.script
    clean
    synth_ecp5 -top prach_top -run map_cells: -json $out/prach_top.json"
fi

yosys -q -l "$out/yosys.log" -p "
    read_verilog -DSYNTHESIS -Irtl/include -Irtl/core -Irtl/ctrl $sources
    chparam -set GRADE $grade prach_top
    hierarchy -top prach_top
    setattr -set fsm_encoding \"none\" w:*
    setattr -mod -set keep_hierarchy 1 *engine_slice* *lane_rx* *store_group*
    $map
    write_verilog -noattr $out/prach_top_syn.v
    tee -o $out/utilization.txt stat
"

# A crashed ABC call is only a warning in Yosys and leaves the module unmapped
if grep -q "ABC: execution of command.*failed" "$out/yosys.log"; then
    if [ "${NOMFS:-0}" = 0 ]; then
        echo "synth.sh: an ABC call failed, mapping again without &mfs" >&2
        cp "$out/yosys.log" "$out/yosys_mfs_failed.log"
        NOMFS=1 exec sh "$0"
    fi
    echo "synth.sh: an ABC call failed, see $out/yosys.log" >&2
    exit 1
fi
