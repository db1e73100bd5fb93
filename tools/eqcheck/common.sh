# steps that prove.sh and points.sh share, sourced by both
# eqcheck refuses paths through links and inputs in its own folder, so each job copies its
# inputs into WORK_DIR/in and runs in the real folder.
script=$(basename "$0")

need_inputs() {
  for input in "$@"; do
    if [[ ! -s $input ]]; then
      echo "$script: missing input $input" >&2
      exit 5
    fi
  done
}

# open_work WORK_DIR [FILE...]: the real folder, emptied of the last job's inputs, report
# and log and of the files named
open_work() {
  mkdir -p "$1"
  work=$(realpath "$1")
  shift
  rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "${@/#/$work/}"
  mkdir -p "$work/in"
}

# copy_without_ports SOURCE TARGET MISSING PORT...: a netlist copy whose listed output ports
# become wires; MISSING is "fail" or "skip" for a port that the netlist does not have
copy_without_ports() {
  python3 - "$script" "$@" <<'PY'
import re, sys
script, source, target, missing, *removed = sys.argv[1:]
text = open(source).read()
for port in removed:
    head = re.search(r"\bmodule\s+\w+\s*\(([^;]*)\)\s*;", text)
    names = [name.strip() for name in head.group(1).split(",")] if head else []
    if port not in names:
        if missing == "skip":
            continue
        sys.exit(f"{script}: no port {port} in {source}")
    names.remove(port)
    text = text[:head.start(1)] + ", ".join(names) + text[head.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2",
                          text, count=1, flags=re.M)
    if not count:
        sys.exit(f"{script}: no output declaration of {port} in {source}")
open(target, "w").write(text)
PY
}

# parts of the job file: its two designs with their boxes, the clocks, and the run
job_inputs() {
  local libs
  libs=$(printf "'%s', " $(realpath "${@:3}"))
  cat <<YAML
input_paths:
  - [$1]
  - [$2]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
YAML
}

job_clocks() {
  cat <<YAML
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
YAML
}

job_run() {
  cat <<YAML
budget_wall_s: $1
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
${constants:+constants: $constants}
YAML
}
