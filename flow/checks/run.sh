#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: run.sh CHECK DATABASE [ARGUMENT]..." >&2
  exit 2
fi
check=$1
database=$2
shift 2
log_dir=$(dirname "$database")/checks
mkdir -p "$log_dir"
log=$log_dir/$check${1:+_$(basename "${1%.*}")}.log

CHECK_DATABASE=$database CHECK_ARGUMENTS="$*" \
  openroad -exit -no_init -no_splash -threads "${NUM_CORES:-8}" "flow/checks/$check.tcl" > "$log" 2>&1
status=$?
grep -E '^(FAIL|NOTE) ' "$log"

# A check passes only when it ran to its last line, so a crash or a Tcl error can never pass.
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "check $check: pass" ]; then
  echo "check $check${*:+ $*}: FAIL, see $log"
  exit 1
fi
echo "check $check${*:+ $*}: pass"
