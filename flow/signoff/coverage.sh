#!/bin/bash
# usage: flow/signoff/coverage.sh [LIST] [CASE...]
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

list=${1:-full}
shift || true
out=${COVERAGE_OUT:-build/signoff/coverage}
start=$(date +%s)
rm -rf "$out/cases" "$out/merged.dat"
mkdir -p "$out"
cases=()
for name in "$@"; do
    cases+=(--case "$name")
done

python3 flow/signoff/run_cases.py --out "$out" --list "$list" "${cases[@]}" --jobs 2 --parallel "${COVERAGE_PARALLEL:-2}" \
    --main flow/signoff/coverage_main.cpp --verilator-arg=--coverage-line --verilator-arg=--coverage-toggle \
    --verilator-arg=+define+TB_PROBES \
    --plusarg "+verilator+coverage+file+{case}/coverage.dat" \
    --dut sim/ecp5/*.v rtl/common/*.sv rtl/link/*.sv rtl/core/*.sv rtl/lane/*.sv rtl/eth/*.sv rtl/top/*.sv
cases_status=$?

data=$(ls "$out"/cases/*/coverage.dat 2>/dev/null)
if [ -z "$data" ]; then
    echo "COVERAGE FAIL: no case wrote coverage data"
    exit 1
fi
echo "coverage data from $(echo "$data" | wc -l) cases"
verilator_coverage --write "$out/merged.dat" $data || { echo "COVERAGE FAIL: merge"; exit 1; }
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.log" 2>&1

python3 flow/signoff/coverage_report.py "$out/merged.dat" --exclusions flow/signoff/coverage_exclusions.csv \
    --target 90 --uncovered "$out/uncovered.txt"
report_status=$?
echo "coverage run $(( $(date +%s) - start )) s"
if [ $cases_status -ne 0 ]; then
    echo "COVERAGE FAIL: not every case passed (the figure above includes what the failing cases reached)"
    exit 1
fi
exit $report_status
