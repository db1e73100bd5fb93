#!/bin/bash
# The global placement stage must stop on each of these inputs. LAYOUT_RUN is the layout
# tool's command line without the script (tools/tools.mk), FLOW_RESULTS a run that has
# reached the scan swap.
set -u
good=${FLOW_RESULTS:-build/pnr}
sdc=${FLOW_SDC:-constraints/func.sdc}
work=$good/place_global_bad
source tests/fault_cases.sh
if [ -z "${LAYOUT_RUN:-}" ] || [ ! -f $good/3_scan_swap.odb ]; then
  stop_cases "needs LAYOUT_RUN and $good/3_scan_swap.odb"
fi

expect_stop() {
  local name=$1 message=$2 case_sdc=$3 edit=$4
  local results=$work/$name
  rm -rf $results
  mkdir -p $results
  if [ -n "$edit" ]; then
    GOOD_RESULTS=$good FLOW_RESULTS=$results $LAYOUT_RUN $edit > $results/edit.log 2>&1 || true
  else
    cp $good/3_scan_swap.odb $results/
  fi
  FLOW_RESULTS=$results FLOW_SDC=$case_sdc FLOW_KIT=${CASE_KIT:-${FLOW_KIT:-build/kit/frozen}} \
    $LAYOUT_RUN flow/place_global.tcl > $results/place_global.log 2>&1
  judge_case $name "$message" $results/place_global.log $?
}

# kit views whose bank SRAM view is the kit's own, without the macro flag
unflagged_kit() {
  local kit=$work/unflagged_kit
  mkdir -p $work
  rm -rf $kit
  cp -r ${FLOW_KIT:-build/kit/frozen} $kit
  cp $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $kit/lib/fakeram7_64x256.lib
  echo $kit
}

expect_stop unconstrained "unconstrained endpoints" tests/cases/func_unconstrained.sdc ""
expect_stop unmatched "warnings while reading" tests/cases/func_unmatched.sdc ""
expect_stop illegal_macro "illegal macros" $sdc tests/cases/layout_bad_macro.tcl
expect_stop unconnected_supply "unconnected supply" $sdc tests/cases/layout_bad_supply.tcl
CASE_KIT=$(unflagged_kit) expect_stop unflagged_sram "no macro flag" $sdc ""

end_cases
