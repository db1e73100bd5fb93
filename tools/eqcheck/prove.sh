#!/usr/bin/env bash
# eqcheck job on a netlist against the reference of the RTL
#   prove.sh WORK_DIR TOP REFERENCE NETLIST STAGES CONSTANTS REMOVED_PORTS LIBERTY...
# eqcheck refuses paths through links and inputs in its own folder, so the
# inputs are copied into WORK_DIR/in and the job runs in the real folder.
set -euo pipefail

work=$1 top=$2 reference=$3 netlist=$4 stages=$5 constants=$6 removed=$7
shift 7
libs=("$@")

for input in "$reference" "$reference.boxes" "$netlist" "${libs[@]}"; do
  if [[ ! -s $input ]]; then
    echo "prove.sh: missing input $input" >&2
    exit 5
  fi
done
if (( ${#libs[@]} == 0 )); then
  echo "prove.sh: no Liberty files" >&2
  exit 5
fi

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"

# output ports that only the netlist has (scan outputs) leave its copy
python3 - "$netlist" "$work/in/netlist.v" $removed <<'PY'
import re, sys
source, target, *removed = sys.argv[1:]
text = open(source).read()
for port in removed:
    head = re.search(r"\bmodule\s+\w+\s*\(([^;]*)\)\s*;", text)
    names = [name.strip() for name in head.group(1).split(",")] if head else []
    if port not in names:
        sys.exit(f"prove.sh: no port {port} in {source}")
    names.remove(port)
    text = text[:head.start(1)] + ", ".join(names) + text[head.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2",
                          text, count=1, flags=re.M)
    if not count:
        sys.exit(f"prove.sh: no output declaration of {port} in {source}")
open(target, "w").write(text)
PY

hints=""
if [[ -n $stages && -d $stages ]]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

lib_list=$(printf "'%s', " $(realpath "${libs[@]}"))
clock_list="['clk', 'axi_clk']"
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clock_list
control_rule: off
budget_wall_s: 1800
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
${constants:+constants: $constants}
$hints
YAML

cd "$work"
exec eqcheck --config job.yaml
