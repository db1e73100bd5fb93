#!/bin/bash
# The clock tree check must fail on each of these inputs. LAYOUT_RUN is the layout tool's
# command line without the script (tools/tools.mk).
set -u
results=${FLOW_RESULTS:-build/pnr}
work=build/own_checks/clock_tree_bad
mkdir -p $work
source tests/fault_cases.sh
if [ -z "${LAYOUT_RUN:-}" ] || [ ! -f $results/11_eco.odb ]; then
  stop_cases "needs LAYOUT_RUN and $results/11_eco.odb"
fi

case_width=200
expect_failure() {
  local name=$1 message=$2
  shift 2
  run_case $name "$message" env "$@" $LAYOUT_RUN scripts/check_clock_tree.tcl
}

# clock-path transition limit cut to 40 ps at corners that meet 80 ps
sed 's/^set_max_transition 80 -clock_path/set_max_transition 40 -clock_path/' constraints/func.sdc > $work/func_tight_slew.sdc
expect_failure tight_slew "^FAIL slew TT func" CHECK_CORNER=TT CHECK_MODE=func FLOW_SDC=$work/func_tight_slew.sdc

# the same in shift mode
sed 's/^set_max_transition 80 -clock_path/set_max_transition 40 -clock_path/' constraints/shift.sdc > $work/shift_tight_slew.sdc
expect_failure tight_slew_shift "^FAIL slew FF shift" CHECK_CORNER=FF CHECK_MODE=shift FLOW_SHIFT_SDC=$work/shift_tight_slew.sdc

# the same in the capture mode, where both trees hang from scan_clk
sed 's/^set_max_transition 80 -clock_path/set_max_transition 40 -clock_path/' constraints/capture.sdc > $work/capture_tight_slew.sdc
expect_failure tight_slew_capture "^FAIL slew SS capture" CHECK_CORNER=SS CHECK_MODE=capture FLOW_CAPTURE_SDC=$work/capture_tight_slew.sdc

# a mode that the constraints do not have
expect_failure unknown_mode "unknown corner TT or mode scan" CHECK_CORNER=TT CHECK_MODE=scan

# constraints without a clock-path limit
grep -v '^set_max_transition' constraints/func.sdc > $work/func_no_limit.sdc
expect_failure no_limit "sets no clock-path transition limit" CHECK_CORNER=TT CHECK_MODE=func FLOW_SDC=$work/func_no_limit.sdc

# axi_clk put about 100 ps behind clk by eight buffers planted behind its mux
PLANT_DB=$results/11_eco.odb PLANT_BUFFERS=8 PLANT_OUT=$work/unbalanced.odb \
  $LAYOUT_RUN tests/plant_clock_delay.tcl > $work/plant.log 2>&1 || stop_cases "planting the delay failed ($work/plant.log)"
expect_failure tight_balance "^FAIL balance TT" CHECK_CORNER=TT CHECK_MODE=func CHECK_DB=$work/unbalanced.odb

# one bank SRAM's clock put about 100 ps late by eight buffers in front of its pin
PLANT_DB=$results/11_eco.odb PLANT_BUFFERS=8 PLANT_OUT=$work/late_sram.odb \
  PLANT_SRAM='g_tile\[3\].u_tile.u_sram_a.u_ram' \
  $LAYOUT_RUN tests/plant_clock_delay.tcl > $work/plant_sram.log 2>&1 || stop_cases "planting the SRAM delay failed ($work/plant_sram.log)"
expect_failure late_sram "^FAIL sram_clocks clk SS" CHECK_CORNER=SS CHECK_MODE=func CHECK_DB=$work/late_sram.odb

# axi_clk balance held to 0 ps, which no built tree meets
expect_failure zero_balance "^FAIL balance SS" CHECK_CORNER=SS CHECK_MODE=func CHECK_BALANCE_LIMIT=0

# no database
expect_failure no_database "11_eco.odb" CHECK_CORNER=TT CHECK_MODE=func CHECK_DB=$work/11_eco.odb

end_cases
