#!/bin/bash
# The table reload bench must fail when one table is left out of the reload after scan
# test, or when test mode ends without a reset. SIMULATE_RELOAD is the simulator's command
# line for the bench (Makefile).
set -u
work=build/scan_reload/bad
mkdir -p $work
source tests/fault_cases.sh
if [ -z "${SIMULATE_RELOAD:-}" ]; then
  stop_cases "needs SIMULATE_RELOAD"
fi

for table in output_table road_select roads; do
  run_case $table "^ERROR cycle [0-9]*: [1-9][0-9]* candidates read a table entry that was not loaded again" \
    $SIMULATE_RELOAD +skip_reload=$table
done

# both resets released as test mode ends, so the logic runs on from the scanned-in state
run_case no_reset "^ERROR cycle [0-9]*: [0-9]* of [0-9]* results checked" \
  $SIMULATE_RELOAD +core_reset_cycles=0 +axi_reset_cycles=0

end_cases
