#!/usr/bin/env bash
# runs each make target in turn, goes on after a failure, and ends with one
# line that counts them
set -u
passed=0
failed=0
failures=()
for step in "$@"; do
  echo "=== $step"
  start=$SECONDS
  if make --no-print-directory "$step"; then
    echo "ok $step ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "not ok $step ($((SECONDS - start)) s)"
    failed=$((failed + 1))
    failures+=("$step")
  fi
done
if (( failed > 0 )); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
exit $(( failed > 0 ))
