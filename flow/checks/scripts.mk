# OWN SIGN-OFF SCRIPTS
OWN_CHECK := flow/checks/own_check.sh
OWN_WORK ?= build/own_checks
export OWN_WORK
OWN_THREADS ?= 2
OWN_OPENROAD := openroad -exit -no_init -no_splash -threads $(OWN_THREADS)

TILE_FINAL_NETLIST ?= build/ttf_tile/final.v
TOP_FINAL_NETLIST ?= build/ttf_top/final.v
TILE_FINAL_DB ?= build/ttf_tile/final.odb
TOP_FINAL_DB ?= build/ttf_top/final.odb
TILE_SIGNOFF ?= build/signoff/ttf_tile
TOP_SIGNOFF ?= build/signoff/ttf_top
TOP_SIGNOFF_NAME ?= ttf_top

# Limits of the specification
UTILIZATION_LIMIT ?= 0.62
CHANNEL_LIMIT ?= 10
SLVT_LIMIT ?= 0.32
SLICE_TOLERANCE_ROWS ?= 2
IR_LIMIT ?= 2.0
TILE_PIN_LIMIT ?= 20

OWN_TARGETS := check-scan-shift check-xprop check-flat-timing check-utilization check-channels check-slvt \
  check-slice check-ir check-list-tag check-tile-store check-tile-pins

.PHONY: signoff-scripts check-faults-scripts $(OWN_TARGETS)

# Every script runs, whatever the one before gave, and the summary names the failures.
signoff-scripts:
	@failed=""; \
	for target in $(OWN_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-scripts: pass"

# SCAN SHIFT
check-scan-shift:
	$(OWN_CHECK) scan-shift-tile -- flow/checks/scan_shift.sh tile $(TILE_FINAL_NETLIST)
	$(OWN_CHECK) scan-shift-top -- flow/checks/scan_shift.sh top $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)

# FOUR-STATE RESET
XPROP_RTL ?= rtl
XPROP_CASE ?= tests/cases/workload

check-xprop:
	$(OWN_CHECK) xprop -- flow/checks/xprop.sh $(XPROP_RTL) $(XPROP_CASE)

# FLAT TIMING
# Each level's netlist and parasitics come from its whole signoff run. Before one exists, FLAT_ESTIMATED=1 takes
# both from the placed databases, with wires estimated from the placement and ideal clocks.
FLAT_SDC_func ?= constraints/ttf_top_func.sdc
FLAT_SDC_shift ?= constraints/ttf_top_shift.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

ifeq ($(FLAT_ESTIMATED),1)
FLAT_SOURCE := $(OWN_WORK)/estimated
FLAT_TOP_NETLIST := $(FLAT_SOURCE)/ttf_top.v
FLAT_TILE_NETLIST := $(FLAT_SOURCE)/ttf_tile.v
FLAT_TOP_SPEF := $(FLAT_SOURCE)/ttf_top.spef
FLAT_TILE_SPEF := $(FLAT_SOURCE)/ttf_tile.spef
FLAT_CLOCK_TREE := 0
FLAT_INPUTS := $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF)
else
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TILE_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/%.spef
FLAT_TILE_SPEF ?= $(TILE_SIGNOFF)/parasitics/%.spef
FLAT_CLOCK_TREE ?= 1
FLAT_INPUTS :=
endif

ESTIMATE_TILE_DB ?= build/ttf_tile/7_place.odb
ESTIMATE_TOP_DB ?= build/ttf_top/4_place.odb
ESTIMATE_TILE_VIEWS ?= build/ttf_top/tile

$(OWN_WORK)/estimated/ttf_tile.spef: $(ESTIMATE_TILE_DB) flow/checks/estimate_parasitics.tcl
	@mkdir -p $(@D)
	CHECK_DATABASE=$< CHECK_OUTPUT=$(@D) CHECK_LIBERTY="" \
	  $(OWN_OPENROAD) -log $(@D)/ttf_tile.log flow/checks/estimate_parasitics.tcl

$(OWN_WORK)/estimated/ttf_top.spef: $(ESTIMATE_TOP_DB) flow/checks/estimate_parasitics.tcl
	@mkdir -p $(@D)
	CHECK_DATABASE=$< CHECK_OUTPUT=$(@D) \
	  CHECK_LIBERTY="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(ESTIMATE_TILE_VIEWS)/ttf_tile_ss.lib" \
	  $(OWN_OPENROAD) -log $(@D)/ttf_top.log flow/checks/estimate_parasitics.tcl

# Arguments: mode, corner, SDC, and for a bad input the tile netlist, top parasitics or tile parasitics that
# replace the design's.
flat_timing = env CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
  CHECK_ESTIMATED=$(FLAT_ESTIMATED) \
  CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_TILE_NETLIST=$(or $(4),$(FLAT_TILE_NETLIST)) \
  CHECK_TOP_SPEF=$(or $(5),$(subst %,$(2),$(FLAT_TOP_SPEF))) \
  CHECK_TILE_SPEF=$(or $(6),$(subst %,$(2),$(FLAT_TILE_SPEF))) \
  sta -no_init -no_splash -threads $(OWN_THREADS) -exit flow/checks/flat_timing.tcl

check-flat-timing: $(FLAT_INPUTS)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(OWN_CHECK) flat-timing-$(mode)-$(corner) -- $(call flat_timing,$(mode),$(corner),$(FLAT_SDC_$(mode))) \
	  || status=1;)) \
	exit $$status

# UTILIZATION, CHANNELS AND SLVT
check-utilization:
	$(OWN_CHECK) utilization -- env CHECK_DATABASE=$(TILE_FINAL_DB) CHECK_LIMIT=$(UTILIZATION_LIMIT) \
	  $(OWN_OPENROAD) flow/checks/utilization.tcl

check-channels:
	$(OWN_CHECK) channels -- env CHECK_DATABASE=$(TOP_FINAL_DB) CHECK_LIMIT=$(CHANNEL_LIMIT) \
	  $(OWN_OPENROAD) flow/checks/channels.tcl

check-slvt:
	@status=0; \
	for database in $(TILE_FINAL_DB) $(TOP_FINAL_DB); do \
	  $(OWN_CHECK) slvt-$$(basename $$(dirname $$database)) -- env CHECK_DATABASE=$$database CHECK_LIMIT=$(SLVT_LIMIT) \
	    $(OWN_OPENROAD) flow/checks/slvt.tcl || status=1; \
	done; \
	exit $$status

# TILE CLOCK PINS
# The plan's 20 ps between each tile's clock pin plus its insertion and the mean of the top registers that face
# it, on sign-off's parasitics, one corner a session.
TILE_PIN_CORNERS ?= SS FF
TILE_PIN_VIEWS ?= build/ttf_top/tile

tile_pins = env CHECK_DATABASE=$(1) CHECK_SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef CHECK_CORNER=$(2) \
  CHECK_LIMIT=$(3) TILE_VIEWS=$(TILE_PIN_VIEWS) $(OWN_OPENROAD) flow/checks/tile_pins.tcl

check-tile-pins:
	@status=0; \
	$(foreach corner,$(TILE_PIN_CORNERS), \
	  $(OWN_CHECK) tile-pins-$(corner) -- $(call tile_pins,$(TOP_FINAL_DB),$(corner),$(TILE_PIN_LIMIT)) || status=1;) \
	exit $$status

# SLICE PLACEMENT
check-slice:
	$(OWN_CHECK) slice -- env CHECK_DATABASE=$(TILE_FINAL_DB) CHECK_REPORT=$(TILE_SIGNOFF)/report.json \
	  CHECK_TOLERANCE_ROWS=$(SLICE_TOLERANCE_ROWS) $(OWN_OPENROAD) flow/checks/slice.tcl

# STATIC IR DROP
check-ir:
	$(OWN_CHECK) ir -- python3 flow/checks/ir_drop.py --tile $(TILE_SIGNOFF)/report.json \
	  --top $(TOP_SIGNOFF)/report.json --top-name $(TOP_SIGNOFF_NAME) --limit $(IR_LIMIT)

# LIST TAG MUTANT
# The mutant of u_collect.tag_q that survives the bench is proved to change no output while lists keep their
# spacing at the tau port.
LIST_TAG_RTL ?= rtl
check-list-tag:
	$(OWN_CHECK) list-tag -- env CHECK_RTL=$(LIST_TAG_RTL) flow/checks/list_tag.sh

# TILE STORE MUTANTS
# The two tile mutants that survive the bench, a slot gate on the inverted clock and a store write without its
# valid and kind terms, are proved to reach no counted triplet under the replay bus rule.
check-tile-store:
	$(OWN_CHECK) tile-store -- flow/checks/tile_store.sh

# BAD INPUTS
# Each script must fail on its own bad input with its own message.
FAULT_WORK := $(OWN_WORK)/faults
FAULT_CHECK := $(OWN_CHECK) --expect

break_database = mkdir -p $(FAULT_WORK) && FAULT_INPUT=$(1) FAULT_OUTPUT=$(FAULT_WORK)/$(2).odb \
  $(OWN_OPENROAD) -log $(FAULT_WORK)/$(2).log tests/faults/$(2).tcl > /dev/null \
  || { echo "fault $(2): the database could not be broken, see $(FAULT_WORK)/$(2).log"; exit 1; }

check-faults-scripts: $(FLAT_INPUTS)
	@mkdir -p $(FAULT_WORK)
	awk -f tests/faults/scan_enable_tied.awk $(TILE_FINAL_NETLIST) > $(FAULT_WORK)/scan_enable_tied.v
	CHECK_WORK=$(FAULT_WORK)/scan $(FAULT_CHECK) "shifted bits wrong" scan-enable-tied -- \
	  flow/checks/scan_shift.sh tile $(FAULT_WORK)/scan_enable_tied.v
	rm -rf $(FAULT_WORK)/xprop && mkdir -p $(FAULT_WORK)/xprop && cp -r $(XPROP_RTL) $(FAULT_WORK)/xprop/rtl
	cd $(FAULT_WORK)/xprop && patch -s -p1 < $(CURDIR)/tests/faults/xprop_listing_reset.patch
	CHECK_WORK=$(FAULT_WORK)/xprop/run $(FAULT_CHECK) "unknown control outputs" xprop-listing-reset -- \
	  flow/checks/xprop.sh $(FAULT_WORK)/xprop/rtl $(XPROP_CASE)
	$(FAULT_CHECK) "shift SS: setup WNS -" flat-timing-tight-period -- \
	  $(call flat_timing,shift,SS,tests/faults/flat_tight_period.sdc)
	sed 's/^module ttf_tile /module ttf_tile_renamed /' $(FLAT_TILE_NETLIST) > $(FAULT_WORK)/tile_renamed.v
	$(FAULT_CHECK) "12 tile instances have no netlist" flat-timing-tile-renamed -- \
	  $(call flat_timing,shift,SS,$(FLAT_SDC_shift),$(FAULT_WORK)/tile_renamed.v)
	awk -v net=tau_valid -f tests/faults/spef_drop_net.awk $(subst %,SS,$(FLAT_TOP_SPEF)) \
	  > $(FAULT_WORK)/tau_valid_open.spef
	$(FAULT_CHECK) "1 drivers have no parasitics" flat-timing-port-unannotated -- \
	  $(call flat_timing,shift,SS,$(FLAT_SDC_shift),,$(FAULT_WORK)/tau_valid_open.spef)
	awk -v net=cand_valid -f tests/faults/spef_drop_net.awk $(subst %,SS,$(FLAT_TILE_SPEF)) \
	  > $(FAULT_WORK)/tile_cand_valid_open.spef
	$(FAULT_CHECK) "12 drivers have parasitics on part of their net only" flat-timing-tile-port-partial -- \
	  $(call flat_timing,shift,SS,$(FLAT_SDC_shift),,,$(FAULT_WORK)/tile_cand_valid_open.spef)
	$(FAULT_CHECK) "target 40.0%" utilization-limit -- env CHECK_DATABASE=$(TILE_FINAL_DB) CHECK_LIMIT=0.40 \
	  $(OWN_OPENROAD) flow/checks/utilization.tcl
	$(call break_database,$(TOP_FINAL_DB),tile_moved)
	$(FAULT_CHECK) "between u_tile_2 and u_tile_0" tile-moved -- env CHECK_DATABASE=$(FAULT_WORK)/tile_moved.odb \
	  CHECK_LIMIT=$(CHANNEL_LIMIT) $(OWN_OPENROAD) flow/checks/channels.tcl
	$(FAULT_CHECK) "at most 10.0%" slvt-limit -- env CHECK_DATABASE=$(TILE_FINAL_DB) CHECK_LIMIT=0.10 \
	  $(OWN_OPENROAD) flow/checks/slvt.tcl
	$(call break_database,$(TILE_FINAL_DB),slice_moved)
	$(FAULT_CHECK) "registers out of place" slice-moved -- env CHECK_DATABASE=$(FAULT_WORK)/slice_moved.odb \
	  CHECK_REPORT=$(TILE_SIGNOFF)/report.json CHECK_TOLERANCE_ROWS=$(SLICE_TOLERANCE_ROWS) \
	  $(OWN_OPENROAD) flow/checks/slice.tcl
	$(FAULT_CHECK) "ps from its clock pin plus insertion (mean), at most 5.0 ps" tile-pins-limit -- \
	  $(call tile_pins,$(TOP_FINAL_DB),SS,5)
	$(FAULT_CHECK) "over the 2.0% limit on VDD" ir-over-limit -- python3 flow/checks/ir_drop.py \
	  --tile tests/faults/ir_tile_report.json --top tests/faults/ir_top_over_limit.json --limit $(IR_LIMIT)
	$(FAULT_CHECK) "is the report of ttf_top, not ttf_top-eco1" ir-other-report -- python3 flow/checks/ir_drop.py \
	  --tile tests/faults/ir_tile_report.json --top tests/faults/ir_top_over_limit.json --top-name ttf_top-eco1 \
	  --limit $(IR_LIMIT)
	CHECK_WORK=$(FAULT_WORK)/list_tag $(FAULT_CHECK) "changes an output under the tau port rule" tag-stored-inverted -- \
	  flow/checks/list_tag.sh tests/faults/tag_stored_inverted.sed
	CHECK_WORK=$(FAULT_WORK)/tile_store_slot $(FAULT_CHECK) "a neighbour slot is read in its write cycle" \
	  list-closing-early -- flow/checks/tile_store.sh tests/faults/list_closing_early.sed
	CHECK_WORK=$(FAULT_WORK)/tile_store_store $(FAULT_CHECK) "the mutated store write reaches a counted triplet" \
	  enumerate-start-early -- flow/checks/tile_store.sh tests/faults/enumerate_start_early.sed
