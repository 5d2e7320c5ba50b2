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
# Outputs that the layout rewires (EQUIV_TIE_PORTS) are tied low in a copy
# of the netlist, as the RTL ties them, and their new drivers keep a wire of
# their own; inputs that hold the design in functional mode
# (EQUIV_CONSTANTS, NAME=VALUE) are fixed for the proof.
cp "$netlist" "$work/inputs/netlist.v"
for port in ${EQUIV_TIE_PORTS:-}; do
    python3 - "$work/inputs/netlist.v" "$port" <<'PY'
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
head, sep, body = text.partition(");")
body = re.sub(r"(?<![\\\w.])%s\b" % re.escape(port), port + "_chain", body)
declaration = re.compile(r"^(\s*)output(\s+\[(\d+):(\d+)\])?\s+%s_chain\s*;" % re.escape(port), re.M)
match = declaration.search(body)
if not match:
    sys.exit("equiv.sh: no output %s in %s" % (port, path))
indent, bus, high, low = match.groups()
width = abs(int(high) - int(low)) + 1 if bus else 1
tied = "%soutput%s %s;\n%swire%s %s_chain;\n%sassign %s = %d'b0;" % (
    indent, bus or "", port, indent, bus or "", port, indent, port, width)
body = body[:match.start()] + tied + body[match.end():]
open(path, "w").write(head + sep + body)
PY
done
constants=""
for pair in ${EQUIV_CONSTANTS:-}; do
    constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
constants_line=""
if [ -n "$constants" ]; then
    constants_line="constants: {$constants}"
fi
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
$constants_line
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
${EQCHECK:-eqcheck} --config job.yaml || status=$?
grep -o 'Verdict: [A-Z]*' eqcheck.log 2>/dev/null | tail -1 || true
exit $status
