#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh : eqcheck proof of a netlist against the RTL
# ---------------------------------------------------------------------------
set -euo pipefail

work=$1 reference=$2 netlist=$3 stages=$4 libs=$5 clocks=$6
top=${TOP:-axm_demod}

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs" "$work/report.json"
mkdir -p "$work/inputs"
cp "$reference" "$work/inputs/reference.v"
cp "$reference.boxes" "$work/inputs/reference.v.boxes"
cp "$netlist" "$work/inputs/netlist.v"
cp -r "$stages" "$work/inputs/stages"

quote() { printf "'%s', " "$@" | sed 's/, $//'; }

# Where the RTL leaves a value open (x, undriven, full_case, parallel_case),
# the reference's x may take any value that serves.
golden_x=free
findings=${reference%.v}.findings
if [ -f "$findings" ] && grep -qE '^(x|undriven|full_case|parallel_case) ' "$findings"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quote $libs)]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(quote $clocks)]
control_rule: off
hints: ['inputs/stages']
threads: ${THREADS:-8}
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
${EQCHECK:-eqcheck} --config job.yaml || status=$?
grep -o 'Verdict: [A-Z]*' eqcheck.log 2>/dev/null | tail -1 || true
exit $status
