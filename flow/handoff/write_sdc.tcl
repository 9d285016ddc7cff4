source flow/common/tile.tcl
source flow/top/corners.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# ROUTED DATABASE
# The budgets refer to a register clock pin near the mean arrival, which needs the tree and its parasitics.
if {$level eq "ttf_top"} {
  open_top $::env(HANDOFF_DB) {ss SS}
} else {
  open_stage $::env(HANDOFF_DB) SS
}
read_spef $::env(HANDOFF_SPEF)

# STANDALONE CONSTRAINTS
# The committed SDC sources its common part and the sign-off's procedure for the mean arrival. The written
# one holds the resolved commands only, so the chip can read it without either.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${level}_$mode.sdc
