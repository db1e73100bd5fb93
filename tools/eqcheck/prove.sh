#!/usr/bin/env bash
# eqcheck job on a netlist against the reference of the RTL
#   prove.sh WORK_DIR TOP REFERENCE NETLIST STAGES CONSTANTS REMOVED_PORTS LIBERTY...
set -euo pipefail
source "$(dirname "$0")/common.sh"

work=$1 top=$2 reference=$3 netlist=$4 stages=$5 constants=$6 removed=$7
shift 7
libs=("$@")

need_inputs "$reference" "$reference.boxes" "$netlist" "${libs[@]}"
if (( ${#libs[@]} == 0 )); then
  echo "prove.sh: no Liberty files" >&2
  exit 5
fi

open_work "$work"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"

# output ports that only the netlist has (scan outputs) leave its copy
copy_without_ports "$netlist" "$work/in/netlist.v" fail $removed

hints=""
if [[ -n $stages && -d $stages ]]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

{
  job_inputs "'in/reference.v', 'in/reference.v.boxes'" "'in/netlist.v', 'in/reference.v.boxes'" "${libs[@]}"
  echo "mode: replace"
  echo "golden_x: free"
  job_clocks
  job_run 1800
  echo "$hints"
} > "$work/job.yaml"

cd "$work"
exec eqcheck --config job.yaml
