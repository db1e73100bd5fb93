#!/bin/bash
# The floorplan check must fail on each of these inputs, made from the placed DEF.
set -u
results=${FLOW_RESULTS:-build/pnr}
good_def=$results/6_place_detail.def
work=$results/check_bad
mkdir -p $work
if [ ! -f "$good_def" ]; then
  echo "no placed DEF in $results"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
expect_failure() {
  local name=$1 check=$2
  shift 2
  env "$@" openroad -exit -no_init scripts/check_floorplan.tcl > $work/$name.log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $check" $work/$name.log; then
    echo "ok $name: $(grep "^FAIL $check" $work/$name.log)"
    passed=$((passed + 1))
  else
    echo "not ok $name: exit $status, no FAIL $check"
    failed=$((failed + 1))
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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
