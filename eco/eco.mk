# ECO 1: SEED QUALITY CUT
# The released RTL and flow stay as they are. The patch goes onto a copy of the sources, and the ECO's stages
# start from the routed and filled top of release 1.0.
ECO_BUILD := build/eco1
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/seed_quality_cut.patch
ECO_START := $(TOP_BUILD)/final.odb
ECO_SOURCE_DIRS := rtl tb model tests
ECO_SOURCE_FILES := $(sort $(shell find $(ECO_SOURCE_DIRS) -type f 2>/dev/null))

.PHONY: eco eco-source eco-cases eco-synth eco-place eco-route eco-final eco-report eco-picture eco-signoff

eco: eco-before eco-final eco-report eco-picture

# PATCHED COPY
eco-source:
	@mkdir -p $(ECO_BUILD)/stamps
	$(TOP_STAGE) $(ECO_BUILD)/stamps/source.stamp -o $(ECO_SOURCE)/rtl/ttf_top.sv \
	  $(ECO_PATCH) $(ECO_SOURCE_FILES) -- \
	  sh -c "rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE) \
	    && patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)"

# The patched cases must be what the patched generator writes.
eco-cases: eco-source
	rm -rf $(ECO_BUILD)/cases
	$(MAKE) -C $(ECO_SOURCE)/model BUILD=$(CURDIR)/$(ECO_BUILD)/model CASES=$(CURDIR)/$(ECO_BUILD)/cases
	diff -r -x README.rst $(ECO_SOURCE)/tests/cases $(ECO_BUILD)/cases

# SYNTHESIS
# The patched RTL through the top's synthesis settings. Equivalence compares the ECO's layout with this netlist.
ECO_ORFS_RESULTS := $(CURDIR)/$(ECO_BUILD)/orfs/results/asap7/ttf_top/base
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/eco/synth.mk \
  ECO_SOURCE=$(CURDIR)/$(ECO_SOURCE) \
  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs \
  TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

eco-synth: eco-source tile-abstract
	$(TOP_STAGE) $(ECO_BUILD)/stamps/synth.stamp -o $(ECO_BUILD)/1_synth.v \
	  $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) eco/synth.mk flow/top/config.mk $(TILE_VIEW_FILES) -- \
	  sh -c "$(ECO_ORFS) clean_synth && $(ECO_ORFS) $(ECO_ORFS_RESULTS)/1_2_yosys.v \
	    && cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_BUILD)/1_synth.v"

# PLACEMENT ON THE RELEASED DATABASE
# The new cells go on filler next to their pins, clear of 1.0's wiring on M1 to M2, which eco/held_shapes.py
# reads inside ECO_HELD_WINDOW (um, the configuration corner of the west strip, where the new cells' loads are).
# The route depends on the thread count, so the ECO's is fixed.
ECO_THREADS ?= 8
ECO_OPENROAD := env TILE_BUILD=$(ECO_BUILD) TILE_DONT_USE='$(TOP_DONT_USE)' TILE_VIEWS=$(TILE_VIEWS) $(TOP_LAYERS) \
  openroad -threads $(ECO_THREADS) -exit -no_init -no_splash
ECO_INPUTS := flow/common/tile.tcl flow/top/corners.tcl $(TOP_CORNER_VIEWS)
ECO_HELD_WINDOW := 0 105 45 165

eco-place: eco-synth top-final
	@mkdir -p $(ECO_BUILD)/logs
	$(TOP_STAGE) $(ECO_BUILD)/stamps/held.stamp -o $(ECO_BUILD)/held_shapes.txt $(ECO_START) eco/held_shapes.py -- \
	  openroad -python -exit -no_init -no_splash eco/held_shapes.py $(ECO_START) "$(ECO_HELD_WINDOW)" \
	    $(ECO_BUILD)/held_shapes.txt
	$(TOP_STAGE) $(ECO_BUILD)/stamps/place.stamp -o $(ECO_BUILD)/2_place.odb -o $(ECO_BUILD)/2_place.rpt \
	  -o $(ECO_BUILD)/changed_nets.txt $(ECO_START) $(ECO_BUILD)/held_shapes.txt eco/place.tcl $(ECO_INPUTS) -- \
	  env ECO_START=$(ECO_START) TOP_LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" \
	    ECO_HELD_SHAPES=$(ECO_BUILD)/held_shapes.txt ECO_HELD_WINDOW="$(ECO_HELD_WINDOW)" \
	  $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/place.log eco/place.tcl

# DETAILED ROUTE OF THE CHANGED NETS
# eco/route.py routes the changed nets in a scratch session that holds every other net as fixed wiring and copies
# their wires into a candidate database; eco/route_check.tcl checks it with the router's rule checker. Exit code 3
# asks for another attempt, with keep-outs at the spots that the check named. Each attempt stops the scratch route
# after ECO_ROUTE_ITERATIONS.
ECO_ROUTE_ATTEMPTS ?= 6
ECO_ROUTE_ITERATIONS ?= 12
ECO_ROUTE_RUN := env TILE_BUILD=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) ECO_THREADS=$(ECO_THREADS) $(TOP_LAYERS) \
  TOP_LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
  openroad -python -threads $(ECO_THREADS) -exit -no_init -no_splash
ECO_ROUTE_CHECK := env TILE_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) \
  openroad -threads $(ECO_THREADS) -exit -no_init -no_splash

eco-route: eco-place
	@mkdir -p $(ECO_BUILD)/reports
	$(TOP_STAGE) $(ECO_BUILD)/stamps/route.stamp -o $(ECO_BUILD)/3_route.odb -o $(ECO_BUILD)/3_route.rpt \
	  $(ECO_BUILD)/2_place.odb $(ECO_BUILD)/changed_nets.txt $(ECO_START) eco/route.py eco/route_check.tcl \
	  $(TILE_VIEWS)/ttf_tile.lef -- \
	  sh -c 'rm -f $(ECO_BUILD)/3_route_keepouts.txt $(ECO_BUILD)/3_route_attempts.txt; \
	    for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	      $(ECO_ROUTE_RUN) -log $(ECO_BUILD)/logs/route_$$attempt.log eco/route.py; status=$$?; \
	      if [ $$status = 0 ]; then \
	        env ECO_CHECK_RELEASED=1 $(ECO_ROUTE_CHECK) -log $(ECO_BUILD)/logs/route_check_released_$$attempt.log \
	          eco/route_check.tcl && \
	        $(ECO_ROUTE_CHECK) -log $(ECO_BUILD)/logs/route_check_$$attempt.log eco/route_check.tcl; status=$$?; \
	      fi; \
	      [ $$status = 3 ] || exit $$status; \
	    done; echo "eco-route: violations left after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1'

# FINAL DATABASE, GDS, REPORTS AND PICTURE
# The release's own scripts, on the ECO's folder
ECO_FINAL := $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef
ECO_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_BUILD)/reports/final_$(mode)_$(corner).rpt))

eco-final: eco-route
	$(TOP_STAGE) $(ECO_BUILD)/stamps/final.stamp $(foreach file,$(ECO_FINAL),-o $(file)) \
	  $(ECO_BUILD)/3_route.odb flow/top/final.tcl $(ECO_INPUTS) -- \
	  env TOP_ROUTED=$(ECO_BUILD)/3_route $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/final.log flow/top/final.tcl
	$(TOP_STAGE) $(ECO_BUILD)/stamps/gds.stamp -o $(ECO_BUILD)/final.gds \
	  $(ECO_BUILD)/final.def flow/top/gds.sh $(TILE_VIEWS)/ttf_tile.lef $(TILE_GDS) -- \
	  flow/top/gds.sh $(ECO_BUILD) $(TILE_VIEWS) $(TILE_GDS)

eco-report: eco-final
	$(TOP_STAGE) $(ECO_BUILD)/stamps/report.stamp $(foreach file,$(ECO_REPORTS),-o $(file)) \
	  $(ECO_FINAL) flow/top/report.tcl $(TOP_CLOCK_SCRIPTS) $(TOP_COMMON) $(TOP_CORNER_VIEWS) -- \
	  sh -c "for mode in func shift; do for corner in SS FF; do \
	    env REPORT_MODE=\$$mode REPORT_CORNER=\$$corner $(ECO_OPENROAD) \
	      -log $(ECO_BUILD)/logs/report_\$${mode}_\$$corner.log flow/top/report.tcl || exit 1; \
	  done; done"
	for corner in SS FF; do \
	  $(TOP_STAGE) $(ECO_BUILD)/stamps/slack_$$corner.stamp -o $(ECO_BUILD)/slack_$$corner.rpt \
	    $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef eco/slack.tcl $(ECO_INPUTS) -- \
	    env ECO_CORNER=$$corner ECO_DB=$(ECO_BUILD)/final.odb ECO_SPEF=$(ECO_BUILD)/final.spef \
	      ECO_REPORT=$(ECO_BUILD)/slack_$$corner.rpt $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/slack_$$corner.log eco/slack.tcl \
	    || exit 1; \
	done

eco-picture: eco-final
	$(TOP_STAGE) $(ECO_BUILD)/stamps/picture.stamp -o $(ECO_BUILD)/ttf_top_eco1_routed.png \
	  $(ECO_BUILD)/final.gds flow/top/route_picture.py -- \
	  $(PYTHON_EXE) flow/top/route_picture.py $(ECO_BUILD)/final.gds $(ECO_BUILD)/ttf_top_eco1_routed.png
	$(TOP_STAGE) $(ECO_BUILD)/stamps/cells_picture.stamp -o $(ECO_BUILD)/ttf_top_eco1_cells.png \
	  $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def $(ECO_BUILD)/2_place.rpt eco/picture.py -- \
	  $(PYTHON_EXE) eco/picture.py $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def $(ECO_BUILD)/2_place.rpt \
	    $(ECO_BUILD)/ttf_top_eco1_cells.png

# SLACK OF RELEASE 1.0 AT THE ENDPOINTS OF THE CHANGE
# Read before the ECO's targets were set
eco-before: top-final
	@mkdir -p $(ECO_BUILD)/before/logs
	for corner in SS FF; do \
	  $(TOP_STAGE) $(ECO_BUILD)/stamps/before_$$corner.stamp -o $(ECO_BUILD)/before/slack_$$corner.rpt \
	    $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef eco/slack.tcl $(ECO_INPUTS) -- \
	    env ECO_CORNER=$$corner ECO_DB=$(TOP_BUILD)/final.odb ECO_SPEF=$(TOP_BUILD)/final.spef \
	      ECO_REPORT=$(ECO_BUILD)/before/slack_$$corner.rpt $(ECO_OPENROAD) \
	      -log $(ECO_BUILD)/before/logs/slack_$$corner.log eco/slack.tcl || exit 1; \
	done

# SIGN-OFF OF THE ECO
# The whole run on the ECO's database, then the project's own scripts on it. The list-tag proof of the mutant that
# survives the patched copy's bench runs on the patched RTL; the tile-store proof reads the tile, which the ECO
# leaves as released.
ECO_SIGNOFF := build/signoff/ttf_top-eco1
ECO_OWN_TARGETS := check-scan-shift check-xprop check-flat-timing check-utilization check-channels check-slvt \
  check-slice check-ir check-list-tag
ECO_OWN := TOP_FINAL_NETLIST=$(ECO_BUILD)/final.v TOP_FINAL_DB=$(ECO_BUILD)/final.odb TOP_SIGNOFF=$(ECO_SIGNOFF) \
  TOP_SIGNOFF_NAME=ttf_top-eco1 LIST_TAG_RTL=$(ECO_SOURCE)/rtl LIST_TAG_DEFINES='-D SEED_QUALITY_CUT' \
  XPROP_RTL=$(ECO_SOURCE)/rtl XPROP_CASE=$(ECO_SOURCE)/tests/cases/workload OWN_WORK=build/own_checks_eco1 \
  OWN_TARGETS="$(ECO_OWN_TARGETS)"

eco-scripts:
	$(MAKE) --no-print-directory signoff-scripts $(ECO_OWN)

eco-signoff:
	@status=0; \
	$(MAKE) eco || status=1; \
	signoff run signoff/ttf_top_eco1.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) eco-scripts || status=1; \
	exit $$status

# HAND-OFF OF RELEASE 1.1
# The top's views come from the ECO's database and its whole run; the tile's are 1.0's.
eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_eco1 HANDOFF_TOP_TARGET=eco-final \
	  TOP_FINAL_DB=$(ECO_BUILD)/final.odb TOP_SIGNOFF=$(ECO_SIGNOFF) \
	  HANDOFF_MODEL_TARGET=eco-cases HANDOFF_MODEL_SOURCE=$(ECO_SOURCE)/model HANDOFF_MODEL_BUILD=$(ECO_BUILD)/model
