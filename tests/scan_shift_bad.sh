#!/bin/bash
# The scan shift simulation must fail on each of these chain lists, made from the stitched
# one. SIMULATE_SCAN is the simulator's command line without the chain list (Makefile).
set -u
results=${FLOW_RESULTS:-build/pnr}
work=build/own_checks/scan_bad
mkdir -p $work
source tests/fault_cases.sh
if [ -z "${SIMULATE_SCAN:-}" ] || [ ! -f $results/5_scan_chains.txt ]; then
  stop_cases "needs SIMULATE_SCAN and $results/5_scan_chains.txt"
fi

expect_failure() {
  run_case $1 "$2" $SIMULATE_SCAN +chains=$work/$1.txt
}

# chain 5 one flop longer than stitched
awk '$1 == "chain" && $2 == 5 {$6 = $6 + 1} {print}' $results/5_scan_chains.txt > $work/longer_chain.txt
expect_failure longer_chain "^chain 5: length 547, inverting, [1-9][0-9]* of"

# chain 9 one flop shorter
awk '$1 == "chain" && $2 == 9 {$6 = $6 - 1} {print}' $results/5_scan_chains.txt > $work/shorter_chain.txt
expect_failure shorter_chain "^chain 9: length 371, inverting, [1-9][0-9]* of"

# a chain missing from the list
grep -v '^chain 15 ' $results/5_scan_chains.txt > $work/missing_chain.txt
expect_failure missing_chain "lists 15 chains"

end_cases
