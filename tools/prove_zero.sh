#!/usr/bin/env bash
# A property of the RTL, proved as the equivalence of a checking wrapper with a golden whose
# output is 0, from a reset: gatesyn writes the wrapper's reference, eqcheck proves it.
# usage: tools/prove_zero.sh TOP ZERO.v OUT_DIR CLOCK RESET "SOURCES"
# Prints PROOF PASS only when eqcheck exits 0 with an EQUIVALENT verdict.
set -euo pipefail

top=$1
zero=$(realpath "$2")
out=$3
clock=$4
reset=$5
sources=$6

# eqcheck refuses inputs behind a link or in its own folder, so it runs in the real folder
# with its inputs one folder below
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/eq.log" "$out/report.json"
mkdir -p "$out/in"

abs_sources=()
for file in $sources; do
  abs_sources+=("$(realpath "$file")")
done
gatesyn ref --top "$top" -o "$out/in/ref.v" --findings "$out/in/ref.findings" "${abs_sources[@]}"
cp "$zero" "$out/in/zero.v"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/zero.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
mode: reset
clock: $clock
reset: {$reset: 1}
reset_cycles: 1
coarse_cells: true
report_json: report.json
log_file: eq.log
budget_wall_s: 600
JOB

cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep 'Verdict' eq.log | tail -1 || true
if [ "$status" -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' eq.log; then
  echo "PROOF PASS"
else
  echo "proof: eqcheck exit $status, no EQUIVALENT verdict; see $out/eq.log"
  exit 1
fi
