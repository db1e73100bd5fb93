#!/bin/bash
# The SLVT check must fail on each of these netlists, made from the routed one.
set -u
results=${FLOW_RESULTS:-build/pnr}
work=build/own_checks/slvt_bad
mkdir -p $work
if [ ! -f $results/final.v ]; then
  echo "no routed netlist in $results"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
expect_failure() {
  local name=$1 message=$2
  python3 scripts/check_slvt.py $work/$name.v > $work/$name.log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" $work/$name.log; then
    echo "ok $name: $(grep -m 1 "$message" $work/$name.log)"
    passed=$((passed + 1))
  else
    echo "not ok $name: exit $status, no '$message'"
    failed=$((failed + 1))
  fi
}

# the small buffers and every scan flop swapped to SLVT
sed -E 's/^( *(BUFx2|SDFHx1)_ASAP7_75t_)L /\1SL /' $results/final.v > $work/slvt_heavy.v
expect_failure slvt_heavy "^FAIL slvt"

# only fill, tap and decap cells
grep -E '^ *(module|endmodule|(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ )' $results/final.v > $work/physical_only.v
expect_failure physical_only "no standard cells"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
