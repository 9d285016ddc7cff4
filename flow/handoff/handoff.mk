# HAND-OFF VIEWS
# Every view comes from the routed databases and the whole signoff runs that make signoff left behind. The SPEF is
# the sign-off run's own extraction, which is the one the timing was signed off on. The platform has one set of
# extraction rules, so the SS and FF files hold the same parasitics.
HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TILE := $(HANDOFF)/ttf_tile
HANDOFF_TOP := $(HANDOFF)/ttf_top
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_OPENROAD = env TILE_DONT_USE='$(TILE_DONT_USE)' TILE_VIEWS=$(TILE_VIEWS) \
  openroad -threads $(HANDOFF_THREADS) -exit -no_init -no_splash

# Each level's database and whole signoff run
HANDOFF_DB_ttf_tile = $(TILE_FINAL_DB)
HANDOFF_DB_ttf_top = $(TOP_FINAL_DB)
HANDOFF_SIGNOFF_ttf_tile = $(TILE_SIGNOFF)
HANDOFF_SIGNOFF_ttf_top = $(TOP_SIGNOFF)

.PHONY: handoff handoff-folders handoff-top-views handoff-sdc handoff-copies handoff-slice handoff-model

handoff: handoff-top-views handoff-sdc handoff-copies handoff-slice handoff-model
	python3 flow/handoff/manifest.py $(HANDOFF) --tile-signoff $(TILE_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
	  --tile-database $(TILE_FINAL_DB) --top-database $(TOP_FINAL_DB)

handoff-folders:
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF)/model $(HANDOFF_STAMPS) $(HANDOFF)/logs

# TOP TIMING MODEL AND LEF
# One corner a session, since several corners loaded together give the fast view the slow clock arrivals.
handoff-top-views: handoff-folders top-final
	for corner in SS FF; do \
	  name=$(HANDOFF_TOP)/ttf_top_$$(echo $$corner | tr A-Z a-z); \
	  views="-o $$name.lib -o $$name.rpt"; \
	  [ $$corner = SS ] && views="$$views -o $(HANDOFF_TOP)/ttf_top.lef"; \
	  $(STAGE) $(HANDOFF_STAMPS)/top_views_$$corner.stamp $$views \
	    $(TOP_FINAL_DB) $(TOP_SIGNOFF)/parasitics/$$corner.spef $(TOP_CORNER_VIEWS) flow/handoff/top_views.tcl \
	    flow/top/corners.tcl flow/common/tile.tcl $(sort $(wildcard constraints/ttf_top_*.sdc)) -- \
	    env TILE_BUILD=$(TOP_BUILD) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_DB=$(TOP_FINAL_DB) \
	      HANDOFF_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_OPENROAD) \
	      -log $(HANDOFF)/logs/top_views_$$corner.log flow/handoff/top_views.tcl || exit 1; \
	done

# CONSTRAINTS BY MODE
handoff-sdc: handoff-folders top-final
	for level in ttf_tile ttf_top; do \
	  for mode in func shift; do \
	    database=$$(test $$level = ttf_top && echo $(HANDOFF_DB_ttf_top) || echo $(HANDOFF_DB_ttf_tile)); \
	    signoff=$$(test $$level = ttf_top && echo $(HANDOFF_SIGNOFF_ttf_top) || echo $(HANDOFF_SIGNOFF_ttf_tile)); \
	    spef=$$signoff/parasitics/SS.spef; \
	    $(STAGE) $(HANDOFF_STAMPS)/sdc_$${level}_$$mode.stamp -o $(HANDOFF)/$$level/$${level}_$$mode.sdc \
	      $$database $$spef $(TILE_VIEW_FILES) flow/handoff/write_sdc.tcl flow/top/corners.tcl flow/common/tile.tcl \
	      $(sort $(wildcard constraints/$${level}_*.sdc)) -- \
	      env TILE_BUILD=build/$$level HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF)/$$level \
	        HANDOFF_DB=$$database HANDOFF_SPEF=$$spef $(HANDOFF_OPENROAD) \
	        -log $(HANDOFF)/logs/sdc_$${level}_$$mode.log flow/handoff/write_sdc.tcl || exit 1; \
	  done; \
	done

# DATABASES, GDS, NETLISTS, PARASITICS AND TILE VIEWS
# The tile's LEF and Liberty are the views that the top was built and signed off with.
handoff-copies: handoff-folders top-final
	for level in ttf_tile ttf_top; do \
	  folder=$$(dirname $$(test $$level = ttf_top && echo $(HANDOFF_DB_ttf_top) || echo $(HANDOFF_DB_ttf_tile))); \
	  signoff=$$(test $$level = ttf_top && echo $(HANDOFF_SIGNOFF_ttf_top) || echo $(HANDOFF_SIGNOFF_ttf_tile)); \
	  cp $$folder/final.odb $(HANDOFF)/$$level/$$level.odb && \
	  cp $$folder/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $$folder/final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $$signoff/parasitics/SS.spef $(HANDOFF)/$$level/$${level}_ss.spef && \
	  cp $$signoff/parasitics/FF.spef $(HANDOFF)/$$level/$${level}_ff.spef || exit 1; \
	done
	cp $(TILE_VIEWS)/ttf_tile.lef $(TILE_VIEWS)/ttf_tile_ss.lib $(TILE_VIEWS)/ttf_tile_ff.lib \
	  $(TILE_VIEWS)/ttf_tile_ss.rpt $(TILE_VIEWS)/ttf_tile_ff.rpt $(HANDOFF_TILE)/

# SLICE PLACEMENT
# The script that places the columns, and the report on the routed tile.
handoff-slice: handoff-folders tile-final
	cp flow/tile/slice.tcl flow/tile/slice_report.tcl $(HANDOFF_TILE)/
	$(MAKE) --no-print-directory check-slice OWN_WORK=$(HANDOFF)/work
	cp $(HANDOFF)/work/logs/slice.log $(HANDOFF_TILE)/slice_report.txt

# C MODEL
handoff-model: handoff-folders
	$(MAKE) model
	cp model/Makefile model/*.c model/*.h model/gen_tables.py build/model/ttf_check build/model/ttf_gen $(HANDOFF)/model/
