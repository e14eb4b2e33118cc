#!/bin/sh
# ===========================================================================
# run.sh : compile and check the Murphi protocol models
# ===========================================================================
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_OUT:-$here/../build/murphi}
limit=${MURPHI_LIMIT:-300}
threads=${MURPHI_THREADS:-0}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "run.sh: rumur not found" >&2; exit 1; }
command -v cc >/dev/null || { echo "run.sh: cc not found" >&2; exit 1; }

status=0
for model in "$here"/*.m; do
    name=$(basename "$model" .m)

    rumur --quiet --threads "$threads" --output "$out/$name.c" "$model"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    # A time-out, a crash or a missing summary line counts as a failure.
    start=$(date +%s)
    if timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 \
       && grep -q "No error found" "$out/$name.log"; then
        result=pass
    else
        result=FAIL
        status=1
    fi
    elapsed=$(( $(date +%s) - start ))

    states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | tail -n 1)
    echo "$name: $result in ${elapsed} s, ${states:-no summary}"
done

exit $status
