#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scan_shift.sh tile|top NETLIST [TILE NETLIST]" >&2
  exit 2
fi
level=$1
netlist=$2
tile_netlist=${3:-}
work=${CHECK_WORK:-${OWN_WORK:-build/own_checks}/scan_$level}
threads=${CHECK_THREADS:-2}

fail() {
  echo "FAIL scan shift ttf_$level: $*"
  exit 1
}

case $level in
  tile) top=ttf_tile; chains=4; options=""; inputs=("$netlist") ;;
  top) top=ttf_top; chains=5; options="+define+SCAN_TOP --hierarchical tb/gate/scan_shift.vlt"; inputs=("$netlist" "$tile_netlist") ;;
  *) fail "no level named $level" ;;
esac
for file in "${inputs[@]}"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "netlist '$file' is missing"
done
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# Yosys writes a model of every cell from its Liberty function. It skips the clock gates, whose models are in
# tb/gate. The SS view is read only for its functions.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for file in "$liberty"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_2*.lib*; do
  plain=$work/$(basename "${file%.gz}")
  case $file in
    *.gz) zcat "$file" > "$plain" ;;
    *) cp "$file" "$plain" ;;
  esac
  commands="$commands read_liberty -ignore_miss_func $plain;"
done
yosys -q -p "$commands write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 \
  || fail "yosys could not write the cell models, see $work/yosys.log"
rm -f "$work"/*.lib

# CHAINS
block=()
[ "$level" = top ] && block=(--block "ttf_tile=$tile_netlist:4")
python3 flow/checks/scan_chains.py --netlist "$netlist" --top $top --chains $chains "${block[@]}" \
  --models "$work/cells.v" tb/gate/clock_gate_cells.v --physical "$work/physical.v" \
  --vectors "$work/vectors.hex" > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 0 ] || { grep -q '^FAIL ' "$work/chains.log" || fail "the chain trace stopped, see $work/chains.log"; exit 1; }
cycles=$(sed -n 's/^vectors: \([0-9]*\) cycles$/\1/p' "$work/chains.log")
[ -n "$cycles" ] || fail "the chain trace gave no vector count"

# SIMULATION
# Random initial state, so that nothing is shifted out before the chain has been filled from scan_in.
macros=()
[ "$level" = top ] && macros=(tb/models/fakeregfile_128x64.sv)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --x-initial unique --x-assign unique $options --top-module scan_shift_tb --build-jobs "$threads" \
  --Mdir "$work/obj" -o scan_shift_tb "$work/cells.v" tb/gate/clock_gate_cells.v "$work/physical.v" \
  "${macros[@]}" "${inputs[@]}" tb/gate/scan_shift_tb.sv > "$work/verilator.log" 2>&1 \
  || fail "verilator could not build the bench, see $work/verilator.log"
"$work/obj/scan_shift_tb" +verilator+rand+reset+2 +vectors="$work/vectors.hex" +cycles="$cycles" \
  > "$work/run.log" 2>&1 || fail "the simulation stopped, see $work/run.log"
grep '^SHIFT' "$work/run.log"

grep -q "^SHIFT DONE $cycles cycles$" "$work/run.log" || fail "the simulation did not finish, see $work/run.log"
lengths=$(grep "^$top chain" "$work/chains.log" | sed 's/.*: \([0-9]*\) flops.*/\1/' | paste -sd/)
results=$(grep -c '^SHIFT chain' "$work/run.log")
[ "$results" -eq $chains ] || fail "$results of $chains chains reported, see $work/run.log"
wrong=$(awk '/^SHIFT chain/ { sum += $4 } END { print sum + 0 }' "$work/run.log")
broken=$(awk '/^SHIFT chain/ && $4 > 0 { sub(":", "", $3); printf "%s%s", sep, $3; sep = "," }' "$work/run.log")
if [ "$wrong" -ne 0 ]; then
  fail "$wrong shifted bits wrong (chain $broken), chains of $lengths flops, $cycles cycles"
fi
echo "PASS scan shift ttf_$level: $chains chains of $lengths flops shift a walking 1 and a random sequence, $cycles cycles"
