#!/bin/sh
# ---------------------------------------------------------------------------
# slice_tests.sh : lint and unit tests of the engine slice
# ---------------------------------------------------------------------------
# Usage: sh tb/unit/slice_tests.sh [bfm|real]
set -u
cd "$(dirname "$0")/../.."

engine=${1:-bfm}
out=build/slice/sim_$engine
vectors=build/slice/vectors
mkdir -p "$out"

# Both engine choices share the vector folder that the testbenches read,
# so runs of the script wait for each other.
exec 9> build/slice/run.lock
flock 9

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS  $1"; }
fail() { failed=$((failed + 1)); echo "FAIL  $1"; }

for tool in python3 iverilog vvp verilator; do
    command -v $tool > /dev/null || { echo "slice_tests: $tool not found"; exit 1; }
done

case $engine in
    bfm)  engine_files="tb/unit/idft_engine_bfm.v rtl/idft/idft_mult.v" ;;
    real) engine_files=$(ls rtl/idft/*.v 2> /dev/null) ;;
    *)    echo "slice_tests: engine must be bfm or real"; exit 1 ;;
esac
[ -n "$engine_files" ] && grep -qs '^module idft_engine' $engine_files ||
    { echo "slice_tests: no module idft_engine for the $engine engine"; exit 1; }

# A run passes on exit code 0 and a final tally with no failure.
simulate() {
    name=$1; shift
    log=$out/$name.log
    if vvp -n "$@" > "$log" 2>&1 &&
       tail -n 3 "$log" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
        pass "$name ($(grep -E 'passed, [0-9]+ failed$' "$log"))"
    else
        fail "$name (log $log)"
        tail -n 8 "$log" | sed 's/^/      /'
    fi
}

compile() {
    name=$1; shift
    if iverilog -g2005 -Wall -Wno-timescale -Irtl/include -Itb/unit -o "$out/$name.vvp" "$@" \
            > "$out/$name.build.log" 2>&1; then
        return 0
    fi
    fail "$name build (log $out/$name.build.log)"
    return 1
}

# ---------------------------------------------------------------------------
# Table and vectors
# ---------------------------------------------------------------------------
if python3 tools/gen_zc_table.py --check > "$out/zc_table.log" 2>&1; then
    pass "zc_table"
else
    fail "zc_table (log $out/zc_table.log)"
fi

python3 tb/unit/slice_vectors.py --out "$vectors" || { echo "slice_tests: no vectors"; exit 1; }

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
lane="rtl/core/corr_lane.v rtl/core/zc_gen.v"
mult=rtl/idft/idft_mult.v
for top in zc_gen corr_lane profile_acc reducer; do
    files="rtl/core/$top.v"
    [ $top = corr_lane ] && files="$lane $mult"
    [ $top = profile_acc ] && files="$files $mult"
    if verilator --lint-only -Wall -Irtl/include --top-module $top $files > "$out/lint_$top.log" 2>&1; then
        pass "lint $top"
    else
        fail "lint $top (log $out/lint_$top.log)"
    fi
done

# Only warnings in rtl/core count, because the behavioural engine is not
# lint clean. The simulation checks are left out here, as the lint of
# each unit above already covers them.
verilator --lint-only -Wall -Wno-fatal -DSYNTHESIS -Irtl/include --top-module engine_slice \
    rtl/core/engine_slice.v $lane rtl/core/profile_acc.v $engine_files flow/lint_cells.v > "$out/lint_engine_slice.log" 2>&1
if grep -q '^%Error' "$out/lint_engine_slice.log" ||
   grep '^%Warning' "$out/lint_engine_slice.log" | grep -q 'rtl/core/'; then
    fail "lint engine_slice (log $out/lint_engine_slice.log)"
else
    pass "lint engine_slice"
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
if compile corr_zc tb/unit/corr_zc_tb.v rtl/core/zc_gen.v; then
    simulate corr_zc "$out/corr_zc.vvp"
fi

if compile corr_lane tb/unit/corr_lane_tb.v $lane $mult; then
    simulate corr_lane_nostall "$out/corr_lane.vvp" +stall=0
    simulate corr_lane_stall30 "$out/corr_lane.vvp" +stall=30 +seed=5
    simulate corr_lane_stall85 "$out/corr_lane.vvp" +stall=85 +seed=9
fi

if compile slice_$engine tb/unit/slice_tb.v $engine_files rtl/core/engine_slice.v $lane rtl/core/profile_acc.v; then
    if [ $engine = real ]; then
        simulate slice_real "$out/slice_real.vvp" +real_engine
    else
        simulate slice_bfm "$out/slice_bfm.vvp"
        simulate slice_bfm_stall "$out/slice_bfm.vvp" +bfm_in_stall=40 +bfm_out_stall=30 +bfm_seed=7
        simulate slice_bfm_fast "$out/slice_bfm.vvp" +bfm_job_cycles=139 +bfm_latency=3 +bfm_seed=3
    fi
fi

for e in 7 8; do
    if compile reducer_e$e -P reducer_tb.E=$e tb/unit/reducer_tb.v rtl/core/reducer.v; then
        simulate reducer_e$e "$out/reducer_e$e.vvp" +seed=$e
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
