#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL: gatesyn writes the reference, eqcheck proves it
# usage: tools/equiv.sh LEVEL NETLIST OUT_DIR STAGES_DIR "RTL FILES" [QUEUES]
set -euo pipefail

level=$1
netlist=$(realpath "$2")
out=$3
stages=$(realpath "$4")
rtl_files=$5
threads=${THREADS:-4}

# eqcheck refuses inputs behind a link or in its own folder, so it runs in the real folder
# with its inputs one folder below
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"

# slow-corner libraries from the technology set-up, macros last
mapfile -t libs < <(sed -n '/^set libs(slow)/,/^}/p' "${TECH_DIR:-build/tech}/setup.tcl" | grep '\.lib' | tr -d ' ')
if [ "${#libs[@]}" -eq 0 ]; then
  echo "equiv: no libraries in ${TECH_DIR:-build/tech}/setup.tcl" >&2
  exit 1
fi
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# reference without the scan outputs, which only the netlist drives
# shellcheck disable=SC2086
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
  -o "$out/in/ref.v" --findings "$out/in/ref.findings" $rtl_files

# the netlist's scan_out becomes an inner wire
python3 - "$netlist" "$out/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\s*$", "", head.rstrip())
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest, count = re.subn(r"\n\s*output (\[\d+:0\] )?scan_out;", r"\n wire \1scan_out;", rest, count=1)
if count != 1:
    sys.exit("equiv: no scan_out output in the netlist")
open(sys.argv[2], "w").write(head + ");" + rest)
EOF

quoted=$(printf "'%s'," "${libs[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%,}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['$stages']
budget_wall_s: 1200
threads: $threads
report_json: 'equiv.json'
log_file: 'equiv.log'
EOF

cd "$out"
status=0
eqcheck --config job.yaml > run.out 2>&1 || status=$?
grep -h "Verdict" run.out || tail -5 run.out
if [ "$status" -ne 0 ]; then
  echo "equiv: $level netlist is not proved equal to its RTL (exit $status)" >&2
  exit 1
fi
echo "equiv: $level netlist proved equal to its RTL"
