NUM_CORES ?= 8

TILE_BUILD ?= build/ttf_tile$(if $(CONE_DEPTH),_cone$(CONE_DEPTH))
TILE_RTL ?= $(sort $(wildcard rtl/ttf_tile*.sv rtl/ttf_gather*.sv rtl/ttf_fourvec*.sv rtl/ttf_enumerator*.sv \
  rtl/ttf_mass*.sv rtl/ttf_best_hold*.sv rtl/ttf_clock_gate.sv rtl/ttf_sync.sv rtl/ttf_reset_sync.sv))
TILE_SDC ?= constraints/ttf_tile_func.sdc
TILE_SHIFT_SDC ?= constraints/ttf_tile_shift.sdc

# The checks read the placed tile.
TILE_PLACED = $(TILE_BUILD)/7_place.odb

include flow/tile/config.mk flow/tile/stages.mk
-include flow/top/top.mk
-include flow/checks/scripts.mk
include flow/handoff/handoff.mk

TILE_ORFS = $(TILE_BUILD)/orfs/results/asap7/ttf_tile/base
TILE_NETLIST = $(TILE_ORFS)/1_2_yosys.v
export NUM_CORES TILE_BUILD TILE_SDC TILE_SHIFT_SDC TILE_NETLIST TILE_DONT_USE

OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
STAGE = flow/common/stage.sh
TILE_COMMON = flow/common/tile.tcl

# Each stage's command line carries its settings, so the stamp sees a changed setting as a changed input.
settings = env $(foreach name,$(1),$(name)="$($(name))")

.PHONY: model tile-synth tile-floorplan tile-pdn tile-scan tile-slice tile-global tile-place tile-image tile-ci \
  check-flow check-floorplan check-faults signoff-early-tile

model:
	$(MAKE) -C model

# SYNTHESIS
# ORFS stops at the netlist. Removing its files makes it synthesize again whatever the file dates say.
SYNTH_OUTPUTS = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v clock_period.txt

tile-synth:
	@test -n "$(TILE_RTL)" || { echo "tile-synth: no RTL for ttf_tile in rtl/"; exit 1; }
	@mkdir -p $(TILE_BUILD)/logs
	$(STAGE) $(TILE_BUILD)/1_synth.stamp $(foreach file,$(SYNTH_OUTPUTS),-o $(TILE_ORFS)/$(file)) \
	  $(TILE_RTL) flow/tile/config.mk -- \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(CURDIR)/$(TILE_NETLIST) \
	  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_BUILD)/orfs NUM_CORES=$(NUM_CORES) \
	  TILE_RTL="$(abspath $(TILE_RTL))" TILE_SDC=$(abspath $(TILE_SDC)) DONT_USE_CELLS="$(TILE_DONT_USE)" \
	  $(if $(CONE_DEPTH),VERILOG_TOP_PARAMS="CONE_DEPTH $(CONE_DEPTH)")
	$(STAGE) $(TILE_BUILD)/1_cells.stamp -o $(TILE_BUILD)/1_synth_cells.rpt \
	  $(TILE_NETLIST) flow/tile/cells.tcl $(TILE_COMMON) -- \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/1_cells.log flow/tile/cells.tcl

# FLOORPLAN
tile-floorplan: tile-synth
	$(STAGE) $(TILE_BUILD)/2_floorplan.stamp -o $(TILE_BUILD)/2_floorplan.odb \
	  $(TILE_NETLIST) flow/tile/floorplan.tcl $(TILE_COMMON) -- \
	  $(call settings,TILE_UTILIZATION TILE_GROWTH TILE_ASPECT TILE_CORE_MARGIN TILE_PIN_LAYERS TILE_PIN_PITCH) \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/2_floorplan.log flow/tile/floorplan.tcl

# POWER GRID
tile-pdn: tile-floorplan
	$(STAGE) $(TILE_BUILD)/3_pdn.stamp -o $(TILE_BUILD)/3_pdn.odb \
	  $(TILE_BUILD)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_COMMON) -- \
	  $(call settings,TILE_TAP_DISTANCE TILE_STRAP_PITCH TILE_PIN_STRAP_WIDTH TILE_PIN_STRAP_PITCH) \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/3_pdn.log flow/tile/pdn.tcl

# SCAN
tile-scan: tile-pdn
	$(STAGE) $(TILE_BUILD)/4_scan.stamp -o $(TILE_BUILD)/4_scan.odb \
	  $(TILE_BUILD)/3_pdn.odb flow/tile/scan.tcl $(TILE_COMMON) -- \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/4_scan.log flow/tile/scan.tcl

# SLICE PLACEMENT
tile-slice: tile-scan
	$(STAGE) $(TILE_BUILD)/5_slice.stamp -o $(TILE_BUILD)/5_slice.odb \
	  $(TILE_BUILD)/4_scan.odb flow/tile/slice.tcl $(TILE_COMMON) -- \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/5_slice.log flow/tile/slice.tcl

# PLACEMENT
tile-global: tile-slice
	$(STAGE) $(TILE_BUILD)/6_global.stamp -o $(TILE_BUILD)/6_global.odb \
	  $(TILE_BUILD)/5_slice.odb $(TILE_SDC) flow/tile/global.tcl $(TILE_COMMON) -- \
	  $(call settings,TILE_PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER) \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/6_global.log flow/tile/global.tcl

tile-place: tile-global
	$(STAGE) $(TILE_BUILD)/7_place.stamp -o $(TILE_BUILD)/7_place.odb \
	  $(TILE_BUILD)/6_global.odb $(TILE_SDC) flow/tile/place.tcl flow/tile/slice_report.tcl $(TILE_COMMON) -- \
	  $(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER TILE_SCAN_CHAINS TILE_SLICE_TOLERANCE_ROWS) \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/7_place.log flow/tile/place.tcl

tile-image: tile-place
	$(STAGE) $(TILE_BUILD)/7_place_image.stamp -o $(TILE_BUILD)/ttf_tile_placed.png \
	  $(TILE_BUILD)/7_place.odb flow/tile/image.tcl flow/tile/image.py -- \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/7_place_image.log flow/tile/image.tcl

# CHECKS
# The checks read the placed database, whose cells are on rows and whose chains are stitched.
CHECK = flow/checks/run.sh
FAULT = flow/checks/fault.sh
export CHECK_UTILIZATION = $(TILE_UTILIZATION_PLACED)

check-flow: tile-place
	$(CHECK) constraints $(TILE_PLACED) $(TILE_SDC)
	$(CHECK) constraints $(TILE_PLACED) $(TILE_SHIFT_SDC)
	$(CHECK) macros $(TILE_PLACED)
	$(CHECK) supply $(TILE_PLACED)

check-floorplan: tile-place
	$(CHECK) floorplan $(TILE_PLACED)

# Every check must fail on its own bad input, with its own message.
check-faults: tile-place
	$(FAULT) unmatched_constraint constraints $(TILE_PLACED) "matches nothing" \
	  tests/faults/unmatched_constraint.sdc
	$(FAULT) unconstrained_output constraints $(TILE_PLACED) "has no constrained path" \
	  tests/faults/unconstrained_output.sdc
	$(FAULT) misplaced_macro macros $(TILE_PLACED) "lies outside the core"
	$(FAULT) open_supply supply $(TILE_PLACED) "is not connected"
	$(FAULT) utilization floorplan $(TILE_PLACED) "allowed at this stage"
	$(FAULT) keep_out floorplan $(TILE_PLACED) "keep-out"
	$(FAULT) pin_side floorplan $(TILE_PLACED) "pin side: cand_valid"
	$(FAULT) sram_orientation floorplan $(TILE_PLACED) "orientation: SRAM"
	$(FAULT) plain_flop floorplan $(TILE_PLACED) "is not a scan flop"
	$(FAULT) broken_chain floorplan $(TILE_PLACED) "next stops after"
	$(FAULT) routing_layer floorplan $(TILE_PLACED) "MAX_ROUTING_LAYER is M7"
	$(FAULT) high_wire floorplan $(TILE_PLACED) "signal nets have wires outside M2 to M6"
	$(FAULT) supply_pin_layer floorplan $(TILE_PLACED) "supply pin VDD"

tile-ci: check-flow check-floorplan tile-image

signoff-early-tile: tile-place
	signoff run signoff/ttf_tile.toml --early $(TILE_PLACED)

# SIGN-OFF
# Both levels from the committed sources to GDS, the sign-off command on each, then the project's own scripts.
# The tile's whole run comes first, since the top's levels check reads it. Every part runs, and the target
# fails if any part failed.
SIGNOFF_JOBS ?= $(NUM_CORES)

.PHONY: signoff top-sources
signoff:
	@status=0; \
	$(MAKE) tile-final top-final || status=1; \
	signoff run signoff/ttf_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/ttf_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# SUPPLY FEED POINTS
# The committed feed points follow the top's grid, and are written again whenever it changes.
top-sources: top-pdn
	env TOP_PDN_DB=build/ttf_top/3_pdn.odb TOP_SOURCES=signoff/ttf_top.sources.toml \
	  openroad -exit -no_init -no_splash -threads 1 flow/top/bumps.tcl
