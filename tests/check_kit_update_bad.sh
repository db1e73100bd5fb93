#!/bin/bash
# The kit-update check must fail on each of these layouts, made from the frozen and the
# ECO layouts.
set -u
start=${START_LAYOUT:-build/pnr}
eco=${ECO_LAYOUT:-build/pnr_update}
work=build/own_checks/kit_update_bad
mkdir -p $work
for file in $start/final.def $start/6_place_detail.def $eco/final.def; do
  if [ ! -f $file ]; then
    echo "no $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0
expect_failure() {
  local name=$1 eco_def=$2 message=$3
  python3 scripts/check_kit_update.py --start $start/final.def --eco $eco_def \
    --macros fakeram7_64x256 fakeram7_256x32 > $work/$name.log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" $work/$name.log; then
    echo "ok $name: $(grep -m 1 "$message" $work/$name.log)"
    passed=$((passed + 1))
  else
    echo "not ok $name: exit $status, no '$message'"
    failed=$((failed + 1))
  fi
}

# the frozen layout itself still holds the majority cells
expect_failure banned $start/final.def "banned cells"

# the placement before the tree differs from the routed layout almost everywhere
expect_failure moved $start/6_place_detail.def "of the standard cells moved"

# one bank SRAM shifted by a row
sed -E '0,/u_sram_a\.u_ram fakeram7_64x256 \+ FIXED \( ([0-9]+) ([0-9]+) \)/s//u_sram_a.u_ram fakeram7_64x256 + FIXED ( \1 9720 )/' \
  $eco/final.def > $work/macro_moved.def
expect_failure macro_moved $work/macro_moved.def "macro .* moved"

# a layout cut short
head -c 2000000 $eco/final.def > $work/truncated.def
expect_failure truncated $work/truncated.def "no COMPONENTS section"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
