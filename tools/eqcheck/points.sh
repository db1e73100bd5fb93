#!/usr/bin/env bash
# eqcheck job of a netlist against a start netlist, register by register, that lists
# the points that differ instead of proving the whole
#   points.sh WORK_DIR TOP NETLIST START_NETLIST BOXES CONSTANTS REMOVED_PORTS LIBERTY...
# Writes WORK_DIR/points.txt, one line a point: "differs NAME", "new NAME" (a register
# of NETLIST without partner in START_NETLIST), "gone NAME" (the other way round), and
# "resting COUNT", the number of points that read a register without partner and were
# not compared. Exits 0 once the list is complete, 1 when a point stays undecided or the
# job ended otherwise than with its list.
set -euo pipefail
source "$(dirname "$0")/common.sh"

work=$1 top=$2 netlist=$3 start=$4 boxes=$5 constants=$6 removed=$7
shift 7
libs=("$@")

need_inputs "$netlist" "$start" "$boxes" "${libs[@]}"

open_work "$work" points.txt
cp "$boxes" "$work/in/boxes"

# output ports that only the layout has (scan outputs) leave both copies
copy_without_ports "$netlist" "$work/in/netlist.v" skip $removed
copy_without_ports "$start" "$work/in/start.v" skip $removed

{
  job_inputs "'in/netlist.v', 'in/boxes'" "'in/start.v', 'in/boxes'" "${libs[@]}"
  echo "registers: paired"
  echo "search: points"
  job_clocks
  echo "max_reported_differences: 100000"
  job_run 900
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "points.sh: eqcheck exit $status"
tail -n 4 run.log

# exit 0 (nothing differs) and 2 (points left) both carry the list
python3 - "$status" <<'PY'
import json, re, sys
status = int(sys.argv[1])
try:
    report = json.load(open("report.json"))
except (OSError, ValueError) as error:
    sys.exit(f"points.sh: no report: {error}")
if status not in (0, 2):
    sys.exit(f"points.sh: the job ended with exit {status}: {report.get('why', '')}")
diagnosis = report.get("diagnosis") or {}
lines = []
if status == 2:
    if not diagnosis:
        sys.exit("points.sh: the report has no diagnosis")
    if diagnosis.get("undecided"):
        sys.exit(f"points.sh: {diagnosis['undecided']} points undecided")
    failing = diagnosis.get("failing", [])
    if len(failing) != diagnosis.get("failing_found", -1):
        sys.exit(f"points.sh: {len(failing)} of {diagnosis.get('failing_found')} failing points listed")
    for point in failing:
        lines.append(f"differs {point['golden']}")
    for entry in diagnosis.get("unmatched", []):
        if entry.get("cause") != "no partner":
            sys.exit(f"points.sh: unpaired register of another cause: {entry}")
        kind = "new" if entry["design"] == "golden" else "gone"
        lines.append(f"{kind} {entry['register']}")
    resting = 0
    for note in diagnosis.get("notes", []):
        found = re.match(r"(\d+) points rest on registers without partner", note)
        if found:
            resting = int(found.group(1))
        else:
            sys.exit(f"points.sh: note not read: {note}")
    lines.append(f"resting {resting}")
else:
    lines.append("resting 0")
open("points.txt", "w").write("\n".join(lines) + "\n")
print(f"points.sh: {len(lines) - 1} points listed in points.txt")
PY
