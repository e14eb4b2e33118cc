#!/bin/sh
# ---------------------------------------------------------------------------
# run_sram_corners.sh : SRAM cases at the budget's setup and hold corners
# ---------------------------------------------------------------------------
# Usage: tb/top/run_sram_corners.sh [case ...]
# Corner 1 puts the latest device outputs against the earliest SRAM clock
# and the latest read data, corner 2 the earliest outputs against the
# latest clock and the earliest change of read data. The typical corner
# runs with every CI case.
cd "$(dirname "$0")/../.."
cases=${*:-capture_replay no_free_slot readout_live replay_live capture_refusals reset_sram_capture reset_sram}
status=0
for corner in 1 2; do
    echo "== SRAM corner $corner"
    OBJ=build/toptb/obj_sram$corner VFLAGS="-GSRAM_CORNER=$corner" JOBS=${JOBS:-8} \
        sh tb/top/run_ci.sh $cases > build/toptb/sram_corner$corner.txt 2>&1 || status=1
    grep -E "^(PASS|FAIL)|passed" build/toptb/sram_corner$corner.txt
    tail -n 1 build/toptb/sram_corner$corner.txt | grep -q "^[1-9][0-9]* passed, 0 failed$" || status=1
done
exit $status
