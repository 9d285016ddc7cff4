#!/usr/bin/env bash
set -uo pipefail

rtl_edit=${1:-}
work=${CHECK_WORK:-${OWN_WORK:-build/own_checks}/tile_store}

fail() {
  echo "FAIL tile store: $*"
  exit 1
}

command -v sby > /dev/null || fail "SymbiYosys (sby) is not installed"
rm -rf "$work"
mkdir -p "$work/rtl"
work=$(cd "$work" && pwd)

# SOURCES
# A fault run edits a copy of the tile's RTL, so a check that passes it is seen to prove nothing.
tile_rtl="ttf_clock_gate.sv ttf_fourvec_rom.sv ttf_gather.sv ttf_fourvec_unit.sv ttf_fourvec_store.sv
  ttf_enumerator.sv ttf_mass_unit.sv ttf_best_hold.sv ttf_tile.sv"
for file in $tile_rtl; do
  cp "rtl/$file" "$work/rtl/$file" || fail "rtl/$file is missing"
done
if [ -n "$rtl_edit" ]; then
  [ -f "$rtl_edit" ] || fail "no RTL edit $rtl_edit"
  for file in $tile_rtl; do
    sed -i -f "$rtl_edit" "$work/rtl/$file" || fail "sed can't apply $rtl_edit"
  done
fi

# The proof names the unit's register and the lines that it stands for, so a changed RTL must fail here.
grep -q "write_enable\[entry\] = round_valid_q && round_kind_q && round_target_q == 4'(entry);" \
  rtl/ttf_fourvec_unit.sv || fail "the store write enable of rtl/ttf_fourvec_unit.sv has changed"
readers=$(grep -cw list_entry rtl/ttf_tile.sv)
if [ "$readers" -ne 3 ]; then
  fail "rtl/ttf_tile.sv names list_entry on $readers lines, not 3 (declaration, u_gather, u_fourvec_unit)"
fi

# PROOF
# Everything starts from zeros. The clock gates need multiclock, so one clock cycle takes two steps.
# gate: a slot on the inverted clock differs at a rising edge only after a cycle with its gate enabled.
# slot: under the replay bus rule no neighbour slot is selected by the unit in a cycle in which it is written,
# and list closings are at least 64 cycles apart.
# store: with closings that far apart, a store whose entry 7 also takes kind-0 and idle writes gives every
# counted triplet the same operands.
# The covers show that each rule still leaves a write and a later read, and the unrestricted runs that
# without the rule each property breaks.
tile_sources="ICGx1_ASAP7_75t_R.sv $(echo $tile_rtl) tile_store_proof.sv"
store_sources="ICGx1_ASAP7_75t_R.sv ttf_clock_gate.sv ttf_fourvec_rom.sv ttf_fourvec_unit.sv ttf_fourvec_store.sv
  ttf_enumerator.sv tile_store_proof.sv"
cat > "$work/tile_store.sby" <<SBY
[tasks]
gate
slot_prove
slot_cover
slot_unrestricted
store_prove
store_cover
store_unrestricted

[options]
multiclock on
gate: mode prove
slot_prove: mode prove
store_prove: mode prove
slot_cover: mode cover
slot_cover: depth 200
store_cover: mode cover
store_cover: depth 120
slot_unrestricted: mode bmc
slot_unrestricted: depth 40
store_unrestricted: mode bmc
store_unrestricted: depth 80

[engines]
gate: abc pdr
slot_prove: abc pdr
store_prove: abc pdr
slot_cover: smtbmc yices
store_cover: smtbmc yices
slot_unrestricted: abc bmc3
store_unrestricted: abc bmc3

[script]
gate: read_slang --top ttf_slot_gate_proof ICGx1_ASAP7_75t_R.sv ttf_clock_gate.sv tile_store_proof.sv
slot_prove: read_slang --top ttf_tile_store_proof $tile_sources
slot_cover: read_slang --top ttf_tile_store_proof $tile_sources
slot_unrestricted: read_slang -D UNRESTRICTED --top ttf_tile_store_proof $tile_sources
store_prove: read_slang --top ttf_store_proof $(echo $store_sources)
store_cover: read_slang --top ttf_store_proof $(echo $store_sources)
store_unrestricted: read_slang -D UNRESTRICTED --top ttf_store_proof $(echo $store_sources)
gate: prep -top ttf_slot_gate_proof
slot_prove: prep -flatten -top ttf_tile_store_proof
slot_cover: prep -flatten -top ttf_tile_store_proof
slot_unrestricted: prep -flatten -top ttf_tile_store_proof
store_prove: prep -flatten -top ttf_store_proof
store_cover: prep -flatten -top ttf_store_proof
store_unrestricted: prep -flatten -top ttf_store_proof
setundef -zero -init
opt -full
opt_clean

[files]
$PWD/tb/cells/ICGx1_ASAP7_75t_R.sv
$(for file in $tile_rtl; do echo "$work/rtl/$file"; done)
$PWD/flow/checks/tile_store_proof.sv
SBY

# Tasks run one at a time: sby keeps one status database for the file.
run_task() {
  timeout 3600 sby -f "$work/tile_store.sby" "$1" > "$work/$1.log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$1.log" | tail -1)
  [ -n "$result" ] || fail "sby $1 did not finish, see $work/$1.log"
}

run_task gate
[ "$result" = "PASS" ] || fail "a slot on the inverted clock differs from its plain copy outside its write cycle ($result), see $work/gate.log"

# A property set: the proof under its rule, the cover that the rule leaves the case reachable, and the run
# without the rule, which must fail. Leaves the two steps in cover_step and break_step.
property_set() {
  local name=$1 proof_failed=$2 not_reached=$3 never_breaks=$4
  run_task "${name}_prove"
  [ "$result" = "PASS" ] || fail "$proof_failed ($result), see $work/${name}_prove.log"
  run_task "${name}_cover"
  [ "$result" = "PASS" ] || fail "$not_reached ($result), see $work/${name}_cover.log"
  cover_step=$(sed -n 's/.*reached cover statement .* step \([0-9]*\)$/\1/p' "$work/${name}_cover.log" | head -1)
  run_task "${name}_unrestricted"
  [ "$result" = "FAIL" ] || fail "$never_breaks ($result), so the $name proof proves nothing"
  break_step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$work/${name}_unrestricted.log" | head -1)
}

property_set slot \
  "under the replay bus rule a neighbour slot is read in its write cycle, or closings come closer than 64 cycles" \
  "under the replay bus rule no slot of bank 1 is written and then read" \
  "without the replay bus rule no slot is read in its write cycle in 40 steps"
slot_cover_step=$cover_step
slot_step=$break_step

property_set store \
  "under the closing rule the mutated store write reaches a counted triplet" \
  "under the closing rule the mutated entry never differs before a read" \
  "without the closing rule the mutated store write shows no difference in 80 steps"
store_cover_step=$cover_step
store_step=$break_step

echo "PASS tile store: under the replay bus rule no neighbour slot is read in its write cycle and list closings are" \
  "64 or more cycles apart, and then the mutated store write reaches no counted triplet (proved by pdr); a write" \
  "and a later read are reached at steps ${slot_cover_step:-?} and ${store_cover_step:-?}; without the rules the" \
  "properties break at steps ${slot_step:-?} and ${store_step:-?}"
