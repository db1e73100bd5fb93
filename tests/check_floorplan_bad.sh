#!/bin/bash
# The floorplan check must fail on each of these inputs, made from the placed DEF.
set -u
results=${FLOW_RESULTS:-build/pnr}
good_def=$results/6_place_detail.def
work=$results/check_bad
mkdir -p $work
source tests/fault_cases.sh
[ -f "$good_def" ] || stop_cases "no placed DEF in $results"

# The cases run with an empty list of open items, so that a fault is reported as FAIL, never OPEN.
: > $work/no_pending

# expect_failure NAME ITEM [VARIABLE=VALUE ...] [-- PATTERN ...], each PATTERN also matching the log
expect_failure() {
  local name=$1 check=$2
  shift 2
  local settings=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    settings+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  local patterns=("$@")
  env CHECK_PENDING=$work/no_pending "${settings[@]}" openroad -exit -no_init scripts/check_floorplan.tcl > $work/$name.log 2>&1
  local status=$?
  local missing=""
  for pattern in "${patterns[@]}"; do
    grep -q -- "$pattern" $work/$name.log || missing="$missing '$pattern'"
  done
  if [ $status -ne 0 ] && grep -q "^FAIL $check: " $work/$name.log && [ -z "$missing" ]; then
    echo "ok $name: $(grep "^FAIL $check: " $work/$name.log)"
    passed=$((passed + 1))
  elif [ -n "$missing" ]; then
    echo "not ok $name: exit $status, no line matching$missing"
    failed=$((failed + 1))
  else
    echo "not ok $name: exit $status, no FAIL $check"
    failed=$((failed + 1))
  fi
}

# rewire NAME CHAIN INDEX CHAIN INDEX ...: the placed DEF with the SI nets of flop pairs exchanged
rewire() {
  local name=$1
  shift
  rm -f $work/$name.def
  REWIRE_DEF=$good_def REWIRE_OUT=$work/$name.def REWIRE_SWAPS="$*" \
    openroad -exit -no_init tests/scan_rewire.tcl > $work/$name.rewire.log 2>&1
  if [ $? -ne 0 ] || [ ! -s $work/$name.def ]; then
    echo "not ok $name: no rewired DEF, see $work/$name.rewire.log"
    failed=$((failed + 1))
    return 1
  fi
}

# one bank SRAM turned by 90 degrees
sed '0,/\(u_sram_b.u_ram fakeram7_64x256 + FIXED ( [0-9]* [0-9]* )\) N ;/s//\1 E ;/' \
  $good_def > $work/turned_macro.def
expect_failure turned_macro macros CHECK_DEF=$work/turned_macro.def

# first phi data pin on the layer of its neighbour
awk '/^    - phi_data\[0\] / {pin = 1} pin && /LAYER M[46]/ {sub(/LAYER M[46]/, "LAYER M4"); pin = 0} {print}' \
  $good_def > $work/pin_layer.def
expect_failure pin_layer pins CHECK_DEF=$work/pin_layer.def

# signals allowed on M8
printf 'source flow/settings.tcl\nset signal_layers M2-M8\n' > $work/signal_layers.tcl
expect_failure signal_layers settings CHECK_SETTINGS=$work/signal_layers.tcl CHECK_DEF=$good_def

# utilization target changed
printf 'source flow/settings.tcl\nset core_utilization 0.70\n' > $work/utilization.tcl
expect_failure utilization settings CHECK_SETTINGS=$work/utilization.tcl CHECK_DEF=$good_def

# clk chain 0 trades its flops 200 to 300 for flop 200 of clk chain 1, which leaves 445 against 646
if rewire unbalanced_chain 0 200 1 200 0 301 1 201; then
  expect_failure unbalanced_chain scan_balance CHECK_DEF=$work/unbalanced_chain.def \
    -- '^PASS scan$' 'clk chains spread' 'over the even share'
fi

# the axi_clk chain trades its flops 100 to 149 for as many of clk chain 10
if rewire mixed_domains 9 100 10 100 9 150 10 150; then
  expect_failure mixed_domains scan CHECK_DEF=$work/mixed_domains.def \
    -- 'chain 9 clocked by {axi_clk clk}' '^PASS scan_balance$'
fi

end_cases
