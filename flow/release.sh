#!/bin/sh
# ---------------------------------------------------------------------------
# release.sh : full-size sign-off runs of a release
# ---------------------------------------------------------------------------
# Every part runs even when an earlier one fails, and the script exits 1
# if any part failed or could not run. build/releaseN/summary.txt gets one
# line per part with its result and wall time.
set -u
grade=${GRADE:-8}
out=build/release$grade
rm -rf "$out"
mkdir -p "$out/status"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
dirty=$(git status --porcelain --untracked-files=no 2>/dev/null | grep -c . || true)
started=$(date +%s)

step() {
    name=$1
    shift
    begin=$(date +%s)
    if "$@" > "$out/$name.log" 2>&1; then
        result=PASS
    else
        result=FAIL
    fi
    printf '%-14s %s %6d s\n' "$name" "$result" $(( $(date +%s) - begin )) > "$out/status/$name"
    cat "$out/status/$name"
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
step synth make synth GRADE=$grade
step constraints python3 tools/check_constraints.py
[ -f build/synth$grade/prach_top.json ] || {
    echo "release: no netlist, nothing else can run"
    exit 1
}

# ---------------------------------------------------------------------------
# Place and route, four seeds side by side
# ---------------------------------------------------------------------------
# Each seed's pnr.sh runs tools/check_timing.py (every clock and the hold
# rules), then the crossing check reads the same routed run.
seed_chain() {
    seed=$1
    dir=build/pnr$grade/seed$seed
    step pnr_seed$seed make pnr GRADE=$grade SEED=$seed
    step cdc_seed$seed python3 tools/check_cdc_delays.py "$dir/report.json" "$dir/routed.json" --grade "$grade"
    step summary_seed$seed python3 tools/pnr_summary.py "$dir/report.json" "$dir/nextpnr.log"
}

for seed in 1 2 3 4; do
    seed_chain $seed &
done

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
step netlist env SYNTH_DIR=build/synth$grade sh tb/top/run_netlist.sh &
step thresholds python3 model/thresholds.py --check --workers 6 --output "$out/thresholds.json" &
(
    step full_size sh tb/top/run_full.sh
    step sram_corners sh tb/top/run_sram_corners.sh
    step coverage sh tb/top/run_coverage.sh
    step xcheck sh tb/top/run_xcheck.sh
    step model make model
) &
step fifo_proof python3 formal/run_cdc_fifo.py release &
wait

# ---------------------------------------------------------------------------
# Committed seed: picture and bitstream
# ---------------------------------------------------------------------------
step placement python3 tools/placement_png.py build/pnr$grade/seed1/routed.json "$out/placement.png"
step bitstream sh flow/pack.sh build/pnr$grade/seed1/prach_top.config

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
expected="synth constraints pnr_seed1 pnr_seed2 pnr_seed3 pnr_seed4 cdc_seed1 cdc_seed2 cdc_seed3
          cdc_seed4 summary_seed1 summary_seed2 summary_seed3 summary_seed4 netlist thresholds
          fifo_proof full_size sram_corners coverage xcheck model placement bitstream"
status=0
{
    echo "release of $commit, grade $grade, $dirty modified tracked files, $(date -u '+%Y-%m-%d %H:%M UTC')"
    for name in $expected; do
        if [ -f "$out/status/$name" ]; then
            cat "$out/status/$name"
            grep -q " PASS " "$out/status/$name" || status=1
        else
            printf '%-14s %s\n' "$name" "FAIL (did not run)"
            status=1
        fi
    done
    echo "total $(( $(date +%s) - started )) s"
} > "$out/summary.txt"
cat "$out/summary.txt"
exit $status
