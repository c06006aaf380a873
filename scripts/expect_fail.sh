#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# expect_fail.sh - a check must fail on a bad input, for its cause
# ----------------------------------------------------------------------------
# expect_fail.sh NAME PATTERN LOG COMMAND...
# The command's own output is kept beside LOG, and PATTERN is looked for in
# both, so that a failure for another cause (a crash, a missing file) is
# not taken for the expected one.
set -u

name=$1
pattern=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
output=$(dirname "$log")/$name.out

if "$@" > "$output" 2>&1; then
  echo "$name: FAIL, the check passed a bad input (see $output)"
  exit 1
fi

match=$(cat "$output" "$log" 2>/dev/null | grep -m 1 -e "$pattern")
if [ -z "$match" ]; then
  echo "$name: FAIL, the check failed but not with '$pattern' (see $output)"
  exit 1
fi
echo "$name: fails as it must: $match"
