#!/bin/sh
# ---------------------------------------------------------------------------
# release.sh : full-size release runs, outside CI
# ---------------------------------------------------------------------------
set -u
grade=${GRADE:-8}
out=build/release$grade
mkdir -p "$out"
status=0

step() {
    name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (log $out/$name.log)"
        status=1
    fi
}

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------
step synth       make synth GRADE=$grade
step constraints python3 tools/check_constraints.py
step pnr_seeds   make pnr-seeds GRADE=$grade
for seed in 1 2 3 4; do
    step summary_seed$seed python3 tools/pnr_summary.py build/pnr$grade/seed$seed/report.json \
        build/pnr$grade/seed$seed/nextpnr.log
done
step cdc_delays  python3 tools/check_cdc_delays.py build/pnr$grade/seed1/report.json \
    build/pnr$grade/seed1/routed.json --grade "$grade"
step placement   python3 tools/placement_png.py build/pnr$grade/seed1/routed.json "$out/placement.png"
step bitstream   sh flow/pack.sh build/pnr$grade/seed1/prach_top.config

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
step model       make model
step thresholds python3 model/thresholds.py --check --workers 6 --output "$out/thresholds.json"
step full_size   sh tb/top/run_full.sh
step coverage    sh tb/top/run_coverage.sh
step netlist     sh tb/top/run_netlist.sh
step xcheck      sh tb/top/run_xcheck.sh

exit $status
