#!/usr/bin/env bash
set -uo pipefail

mutant_edit=${1:-flow/checks/tag_register_mutant.sed}
work=${CHECK_WORK:-${OWN_WORK:-build/own_checks}/list_tag}
rtl=${CHECK_RTL:-rtl}

fail() {
  echo "FAIL list tag: $*"
  exit 1
}

command -v sby > /dev/null || fail "SymbiYosys (sby) is not installed"
[ -f "$mutant_edit" ] || fail "no mutant edit $mutant_edit"
rm -rf "$work"
mkdir -p "$work"

# MUTANT
mutant=$work/ttf_collect_chain_mutant.sv
sed -f "$mutant_edit" "$rtl/ttf_collect_chain.sv" > "$mutant" || fail "sed can't apply $mutant_edit"
grep -q '^module ttf_collect_chain_mutant ' "$mutant" || fail "$mutant_edit did not rename the module"
if grep -q 'tag_q  <= kept_tag;' "$mutant" || ! grep -q 'tag_stored' "$mutant"; then
  fail "$mutant_edit no longer reaches the tag register, so $rtl/ttf_collect_chain.sv has changed"
fi

# The top must read list_tag in ttf_config alone, or the outputs of the miter are not all that the mutant reaches.
uses=$(grep -cw list_tag "$rtl/ttf_top.sv")
if [ "$uses" -ne 3 ]; then
  fail "$rtl/ttf_top.sv names list_tag on $uses lines, not 3 (declaration, u_collect, u_config), so its readers changed"
fi

# PROOF
# Both copies start from zeros, so that the registers without reset agree.
# prove: under the rule of the tau port no output may differ.
# cover: both tags reach list_done under the rule, so the rule leaves lists to compare.
# unrestricted: without the rule the mutant must show.
sources="ttf_clock_gate.sv ICGx1_ASAP7_75t_R.sv ttf_sync.sv ttf_config.sv ttf_collect_chain.sv
  ttf_collect_chain_mutant.sv list_tag_proof.sv"
cat > "$work/list_tag.sby" <<SBY
[tasks]
prove
cover
unrestricted

[options]
multiclock on
prove: mode prove
cover: mode cover
cover: depth 40
unrestricted: mode cover
unrestricted: depth 40

[engines]
prove: abc pdr
cover: smtbmc yices
unrestricted: smtbmc yices

[script]
prove: read_slang --top ttf_list_tag_proof $(echo $sources)
cover: read_slang --top ttf_list_tag_proof $(echo $sources)
unrestricted: read_slang -D UNRESTRICTED --top ttf_list_tag_proof $(echo $sources)
prep -top ttf_list_tag_proof
setundef -zero -init

[files]
$(realpath "$rtl")/ttf_clock_gate.sv
$PWD/tb/cells/ICGx1_ASAP7_75t_R.sv
$(realpath "$rtl")/ttf_sync.sv
$(realpath "$rtl")/ttf_config.sv
$(realpath "$rtl")/ttf_collect_chain.sv
$(realpath "$mutant")
$PWD/flow/checks/list_tag_proof.sv
SBY

run_task() {
  timeout 1800 sby -f "$work/list_tag.sby" "$1" > "$work/$1.log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$1.log" | tail -1)
  [ -n "$result" ] || fail "sby $1 did not finish, see $work/$1.log"
}

run_task prove
if [ "$result" != "PASS" ]; then
  assertion=$(sed -n 's/.*failed assertion .* at \(list_tag_proof.sv:[0-9]*\).* step \([0-9]*\)$/\1, step \2/p' \
    "$work/prove.log" | head -1)
  fail "the mutated tag register changes an output under the tau port rule (${assertion:-$result}), see $work/prove.log"
fi

run_task cover
if [ "$result" != "PASS" ]; then
  fail "under the tau port rule no list reaches list_done with both tags ($result), see $work/cover.log"
fi

run_task unrestricted
if [ "$result" != "PASS" ]; then
  fail "without the tau port rule the mutant shows no difference in 40 steps ($result), so the miter proves nothing"
fi
step=$(sed -n 's/.*reached cover statement .* step \([0-9]*\)$/\1/p' "$work/unrestricted.log" | head -1)
echo "PASS list tag: the mutated tag register changes no output under the tau port rule (proved by pdr), both tags" \
  "reach list_done, and without the rule the mutant shows at step ${step:-?}"
