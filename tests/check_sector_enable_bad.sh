#!/bin/bash
# The sector-enable check must fail on each of these layouts, made from the ECO's layout.
set -u
start=${START_DEF:-build/pnr_update/final.def}
eco=${ECO_DEF:-build/pnr_sector_enable/final.def}
work=${WORK_DIR:-build/sector_enable/check_bad}
mkdir -p $work
source tests/fault_cases.sh
for file in $start $eco; do
  [ -f $file ] || stop_cases "no $file"
done

expect_failure() {
  run_case $1 "$3" python3 scripts/check_sector_enable.py --start $start --eco $2 \
    --macros fakeram7_64x256 fakeram7_256x32
}

# the layout as built passes, so that each failure below is the fault's own
if python3 scripts/check_sector_enable.py --start $start --eco $eco --macros fakeram7_64x256 fakeram7_256x32 \
    > $work/as_built.log 2>&1; then
  echo "ok as_built: $(head -n 1 $work/as_built.log)"
  passed=$((passed + 1))
else
  echo "not ok as_built: the layout as built fails"
  failed=$((failed + 1))
fi

# one bank SRAM shifted by a row
sed -E '0,/u_sram_a\.u_ram fakeram7_64x256 \+ FIXED \( ([0-9]+) ([0-9]+) \)/s//u_sram_a.u_ram fakeram7_64x256 + FIXED ( \1 9720 )/' \
  $eco > $work/macro_moved.def
expect_failure macro_moved $work/macro_moved.def "macros moved or removed"

# a new inverter given the banned majority cell's name
sed -E '0,/^( *- sector_enable_cell_[0-9]+ )INVx1_ASAP7_75t_L /s//\1MAJx2_ASAP7_75t_L /' $eco > $work/banned.def
expect_failure banned $work/banned.def "banned cells"

# the scan_enable pin moved along its edge
sed -E '/^ *- scan_enable \+ NET/,/PLACED/s/PLACED \( ([0-9]+) ([0-9]+) \)/PLACED ( \1 99999 )/' $eco > $work/pin_moved.def
expect_failure pin_moved $work/pin_moved.def "ports or pins changed"

# the die grown by one site
sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)/DIEAREA ( 0 0 ) ( \1 170694 )/' $eco > $work/outline.def
expect_failure outline $work/outline.def "outline"

# the detailed placement before the tree: nearly every cell elsewhere
placement=$(dirname $start)/../pnr/6_place_detail.def
if [ -f $placement ]; then
  expect_failure moved $placement "of the standard cells moved"
else
  echo "not ok moved: no $placement"
  failed=$((failed + 1))
fi

# a layout cut short
head -c 2000000 $eco > $work/truncated.def
expect_failure truncated $work/truncated.def "no COMPONENTS section"

end_cases
