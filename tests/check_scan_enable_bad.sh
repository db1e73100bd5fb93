#!/bin/bash
# The scan_enable check must fail on each of these inputs and pass on the shift constraints
# as they are. LAYOUT_RUN is the layout tool's command line without the script
# (tools/tools.mk). CHECK_DB and CHECK_PARASITICS, where set, pass through to every case.
set -u
results=${FLOW_RESULTS:-build/pnr}
database=${CHECK_DB:-$results/11_eco.odb}
work=${WORK_DIR:-build/own_checks/scan_enable_bad}
corner=SS
mkdir -p $work
source tests/fault_cases.sh
if [ -z "${LAYOUT_RUN:-}" ] || [ ! -f $database ] || [ ! -f $results/6_place_detail.odb ]; then
  stop_cases "needs LAYOUT_RUN, $database and $results/6_place_detail.odb"
fi

case_width=200
run_check() {
  env CHECK_CORNER=$corner "$@" $LAYOUT_RUN scripts/check_scan_enable.tcl
}
expect_failure() {
  local name=$1 message=$2
  shift 2
  run_case $name "$message" run_check "$@"
}

# scan_enable held at 1 again, as the shift constraints had it
sed '/^set_case_analysis 1 \[get_ports test_mode\]$/a set_case_analysis 1 [get_ports scan_enable]' \
  constraints/shift.sdc > $work/shift_held.sdc
grep -q '^set_case_analysis 1 \[get_ports scan_enable\]$' $work/shift_held.sdc \
  || stop_cases "no test_mode case analysis in constraints/shift.sdc to put the scan_enable one behind"
expect_failure held "^FAIL scan_enable $corner: of [0-9]* loads [1-9][0-9]* are not timed for setup and [1-9][0-9]* not for hold" \
  CHECK_SDC=$work/shift_held.sdc

# hold from scan_enable cut at the bank SRAM enables, which leaves their gates untimed for hold alone
{ cat constraints/shift.sdc
  echo 'set_false_path -hold -from [get_ports scan_enable] -to [get_pins {*u_sram_*.u_ram/ce_in *u_sram_*.u_ram/we_in}]'
} > $work/shift_sram_hold_cut.sdc
expect_failure sram_hold_cut "^FAIL scan_enable $corner: of [0-9]* loads 0 are not timed for setup and [1-9][0-9]* not for hold" \
  CHECK_SDC=$work/shift_sram_hold_cut.sdc

# constraints that are not there
expect_failure no_constraints "^FAIL scan_enable $corner: no constraints" CHECK_SDC=$work/shift_missing.sdc

# a line that the timer cannot take
{ cat constraints/shift.sdc; echo 'set_case_analysis 1 [get_ports scan_enabled]'; } > $work/shift_unmatched.sdc
expect_failure unmatched "^FAIL scan_enable $corner: .*shift_unmatched.sdc" CHECK_SDC=$work/shift_unmatched.sdc

# no database, and a placed one that has no wires to extract
expect_failure no_database "^FAIL scan_enable $corner: no database" CHECK_DB=$work/11_eco.odb
expect_failure unrouted "^FAIL scan_enable $corner: .* has no routed wires" \
  CHECK_DB=$results/6_place_detail.odb CHECK_PARASITICS=extract

# the same constraints as they are must pass
run_check > $work/shift.log 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^PASS scan_enable $corner: " $work/shift.log; then
  echo "ok shift: $(grep -m 1 '^PASS' $work/shift.log | cut -c 1-$case_width)"
  passed=$((passed + 1))
else
  echo "not ok shift: exit $status, no PASS on constraints/shift.sdc"
  failed=$((failed + 1))
fi

end_cases
