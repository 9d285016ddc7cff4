TOP_BUILD := build/ttf_top
TOP_THREADS ?= $(NUM_CORES)
TILE_VIEWS ?= $(TOP_BUILD)/tile
TOP_EARLY ?= $(TOP_BUILD)/4_place.odb

# PLACEMENT
# Cells may fill 58% of the rows before the clock tree, as in the tile.
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_UTILIZATION_PLACED := 0.58
TOP_LAYERS := MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)

TOP_STAGE := flow/common/stage.sh
TOP_COMMON := flow/top/setup.tcl flow/common/tile.tcl $(sort $(wildcard constraints/ttf_top_*.sdc))
TILE_VIEW_FILES := $(TILE_VIEWS)/ttf_tile.lef $(TILE_VIEWS)/ttf_tile_ss.lib
TOP_DONT_USE := $(TILE_DONT_USE)

# The procedures in flow/common/tile.tcl take the build folder and the barred cells from TILE_BUILD and TILE_DONT_USE.
TOP_OPENROAD := env TILE_BUILD=$(TOP_BUILD) TILE_DONT_USE='$(TOP_DONT_USE)' TILE_VIEWS=$(TILE_VIEWS) \
  openroad -threads $(TOP_THREADS) -exit -no_init -no_splash

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS_RESULTS := $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/ttf_top/base

.PHONY: top-synth top-floorplan top-pdn top-place top-picture tile-abstract signoff-early-top top-folders \
  check-floorplan-top check-faults-top top-scan top-cts top-groute top-route top-final top-final-database \
  top-gds top-report top-route-picture top-eco

top-folders:
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TILE_VIEWS)

# SYNTHESIS
# ORFS stops at the netlist, and the Tcl stages below read the committed SDC themselves.
top-synth: top-folders tile-abstract
	$(TOP_STAGE) $(TOP_BUILD)/stamps/synth.stamp -o $(TOP_BUILD)/1_synth.v \
	  $(sort $(wildcard rtl/*.sv)) flow/top/config.mk $(TILE_VIEW_FILES) -- \
	  sh -c "$(TOP_ORFS) clean_synth && $(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v \
	    && cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v"

# PHYSICAL STAGES
top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_BUILD)/stamps/floorplan.stamp -o $(TOP_BUILD)/2_floorplan.odb \
	  $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl $(TOP_COMMON) $(TILE_VIEW_FILES) -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/floorplan.log flow/top/floorplan.tcl

top-pdn: top-floorplan
	$(TOP_STAGE) $(TOP_BUILD)/stamps/pdn.stamp -o $(TOP_BUILD)/3_pdn.odb \
	  $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl flow/common/tile.tcl -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/pdn.log flow/top/pdn.tcl

top-place: top-pdn
	$(TOP_STAGE) $(TOP_BUILD)/stamps/place.stamp -o $(TOP_BUILD)/4_place.odb -o $(TOP_BUILD)/4_place.def \
	  $(TOP_BUILD)/3_pdn.odb flow/top/place.tcl $(TOP_COMMON) $(TILE_VIEW_FILES) -- \
	  env $(TOP_LAYERS) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/place.log flow/top/place.tcl

top-picture: top-place
	$(TOP_STAGE) $(TOP_BUILD)/stamps/picture.stamp -o $(TOP_BUILD)/ttf_top_place.png \
	  $(TOP_BUILD)/4_place.def flow/top/picture.py $(TILE_VIEWS)/ttf_tile.lef -- \
	  $(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD) $(TILE_VIEWS) $(TOP_BUILD)/ttf_top_place.png

# SCAN, CLOCK TREE AND ROUTING
TOP_CORNER_VIEWS := $(TILE_VIEW_FILES) $(TILE_VIEWS)/ttf_tile_ff.lib $(TILE_VIEWS)/ttf_tile_ss.rpt \
  $(TILE_VIEWS)/ttf_tile_ff.rpt
TOP_CLOCK_SCRIPTS := flow/top/corners.tcl flow/top/clock_procs.tcl flow/top/scan_procs.tcl

top-scan: top-place
	$(TOP_STAGE) $(TOP_BUILD)/stamps/scan.stamp -o $(TOP_BUILD)/5_scan.odb -o $(TOP_BUILD)/5_scan.rpt \
	  $(TOP_BUILD)/4_place.odb flow/top/scan.tcl flow/top/scan_procs.tcl $(TOP_COMMON) $(TILE_VIEW_FILES) -- \
	  env $(TOP_LAYERS) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/scan.log flow/top/scan.tcl

top-cts: top-scan
	$(TOP_STAGE) $(TOP_BUILD)/stamps/cts.stamp -o $(TOP_BUILD)/6_cts.odb -o $(TOP_BUILD)/6_cts.rpt \
	  $(TOP_BUILD)/5_scan.odb flow/top/cts.tcl $(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) $(TOP_CORNER_VIEWS) -- \
	  env $(TOP_LAYERS) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/cts.log flow/top/cts.tcl

# GLOBAL AND DETAILED ROUTE
# With 0.25 on every layer the spine overflowed horizontally (7,102) while the die was 19% used. These
# adjustments left no overflow after 28 congestion iterations on the same clock tree database (r06).
TOP_LAYER_ADJUSTMENTS ?= M2 0.15 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25
TOP_CONGESTION_ITERATIONS ?= 40
TOP_DETAILED_ITERATIONS ?= 64

top-groute: top-cts
	$(TOP_STAGE) $(TOP_BUILD)/stamps/groute.stamp -o $(TOP_BUILD)/7_groute.odb -o $(TOP_BUILD)/7_groute.rpt \
	  $(TOP_BUILD)/6_cts.odb flow/top/groute.tcl flow/top/corners.tcl $(TOP_COMMON) $(TOP_CORNER_VIEWS) -- \
	  env $(TOP_LAYERS) TOP_CONGESTION_ITERATIONS=$(TOP_CONGESTION_ITERATIONS) \
	  TOP_LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/groute.log flow/top/groute.tcl

top-route: top-groute
	$(TOP_STAGE) $(TOP_BUILD)/stamps/route.stamp -o $(TOP_BUILD)/8_route.odb -o $(TOP_BUILD)/reports/8_route_drc.rpt \
	  $(TOP_BUILD)/7_groute.odb flow/top/route.tcl flow/top/corners.tcl $(TOP_COMMON) $(TOP_CORNER_VIEWS) -- \
	  env $(TOP_LAYERS) TOP_DETAILED_ITERATIONS=$(TOP_DETAILED_ITERATIONS) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/route.log flow/top/route.tcl

# ECO
# Timing is repaired once more on extracted parasitics, and then every signal wire is routed again inside the
# guides, because the router fails on an incremental route of the routed top. The stage therefore takes about as
# long as top-route. TOP_ECO=0 takes the routed database as it is.
TOP_ECO ?= 1
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ROUTED_STAGE := $(if $(filter 1,$(TOP_ECO)),8_eco,8_route)
TOP_ROUTED := $(TOP_BUILD)/$(TOP_ROUTED_STAGE)

top-eco: top-route
	$(TOP_STAGE) $(TOP_BUILD)/stamps/eco.stamp -o $(TOP_BUILD)/8_eco.odb -o $(TOP_BUILD)/8_eco.rpt \
	  -o $(TOP_BUILD)/reports/8_eco_drc.rpt \
	  $(TOP_BUILD)/8_route.odb flow/top/eco.tcl flow/top/corners.tcl flow/top/clock_procs.tcl flow/top/facing.tcl $(TOP_COMMON) $(TOP_CORNER_VIEWS) -- \
	  env $(TOP_LAYERS) TOP_DETAILED_ITERATIONS=$(TOP_DETAILED_ITERATIONS) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco.log flow/top/eco.tcl

# FINAL DATABASE, GDS AND REPORTS
TILE_GDS ?= build/ttf_tile/final.gds
TOP_FINAL := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef

top-final: top-gds top-report top-route-picture

top-final-database: $(if $(filter 1,$(TOP_ECO)),top-eco,top-route)
	$(TOP_STAGE) $(TOP_BUILD)/stamps/final.stamp $(foreach file,$(TOP_FINAL),-o $(file)) \
	  $(TOP_ROUTED).odb flow/top/final.tcl flow/top/corners.tcl flow/common/tile.tcl $(TOP_CORNER_VIEWS) -- \
	  env $(TOP_LAYERS) TOP_ROUTED=$(TOP_ROUTED) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/final.log flow/top/final.tcl

# The tile's GDS is an input only once it exists, and the merge fails without it unless TOP_GDS_WITHOUT_TILE=1.
top-gds: top-final-database
	$(TOP_STAGE) $(TOP_BUILD)/stamps/gds.stamp -o $(TOP_BUILD)/final.gds \
	  $(TOP_BUILD)/final.def flow/top/gds.sh $(TILE_VIEWS)/ttf_tile.lef $(wildcard $(TILE_GDS)) -- \
	  env TOP_GDS_WITHOUT_TILE=$(TOP_GDS_WITHOUT_TILE) flow/top/gds.sh $(TOP_BUILD) $(TILE_VIEWS) $(TILE_GDS)

TOP_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(TOP_BUILD)/reports/final_$(mode)_$(corner).rpt))

top-report: top-final-database
	$(TOP_STAGE) $(TOP_BUILD)/stamps/report.stamp $(foreach file,$(TOP_REPORTS),-o $(file)) \
	  -o $(TOP_BUILD)/reports/final_physical.rpt \
	  $(TOP_FINAL) $(TOP_BUILD)/reports/$(TOP_ROUTED_STAGE)_drc.rpt flow/top/report.tcl flow/top/physical.tcl \
	  $(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) $(TOP_CORNER_VIEWS) -- \
	  sh -c "for mode in func shift; do for corner in SS FF; do \
	    env REPORT_MODE=\$$mode REPORT_CORNER=\$$corner $(TOP_OPENROAD) \
	      -log $(TOP_BUILD)/logs/report_\$${mode}_\$$corner.log flow/top/report.tcl || exit 1; \
	  done; done; env TOP_ROUTED=$(TOP_ROUTED) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/physical.log flow/top/physical.tcl"

top-route-picture: top-gds
	$(TOP_STAGE) $(TOP_BUILD)/stamps/route_picture.stamp -o $(TOP_BUILD)/ttf_top_routed.png \
	  $(TOP_BUILD)/final.gds flow/top/route_picture.py -- \
	  $(PYTHON_EXE) flow/top/route_picture.py $(TOP_BUILD)/final.gds $(TOP_BUILD)/ttf_top_routed.png

# TILE VIEWS
# The views come from the routed tile, whose clock is propagated and whose report gives the insertion delay
# that the top's taps are balanced to. Each corner is written in a session of its own. With several corners
# loaded, every view would take the slow corner's clock-to-output and hide hold misses at the top.
TILE_VIEW_SOURCE ?= $(TILE_BUILD)/final.odb

tile-abstract: top-folders tile-final
	for corner in SS FF TT; do \
	  name=$(TILE_VIEWS)/ttf_tile_$$(echo $$corner | tr A-Z a-z); \
	  views="-o $$name.lib -o $$name.rpt"; \
	  [ $$corner = SS ] && views="$$views -o $(TILE_VIEWS)/ttf_tile.lef"; \
	  $(TOP_STAGE) $(TOP_BUILD)/stamps/abstract_$$corner.stamp $$views \
	    $(TILE_VIEW_SOURCE) flow/abstract/write_views.tcl flow/common/tile.tcl \
	    $(sort $(wildcard constraints/ttf_tile_*.sdc)) -- \
	    env TILE_DB=$(TILE_VIEW_SOURCE) VIEW_CORNER=$$corner $(TOP_OPENROAD) \
	      -log $(TOP_BUILD)/logs/abstract_$$corner.log flow/abstract/write_views.tcl || exit 1; \
	done

# CHECKS
# The root Makefile exports the tile's limits, so the top's own are given on each command line.
TOP_PLACED := $(TOP_BUILD)/4_place.odb
TOP_CHECK := env CHECK_UTILIZATION=$(TOP_UTILIZATION_PLACED) $(TOP_LAYERS)

check-floorplan-top: top-place
	$(TOP_CHECK) flow/checks/run.sh floorplan $(TOP_PLACED)

# Every bad input must fail the check with its own message.
check-faults-top: top-place
	$(TOP_CHECK) flow/checks/fault.sh top_sram_orientation floorplan $(TOP_PLACED) "is R0, not MY"
	$(TOP_CHECK) flow/checks/fault.sh top_tile_row floorplan $(TOP_PLACED) "in the south row is R0, not MX"
	$(TOP_CHECK) flow/checks/fault.sh top_channel_cell floorplan $(TOP_PLACED) "lies in the channel between"
	$(TOP_CHECK) flow/checks/fault.sh top_spine_edge floorplan $(TOP_PLACED) "lies in the keep-out of u_tile"
	$(TOP_CHECK) flow/checks/fault.sh top_pin_side floorplan $(TOP_PLACED) "pin side: tau_last is on the west edge"
	$(TOP_CHECK) flow/checks/fault.sh top_routing_layer floorplan $(TOP_PLACED) "MAX_ROUTING_LAYER is M6, not M7"
	$(TOP_CHECK) flow/checks/fault.sh top_utilization floorplan $(TOP_PLACED) "allowed at this stage"

# EARLY SIGNOFF
signoff-early-top: $(if $(filter %.v,$(TOP_EARLY)),top-synth,top-place)
	signoff run signoff/ttf_top.toml --early $(TOP_EARLY)
