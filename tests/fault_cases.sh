# counts and verdict lines of the fault cases, sourced by tests/*_bad.sh
# A case writes its log to $work/NAME.log; case_width, where set, cuts each ok line.
passed=0
failed=0

# a missing input fails the whole set at once
stop_cases() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# judge_case NAME MESSAGE LOG STATUS
judge_case() {
  local name=$1 message=$2 log=$3 status=$4
  if [ $status -ne 0 ] && grep -q -- "$message" $log; then
    echo "ok $name: $(grep -m 1 -- "$message" $log | cut -c 1-${case_width:-})"
    passed=$((passed + 1))
  else
    echo "not ok $name: exit $status, no '$message'"
    failed=$((failed + 1))
  fi
}

# run_case NAME MESSAGE COMMAND...: the command must exit non-zero with MESSAGE in its log
run_case() {
  local name=$1 message=$2
  shift 2
  "$@" > $work/$name.log 2>&1
  judge_case $name "$message" $work/$name.log $?
}

end_cases() {
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
