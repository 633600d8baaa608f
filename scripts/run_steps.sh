#!/usr/bin/env bash
# Check runner
#
# Runs each named step of a list, keeps its log under build/steps/LIST/,
# and ends with the plain count line that CI reads.

set -u
list=${1:?usage: run_steps.sh LIST}
here=$(cd "$(dirname "$0")/.." && pwd)
cd "$here"

logs=build/steps/$list
mkdir -p "$logs"

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "== $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   $name FAILED in $(( $(date +%s) - start )) s; last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/     /'
  fi
}

# read the step list
source "scripts/steps/$list.sh"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
