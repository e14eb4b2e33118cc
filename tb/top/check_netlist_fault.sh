#!/bin/sh
# ---------------------------------------------------------------------------
# check_netlist_fault.sh : netlist smoke test run on a faulty netlist
# ---------------------------------------------------------------------------
# Usage: tb/top/check_netlist_fault.sh [plant_netlist_fault.py options]
# SYNTH_DIR names the netlist to damage, otherwise make synth GRADE=8 runs.
cd "$(dirname "$0")/../.."
out=build/toptb/netlist_fault
rm -rf "$out"
mkdir -p "$out"

if [ -n "${SYNTH_DIR:-}" ]; then
    synth=$SYNTH_DIR
else
    synth=build/synth8
    make synth GRADE=8 > "$out/synth.log" 2>&1 || { echo "synthesis failed"; echo "0 passed, 1 failed"; exit 1; }
fi
python3 tools/plant_netlist_fault.py "$synth/prach_top.json" "$out/synth" "$@" ||
    { echo "0 passed, 1 failed"; exit 1; }

SYNTH_DIR=$out/synth OUT=$out sh tb/top/run_netlist.sh > "$out/smoke.out" 2>&1
status=$?
cat "$out/smoke.out"
if [ "$status" -ne 0 ] && grep -q "^FAIL smoke_netlist" "$out/smoke.out" &&
        [ "$(tail -n 1 "$out/smoke.out")" = "0 passed, 1 failed" ]; then
    echo "PASS the faulty netlist fails the smoke case"
    echo "1 passed, 0 failed"
else
    echo "FAIL the faulty netlist was not caught (exit $status)"
    echo "0 passed, 1 failed"
    exit 1
fi
