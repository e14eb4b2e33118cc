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

nextpnr-ecp5 --85k --package CABGA381 --speed "$grade" \
    --json "$json" --lpf constraints/prach_top.lpf \
    --placer static --router "${ROUTER:-router2}" --seed "$seed" \
    ${FLOORPLAN:+--pre-place flow/floorplan.py} \
    --textcfg "$out/prach_top.config" \
    --write "$out/routed.json" \
    --report "$out/report.json" \
    --detailed-timing-report \
    --log "$out/nextpnr.log"
