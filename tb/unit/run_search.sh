#!/bin/sh
# ---------------------------------------------------------------------------
# run_search.sh : peak_search unit test against the model
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

out=build/search
mkdir -p "$out"
cases=${CASES:-1500}
seed=${SEED:-1}
sources="rtl/core/peak_search.v rtl/core/search_arith.v rtl/core/search_float.v rtl/core/search_leak.v"

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

python3 tb/unit/search_vectors.py --out "$out/search_vectors.txt" --random "$cases" --seed "$seed" \
    || fail "search_vectors.py failed"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl/include \
    --top-module search_tb -Mdir "$out/search_obj" -o search_tb \
    -GSEED="$seed" tb/unit/search_tb.v $sources > "$out/search_build.log" 2>&1 \
    || fail "verilator build failed, see $out/search_build.log"

"$out/search_obj/search_tb" > "$out/search_tb.log" 2>&1
status=$?
grep -v -e '^- ' -e ' passed, ' "$out/search_tb.log" | tail -20

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/search_tb.log" | tail -1)
[ -n "$summary" ] || fail "no summary line, simulation exit $status"
echo "$summary"
case "$summary" in
    "0 passed"*) exit 1 ;;
    *", 0 failed") [ "$status" -eq 0 ] || exit 1 ;;
    *) exit 1 ;;
esac
