#!/usr/bin/env bash
# ==============================================================================
# run_steps.sh  Run named CI steps and count the results
# ==============================================================================
# Usage: run_steps.sh NAME 'COMMAND' [NAME 'COMMAND' ...]
# Every step runs even after a failure. Logs go to build/ci/NAME.log.

set -u
mkdir -p build/ci
passed=0
failed=0
failures=()

while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2
  start=$(date +%s)
  if bash -c "$command" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures+=("$name")
    verdict=FAIL
  fi
  printf '%-28s %s  %4d s\n' "$name" "$verdict" $(( $(date +%s) - start ))
  tail -n 3 "build/ci/$name.log" | sed 's/^/    /'
done

for name in "${failures[@]}"; do
  echo "---- last lines of $name"
  tail -n 40 "build/ci/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
