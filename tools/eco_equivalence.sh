#!/bin/bash
# Usage: eco_equivalence.sh FOLDER GOLDEN.v CANDIDATE.v LIBERTY...
# Pairs the registers of two netlists of the top by name and proves them
# equal point by point; report.json lists the points that differ.
set -uo pipefail

folder=$1
golden=$2
candidate=$3
shift 3

rm -rf "$folder"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"
libraries=""
for library in "$@"; do
    cp "$library" "$folder/in/"
    libraries="$libraries${libraries:+, }'in/$(basename "$library")'"
done

cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'nse_top'
verilog_design2_top: 'nse_top'
liberty_files: [$libraries]
registers: paired
golden_x: free
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
search: points
max_reported_differences: 5000
threads: ${THREADS:-4}
budget_wall_s: ${EQCHECK_BUDGET_S:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$(realpath "$folder")" || exit 5
${EQCHECK_EXE:-eqcheck} --config job.yaml > run.log 2>&1
status=$?
echo "exit $status" >> run.log
grep 'Verdict' run.log | tail -1
exit $status
