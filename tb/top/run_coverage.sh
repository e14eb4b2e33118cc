#!/bin/sh
# ---------------------------------------------------------------------------
# run_coverage.sh : RTL line coverage of the device-level CI set
# ---------------------------------------------------------------------------
cd "$(dirname "$0")/../.."
out=build/toptb
cov=$out/coverage
rm -rf "$cov"
mkdir -p "$cov" "$out/logs_cov"

python3 tools/top_checks/top_cases.py "$@" > "$out/cases_cov.list" || exit 1
tb/top/build_tb.sh "$out/obj_cov" --coverage-line || exit 1

xargs -P 15 -I{} sh -c "timeout 1800 $out/obj_cov/prach_top_tb +plan=$out/plans/{}/plan.txt +case={} +verilator+coverage+file+$cov/{}.dat > $out/logs_cov/{}.log 2>&1" < "$out/cases_cov.list"

missing=0
for name in $(cat "$out/cases_cov.list"); do
    [ -s "$cov/$name.dat" ] || { echo "no coverage data from $name"; missing=1; }
done
verilator_coverage --write "$cov/merged.dat" "$cov"/*.dat > "$cov/merge.log" 2>&1 || exit 1
python3 tools/top_checks/coverage_report.py "$cov/merged.dat" | tee "$cov/report.txt"
exit $missing
