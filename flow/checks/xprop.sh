#!/usr/bin/env bash
set -uo pipefail

rtl=${1:-rtl}
case_folder=${2:-tests/cases/workload}
work=${CHECK_WORK:-${OWN_WORK:-build/own_checks}/xprop}

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"
[ -d "$case_folder" ] || fail "no case folder $case_folder"
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# The file list is the top's, with its rtl/ folder replaced by the one under test.
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open("designs/ttf_top.json"))["files"]))') \
  || fail "designs/ttf_top.json can't be read"
sources=()
for file in $files; do
  file=$rtl/${file#rtl/}
  [ -f "$file" ] || fail "$file is missing"
  sources+=("$file")
done

# SIMULATION
iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb tb/cells/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv \
  "${sources[@]}" flow/checks/xprop_tb.sv > "$work/iverilog.log" 2>&1 \
  || fail "Icarus can't compile the RTL: $(grep -m1 -i error "$work/iverilog.log")"
vvp -n "$work/xprop.vvp" +case="$case_folder" > "$work/run.log" 2>&1 || fail "the simulation stopped, see $work/run.log"
grep '^XPROP' "$work/run.log"

summary=$(grep '^XPROP DONE' "$work/run.log")
[ -n "$summary" ] || fail "the simulation did not finish, see $work/run.log"
read -r core_cycles core_unknown ring_cycles ring_unknown data_unknown entries candidates < <(
  sed -n 's/^XPROP DONE core \([0-9]*\) cycles, \([0-9]*\) unknown; ring \([0-9]*\) cycles, \([0-9]*\) unknown; data unknown in \([0-9]*\) cycles; \([0-9]*\) tau entries, \([0-9]*\) candidates of tile 0$/\1 \2 \3 \4 \5 \6 \7/p' <<< "$summary")
[ -n "${candidates:-}" ] || fail "unparsed summary: $summary"

# A run that sent no list has not taken events through the tiles, so it proves too little to pass.
unknown=$((core_unknown + ring_unknown))
if [ "$unknown" -ne 0 ]; then
  fail "$unknown unknown control outputs over $core_cycles core and $ring_cycles ring cycles after reset"
fi
if [ "$entries" -lt 12 ] || [ "$candidates" -lt 1 ]; then
  fail "$entries tau entries and $candidates candidates in $core_cycles cycles, so the events were not processed"
fi
echo "PASS xprop: no unknown control output over $core_cycles core and $ring_cycles ring cycles after reset, $entries tau entries, data unknown in $data_unknown cycles"
