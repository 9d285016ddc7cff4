#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: fault.sh FAULT CHECK DATABASE 'EXPECTED MESSAGE' [CHECK ARGUMENT]..." >&2
  exit 2
fi
fault=$1
check=$2
database=$3
expected=$4
shift 4
work=$(dirname "$database")/faults
mkdir -p "$work"

# A fault is a Tcl script that breaks a copy of the database, a file of patched settings, or a bad input
# that is handed to the check as an argument.
if [ -f "tests/faults/$fault.tcl" ]; then
  broken=$work/$fault.odb
  if ! FAULT_INPUT=$database FAULT_OUTPUT=$broken \
      openroad -exit -no_init -no_splash -threads "${NUM_CORES:-8}" "tests/faults/$fault.tcl" > "$work/$fault.log" 2>&1 \
      || [ ! -f "$broken" ]; then
    echo "fault $fault: the database could not be broken, see $work/$fault.log"
    exit 1
  fi
  database=$broken
fi
if [ -f "tests/faults/$fault.env" ]; then
  set -a
  source "tests/faults/$fault.env"
  set +a
fi

output=$(flow/checks/run.sh "$check" "$database" "$@" 2>&1)
status=$?
if [ $status -eq 0 ]; then
  echo "$output"
  echo "fault $fault: check $check passed a bad input"
  exit 1
fi
if ! grep '^FAIL ' <<< "$output" | grep -qF -- "$expected"; then
  echo "$output"
  echo "fault $fault: check $check failed, but without '$expected'"
  exit 1
fi
echo "fault $fault: check $check fails with '$expected'"
