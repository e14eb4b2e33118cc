#!/bin/sh
# ---------------------------------------------------------------------------
# pnr.sh : place and route one seed with nextpnr-ecp5
# ---------------------------------------------------------------------------
set -eu

grade=${GRADE:-8}
seed=${SEED:-1}
json=${JSON:-build/synth$grade/prach_top.json}
out=${OUT:-build/pnr$grade/seed$seed}
mkdir -p "$out"
pnr_status=0

# The floorplan of flow/floorplan.py is on unless FLOORPLAN=0, and
# PLACER, ROUTER and PNR_OPTIONS change nextpnr settings for trial runs.
# Router2 diverges on the congestion of the whole design, where router1
# converges (runs 10 and 12 of runs/pnr-grade8.md).
floorplan=
[ "${FLOORPLAN:-1}" = 0 ] || floorplan="--pre-place flow/floorplan.py"

nextpnr-ecp5 --85k --package CABGA381 --speed "$grade" \
    --json "$json" --lpf constraints/prach_top.lpf \
    --placer "${PLACER:-static}" --router "${ROUTER:-router1}" --seed "$seed" \
    $floorplan ${PNR_OPTIONS:-} \
    --textcfg "$out/prach_top.config" \
    --write "$out/routed.json" \
    --report "$out/report.json" \
    --detailed-timing-report \
    --log "$out/nextpnr.log" || pnr_status=$?

# Timing sign-off. nextpnr exits 1 on a missed target after writing its
# outputs, so they are kept and the status is returned at the end.
timing_status=0
python3 tools/check_timing.py "$out/report.json" "$out/nextpnr.log" "$out/routed.json" \
    --grade "$grade" > "$out/timing.txt" 2>&1 || timing_status=1
cat "$out/timing.txt"
[ "$pnr_status" -eq 0 ] && [ "$timing_status" -eq 0 ]
