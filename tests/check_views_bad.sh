#!/bin/bash
# The view read-back must fail on each of these damaged copies of the views. Every case
# gets a views folder of links to the real views, with one file replaced.
set -u
layout=${LAYOUT_DIR:-build/pnr}
kit=${KIT_DIR:-build/kit/frozen}
python=${CHECK_PYTHON:-python3}
jobs=${CHECK_JOBS:-4}
top=station_correlator
views=$layout/views
work=${WORK_DIR:-build/own_checks/views_bad}
source tests/fault_cases.sh
names="$top.gds $top.lef $top.v $top.spef ${top}_scan_chains.txt ${top}_pins.csv"
for mode in func shift capture; do
  names="$names ${top}_$mode.sdc"
  for corner in SS TT FF; do
    if [ $mode = func ]; then
      names="$names ${top}_$corner.lib"
    else
      names="$names ${top}_${mode}_$corner.lib"
    fi
  done
done
for name in $names; do
  [ -f $views/$name ] || stop_cases "no $views/$name"
done
rm -rf $work
mkdir -p $work

new_case() {
  local folder=$work/$1/views
  mkdir -p $folder
  for name in $names; do
    ln -s "$(realpath $views/$name)" $folder/$name
  done
}

# the damaged copy of one view, in place of its link
damage() {
  local case_name=$1 name=$2
  rm $work/$case_name/views/$name
  cat > $work/$case_name/views/$name
}

case_width=200
expect_failure() {
  local case_name=$1
  run_case $case_name "$2" $python scripts/check_views.py --views $work/$case_name/views --def $layout/final.def \
    --kit $kit --top $top --work $work/$case_name/logs --jobs $jobs
}

# abstract LEF without the scan_enable pin
new_case lef_pin_removed
sed '/^  PIN scan_enable$/,/^  END scan_enable$/d' $views/$top.lef | damage lef_pin_removed $top.lef
expect_failure lef_pin_removed "netlist ports without a LEF pin: scan_enable"

# TT model without the scan_enable pin group
new_case liberty_port_missing
awk '/pin\("scan_enable"\) \{/ && !done { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) { skip = 0; done = 1 }; next }
  { print }' $views/${top}_TT.lib | damage liberty_port_missing ${top}_TT.lib
expect_failure liberty_port_missing "FAIL Liberty func TT: 1 netlist ports without a Liberty pin: scan_enable"

# capture SS model whose arcs start at clk in place of scan_clk
new_case capture_arcs_on_clk
sed 's/related_pin : "scan_clk"/related_pin : "clk"/' $views/${top}_capture_SS.lib \
  | damage capture_arcs_on_clk ${top}_capture_SS.lib
expect_failure capture_arcs_on_clk "FAIL Liberty capture SS: no setup arc from scan_clk.*arcs from clk, which is no clock of capture"

# the functional TT model in place of the shift one
new_case shift_model_of_func
damage shift_model_of_func ${top}_shift_TT.lib < $views/${top}_TT.lib
expect_failure shift_model_of_func "FAIL Liberty shift TT: library station_correlator_TT, not station_correlator_shift_TT"

# SPEF without its first net
new_case spef_net_dropped
awk '/^\*D_NET/ && !done { skip = 1 } skip { if (/^\*END/) { skip = 0; done = 1 }; next } { print }' \
  $views/$top.spef | damage spef_net_dropped $top.spef
expect_failure spef_net_dropped "FAIL SPEF: net of .* unannotated"

# GDS cut short
new_case gds_truncated
head -c 2000000 $views/$top.gds | damage gds_truncated $top.gds
expect_failure gds_truncated "FAIL GDS: cannot read"

# scan chain file without the first flop of chain 0
new_case chain_flop_missing
awk '/^chain 0 / { print; getline; next } { print }' $views/${top}_scan_chains.txt \
  | damage chain_flop_missing ${top}_scan_chains.txt
expect_failure chain_flop_missing "1 scan flops of the netlist on no chain"

# pin map without scan_enable
new_case pin_map_port_missing
grep -v '^scan_enable,' $views/${top}_pins.csv | damage pin_map_port_missing ${top}_pins.csv
expect_failure pin_map_port_missing "netlist ports without a pin map row: scan_enable"

# functional constraints with a line on a port that does not exist
new_case sdc_unknown_port
{ cat $views/${top}_func.sdc; echo "set_input_delay 100 -clock clk [get_ports no_such_port]"; } \
  | damage sdc_unknown_port ${top}_func.sdc
expect_failure sdc_unknown_port "FAIL SDC func: .*Warning"

# no SPEF at all
new_case spef_missing
rm $work/spef_missing/views/$top.spef
expect_failure spef_missing "FAIL files: missing SPEF"

end_cases
