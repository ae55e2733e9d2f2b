#!/bin/bash
set -uo pipefail

name=$1
seconds=$2
shift 2
mkdir -p "$CHECKS"
log=$CHECKS/$name.log
result=$CHECKS/$name.txt

timeout "$seconds" "$@" > "$log" 2>&1
status=$?

# VERDICT
# Only a last PASS line from a command that exits cleanly passes. A time-out, a crash or a missing verdict fails.
verdict=$(grep -E '^(PASS|FAIL)( |$)' "$log" | tail -n 1)

if [ $status -eq 124 ]; then
  verdict="FAIL $name timed out after $seconds s"
elif [ -z "$verdict" ]; then
  verdict="FAIL $name gave no verdict (exit status $status, last line: $(tail -n 1 "$log"))"
elif [ $status -ne 0 ] && [[ $verdict == PASS* ]]; then
  verdict="FAIL $name exited with status $status after: $verdict"
elif grep -q '^FAIL' "$log" && [[ $verdict == PASS* ]]; then
  verdict="FAIL $name printed $(grep -c '^FAIL' "$log") FAIL lines before: $verdict"
fi

# RESULT
{
  echo "$verdict"
  grep '^FIGURE ' "$log" | sed 's/^FIGURE //'
  grep -E '^(ERROR|Error|%Error|\[ERROR)' "$log" | head -n 20
  [[ $verdict == PASS* ]] || echo "log: $log"
} > "$result"
cat "$result"
[[ $verdict == PASS* ]]
