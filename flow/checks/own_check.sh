#!/usr/bin/env bash
set -uo pipefail

expected=""
if [ "${1:-}" = "--expect" ]; then
  expected=$2
  shift 2
fi
if [ $# -lt 3 ] || [ "$2" != "--" ]; then
  echo "usage: own_check.sh [--expect 'MESSAGE'] NAME -- COMMAND [ARGUMENT]..." >&2
  exit 2
fi
name=$1
shift 2
log_dir=${OWN_WORK:-build/own_checks}/logs
mkdir -p "$log_dir"
log=$log_dir/$name.log

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
cat "$log"

# A check passes only with a PASS line, no FAIL line and a clean exit, so a crash or a missing verdict fails.
verdicts=$(grep -cE '^(PASS|FAIL) ' "$log")
if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && [ "$verdicts" -ge 1 ] && ! grep -q '^FAIL ' "$log"; then
    echo "$name: pass in $seconds s"
    exit 0
  fi
  [ "$verdicts" -ge 1 ] || echo "FAIL $name: no verdict, exit status $status, see $log"
  echo "$name: FAIL in $seconds s, see $log"
  exit 1
fi

# A bad input must fail with its own message.
if [ $status -eq 0 ]; then
  echo "fault $name: the check passed a bad input"
  exit 1
fi
if ! grep '^FAIL ' "$log" | grep -qF -- "$expected"; then
  echo "fault $name: the check failed, but without '$expected'"
  exit 1
fi
echo "fault $name: fails with '$expected' in $seconds s"
