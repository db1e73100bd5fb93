#!/bin/bash
# Runs every test of the bench in design.json at one BANKS_READ value and judges each run.
# SIMULATE_BENCH is the simulator's command line with the package copy for that value
# (Makefile), and the bench is given the value and the cases that the model wrote for it.
set -u
if [ $# -ne 3 ] || [ -z "${SIMULATE_BENCH:-}" ]; then
  echo "usage: SIMULATE_BENCH=\"...\" $0 BANKS_READ CASE_FOLDER LOG_FOLDER"
  exit 2
fi
banks_read=$1
cases=$2
logs=$3
latency_limit=9

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
claimed=$(python3 -c 'import json; print(json.load(open("design.json"))["goal"]["claimed"])')
if [ ${#runs[@]} -eq 0 ] || [ -z "$claimed" ]; then
  echo "FAIL banks_read $banks_read: design.json names no bench runs or no claimed figure"
  exit 1
fi
if [ ! -f $cases/README.rst ]; then
  echo "FAIL banks_read $banks_read: no cases in $cases"
  exit 1
fi
mkdir -p $logs

passed=0
failed=0
latencies=()
figure=none
for plusargs in "${runs[@]}"; do
  test_name=$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' <<< "$plusargs")
  log=$logs/${test_name:-unnamed}.log
  timeout 600 $SIMULATE_BENCH $plusargs +case_folder=$cases +banks_read=$banks_read > $log 2>&1
  status=$?
  problems=()

  # verdict of the bench
  [ $status -eq 0 ] || problems+=("exit $status")
  if [ "$(grep -c '^BENCH PASS$' $log)" != 1 ] || grep -q '^BENCH FAIL' $log; then
    problems+=("$(grep -m 1 '^BENCH FAIL' $log || echo 'no BENCH PASS')")
    first_error=$(grep -m 1 '^ERROR' $log)
    [ -z "$first_error" ] || problems+=("$first_error")
  fi

  # latency, fixed over the run (the bench fails a run whose minimum and maximum differ)
  latency=$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$/\1/p' $log)
  if [ -n "$latency" ]; then
    latencies+=("$latency")
    [ "$latency" -le $latency_limit ] || problems+=("latency $latency cycles, above $latency_limit")
    shown="latency $latency cycles"
  elif grep -q '^FIGURE latency_cycles' $log; then
    problems+=("unparsed $(grep -m 1 '^FIGURE latency_cycles' $log)")
    shown="latency unparsed"
  else
    shown="no results"
  fi

  # results per crossing, from the workload
  if [ "$test_name" = workload ]; then
    figure=$(sed -n 's/^FIGURE results_per_crossing \([0-9.]*\)$/\1/p' $log)
    [ "$figure" = "$claimed" ] || problems+=("results per crossing ${figure:-missing}, expected $claimed")
    shown="results per crossing ${figure:-missing}, $shown"
  fi

  if [ ${#problems[@]} -eq 0 ]; then
    echo "pass banks_read $banks_read $plusargs: $shown"
    passed=$((passed + 1))
  else
    reasons=$(printf '%s; ' "${problems[@]}")
    echo "FAIL banks_read $banks_read $plusargs: $shown; ${reasons%; } ($log)"
    failed=$((failed + 1))
  fi
done

fixed=$(printf '%s\n' "${latencies[@]}" | sort -u)
if [ ${#latencies[@]} -eq 0 ] || [ "$(wc -l <<< "$fixed")" -ne 1 ]; then
  echo "FAIL banks_read $banks_read: latency not one value over the runs: ${latencies[*]:-none}"
  failed=$((failed + 1))
  fixed=varies
fi
if [ "$figure" != "$claimed" ]; then
  echo "FAIL banks_read $banks_read: no workload run gave $claimed results per crossing"
  failed=$((failed + 1))
fi
echo "banks_read $banks_read: results per crossing $figure, latency $fixed cycles; $passed passed, $failed failed"
[ $failed -eq 0 ]
