# FLOORPLAN
# The core is the cell area with scan flops, grown by 1.11 for the clock tree and repair, over the 62% target.
# The tree and repair added 10% in the routed tile (r05), so the 1.25 first assumed ended at 55%.
# Pins sit three M3 tracks apart, on M3 and M5 in turn.
export TILE_UTILIZATION = 0.62
export TILE_GROWTH = 1.11
export TILE_ASPECT = 1.6
export TILE_CORE_MARGIN = 1.08
export TILE_PIN_LAYERS = M3 M5
export TILE_PIN_PITCH = 0.108

# POWER GRID
export TILE_TAP_DISTANCE = 25
export TILE_STRAP_PITCH = 5.4
export TILE_PIN_STRAP_WIDTH = 0.544
export TILE_PIN_STRAP_PITCH = 10.8

# SLICE PLACEMENT
export TILE_SLICE_TOLERANCE_ROWS = 2

# PLACEMENT
# Utilization may not pass 58% before the clock tree, since the tree, hold buffers and routing repair add
# about four points on the way to the 62% target.
export TILE_PLACE_DENSITY = 0.60
export TILE_UTILIZATION_PLACED = 0.58
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export TILE_SCAN_CHAINS = 4

# CLOCK TREE
# Root and branch buffers are BUFx12 in LVT, the first Vt. Clock wires are estimated as M5 (19 ohm/um),
# where the tree is routed, instead of the platform's 51 ohm/um.
export TILE_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export TILE_CLOCK_RC_LAYER = M5
export TILE_CLOCK_MIN_LAYER = M4

# TIMING REPAIR
# Extraction after routing read setup 8 ps and hold 6 ps worse than global route did, so both repairs aim
# 15 ps past zero. That leaves about 10 ps of hold inside the tile, which flat timing needs because hold
# inside a block reads 4 to 6 ps worse there.
export TILE_SETUP_MARGIN = 15
export TILE_HOLD_MARGIN = 15
export TILE_HOLD_CELLS = HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R

# GLOBAL ROUTE
# Pin access to the M1 pins lands on M2, and the rows next to the pins are full. Global route reserves half
# of M2 and 40% of M3, so that the detailed router keeps room there and long wires go to M4 to M6.
export TILE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.2 M5 0.1 M6 0.1

# FILL
# The filler placer matches each gap to the implant of its neighbours, so every Vt needs its own fillers.
TILE_FILL_MASTERS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export TILE_FILL_CELLS = $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),$(TILE_FILL_MASTERS)))

# STAGES AFTER PLACEMENT
# Each stage reads the database of the one before, so a changed stage starts again from there.
.PHONY: tile-cts tile-groute tile-route tile-final tile-report

tile-cts: tile-place
	$(STAGE) $(TILE_BUILD)/8_cts.stamp -o $(TILE_BUILD)/8_cts.odb \
	  $(TILE_BUILD)/7_place.odb $(TILE_SDC) flow/tile/cts.tcl flow/tile/slice_report.tcl $(TILE_COMMON) -- \
	  $(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER TILE_CLOCK_BUFFER TILE_CLOCK_RC_LAYER TILE_CLOCK_MIN_LAYER \
	    TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_HOLD_CELLS TILE_SLICE_TOLERANCE_ROWS) \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/8_cts.log flow/tile/cts.tcl

tile-groute: tile-cts
	$(STAGE) $(TILE_BUILD)/9_groute.stamp -o $(TILE_BUILD)/9_groute.odb \
	  $(TILE_BUILD)/8_cts.odb $(TILE_SDC) flow/tile/groute.tcl flow/tile/slice_report.tcl $(TILE_COMMON) -- \
	  $(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER TILE_CLOCK_RC_LAYER TILE_CLOCK_MIN_LAYER \
	    TILE_LAYER_ADJUSTMENTS TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_HOLD_CELLS TILE_SLICE_TOLERANCE_ROWS) \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/9_groute.log flow/tile/groute.tcl

tile-route: tile-groute
	$(STAGE) $(TILE_BUILD)/10_route.stamp -o $(TILE_BUILD)/10_route.odb \
	  $(TILE_BUILD)/9_groute.odb $(TILE_SDC) flow/tile/route.tcl $(TILE_COMMON) -- \
	  $(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER TILE_CLOCK_MIN_LAYER) \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/10_route.log flow/tile/route.tcl

# The GDS is streamed from the DEF next to final.odb, with the platform's cell GDS.
tile-final: tile-route
	$(STAGE) $(TILE_BUILD)/11_final.stamp -o $(TILE_BUILD)/final.odb -o $(TILE_BUILD)/final.def \
	  -o $(TILE_BUILD)/final.v -o $(TILE_BUILD)/final.spef \
	  $(TILE_BUILD)/10_route.odb flow/tile/final.tcl $(TILE_COMMON) -- \
	  $(call settings,TILE_FILL_CELLS) \
	  $(OPENROAD) -log $(TILE_BUILD)/logs/11_final.log flow/tile/final.tcl
	$(STAGE) $(TILE_BUILD)/11_gds.stamp -o $(TILE_BUILD)/final.gds \
	  $(TILE_BUILD)/final.def flow/tile/gds.sh flow/tile/gds_check.py -- \
	  flow/tile/gds.sh $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds

# Timing after routing, one session for each mode with both corners on the extracted parasitics.
tile-report: tile-final
	for mode in func shift; do \
	  $(STAGE) $(TILE_BUILD)/12_report_$$mode.stamp -o $(TILE_BUILD)/final_$$mode.rpt \
	    $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef $(TILE_SDC) $(TILE_SHIFT_SDC) flow/tile/report.tcl \
	    flow/tile/slice_report.tcl $(TILE_COMMON) -- \
	    env TILE_MODE=$$mode TILE_SDC_func=$(TILE_SDC) TILE_SDC_shift=$(TILE_SHIFT_SDC) \
	    $(OPENROAD) -log $(TILE_BUILD)/logs/12_report_$$mode.log flow/tile/report.tcl || exit 1; \
	done
