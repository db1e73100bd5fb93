#!/bin/bash
# The kit-update check must fail on each of these layouts, made from the frozen and the
# ECO layouts.
set -u
start=${START_LAYOUT:-build/pnr}
eco=${ECO_LAYOUT:-build/pnr_update}
work=build/own_checks/kit_update_bad
mkdir -p $work
source tests/fault_cases.sh
for file in $start/final.def $start/6_place_detail.def $eco/final.def; do
  [ -f $file ] || stop_cases "no $file"
done

expect_failure() {
  run_case $1 "$3" python3 scripts/check_kit_update.py --start $start/final.def --eco $2 \
    --macros fakeram7_64x256 fakeram7_256x32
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

end_cases
