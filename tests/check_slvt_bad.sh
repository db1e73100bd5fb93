#!/bin/bash
# The SLVT check must fail on each of these netlists, made from the routed one.
set -u
results=${FLOW_RESULTS:-build/pnr}
work=build/own_checks/slvt_bad
mkdir -p $work
source tests/fault_cases.sh
[ -f $results/final.v ] || stop_cases "no routed netlist in $results"

expect_failure() {
  run_case $1 "$2" python3 scripts/check_slvt.py $work/$1.v
}

# the small buffers and every scan flop swapped to SLVT
sed -E 's/^( *(BUFx2|SDFHx1)_ASAP7_75t_)L /\1SL /' $results/final.v > $work/slvt_heavy.v
expect_failure slvt_heavy "^FAIL slvt"

# only fill, tap and decap cells
grep -E '^ *(module|endmodule|(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ )' $results/final.v > $work/physical_only.v
expect_failure physical_only "no standard cells"

end_cases
