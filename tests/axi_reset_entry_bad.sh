#!/bin/bash
# The AXI reset bench must fail on the synchronizer that passes the reset's assertion
# through both stages. SIMULATE_ENTRY is the simulator's command line for the bench
# without its RTL files, and ENTRY_RTL the RTL files (Makefile).
set -u
work=build/axi_reset_entry/bad
mkdir -p $work
source tests/fault_cases.sh
if [ -z "${SIMULATE_ENTRY:-}" ] || [ -z "${ENTRY_RTL:-}" ]; then
  stop_cases "needs SIMULATE_ENTRY and ENTRY_RTL"
fi

# copies of the RTL with the AXI synchronizer's asynchronous entry turned off
rtl=$work/rtl
rm -rf $rtl
mkdir -p $rtl
cp $ENTRY_RTL $rtl/
top=$rtl/station_correlator.sv
if ! grep -q "\.ASYNC_ENTRY (1'b1)" $top; then
  stop_cases "$top sets no ASYNC_ENTRY"
fi
sed -i "s/\.ASYNC_ENTRY (1'b1)/.ASYNC_ENTRY (1'b0)/" $top
copies=$(for file in $ENTRY_RTL; do echo $rtl/$(basename $file); done)

run_case sync_entry "^BENCH FAIL" $SIMULATE_ENTRY $copies
judge_case sync_entry_response "FAIL case 4a: .*BVALID fell after edge 3" $work/sync_entry.log 1

end_cases
