ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/tb
CASES := $(ROOT)/tests/cases
DESIGNS ?= $(ROOT)/designs
PYTHON ?= python3
VERILATOR ?= verilator
JOBS ?= 4
PERIOD_NS ?= 0.941

VERILATE := $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs $(JOBS)

# signoff brings its own kit cells and macro models. These runs take the clock-gate cell from cells/.
CELLS := $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.sv
MACROS := $(ROOT)/tb/models/fakeregfile_128x64.sv

design_key = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGNS)/$(1).json")); print("\n".join($(2)))' 2>/dev/null)
TOP_RTL := $(addprefix $(ROOT)/,$(call design_key,ttf_top,d["files"]))
TILE_RTL := $(addprefix $(ROOT)/,$(call design_key,ttf_tile,d["files"]))
TOP_FILES := $(TOP_RTL) $(ROOT)/tb/ttf_top_tb.sv
TILE_FILES := $(TILE_RTL) $(ROOT)/tb/ttf_tile_tb.sv

TOP_VECTORS := counts.hex stim.hex cfg.hex events.hex expect.hex
TILE_VECTORS := tile_counts.hex tile_seed.hex tile_cfg.hex tile_replay.hex tile_expect.hex

.PHONY: bench tile10 tile8

# BUILDS

$(BUILD)/top/obj/ttf_top_tb: $(TOP_FILES) $(CELLS) $(MACROS)
	@test -n "$(TOP_RTL)" || { echo "$(DESIGNS)/ttf_top.json lists no RTL files"; exit 1; }
	mkdir -p $(@D)
	$(VERILATE) --top-module ttf_top_tb --Mdir $(@D) -o ttf_top_tb $(CELLS) $(MACROS) $(TOP_FILES)

$(BUILD)/tile%/obj/ttf_tile_tb: $(TILE_FILES) $(CELLS)
	@test -n "$(TILE_RTL)" || { echo "$(DESIGNS)/ttf_tile.json lists no RTL files"; exit 1; }
	mkdir -p $(@D)
	$(VERILATE) -GCONE_DEPTH=$* --top-module ttf_tile_tb --Mdir $(@D) -o ttf_tile_tb $(CELLS) $(TILE_FILES)

# RUNS

# Each run is one plusargs entry of the top's bench. A run passes only if the bench's verdict is BENCH PASS.
bench: $(BUILD)/top/obj/ttf_top_tb
	@cd $(ROOT); \
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGNS)/ttf_top.json"))["bench"]["plusargs"]))' \
	  > $(BUILD)/top/plusargs.txt || exit 1; \
	failed=0; total=0; \
	while read -r args; do \
	  total=$$((total + 1)); \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  case_name=$$(echo "$$args" | sed -n 's/.*+case=\([^ ]*\).*/\1/p'); \
	  test -n "$$case_name" || case_name=$$(echo "$$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  missing=""; \
	  for file in $(TOP_VECTORS); do test -f $(CASES)/$$case_name/$$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then \
	    echo "FAIL $$name: missing in tests/cases/$$case_name:$$missing"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s%N); \
	  $< $$args +period_ns=$(PERIOD_NS) > $(BUILD)/top/run.$$name.log 2>&1; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  if grep -qx "BENCH PASS" $(BUILD)/top/run.$$name.log && ! grep -q "BENCH FAIL" $(BUILD)/top/run.$$name.log; then \
	    printf "PASS %-40s %6.2f s\n" "$$name" "$$seconds"; \
	  else \
	    printf "FAIL %-40s %6.2f s  %s\n" "$$name" "$$seconds" "$$(grep -m1 '^FAIL' $(BUILD)/top/run.$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BUILD)/top/plusargs.txt; \
	echo "bench: $$((total - failed)) of $$total runs passed, logs in build/tb/top"; \
	test $$failed -eq 0

tile10: $(BUILD)/tile10/obj/ttf_tile_tb
	@$(MAKE) -f $(lastword $(MAKEFILE_LIST)) --no-print-directory tile-run DEPTH=10

tile8: $(BUILD)/tile8/obj/ttf_tile_tb
	@$(MAKE) -f $(lastword $(MAKEFILE_LIST)) --no-print-directory tile-run DEPTH=8

.PHONY: tile-run
tile-run:
	@cd $(ROOT); \
	for file in $(TILE_VECTORS); do \
	  test -f $(CASES)/tile_depth$(DEPTH)/$$file || { echo "FAIL tile$(DEPTH): missing tests/cases/tile_depth$(DEPTH)/$$file"; exit 1; }; \
	done; \
	$(BUILD)/tile$(DEPTH)/obj/ttf_tile_tb +case=tile_depth$(DEPTH) +period_ns=$(PERIOD_NS) > $(BUILD)/tile$(DEPTH)/run.log 2>&1; \
	grep -E '^(FAIL|SUMMARY)' $(BUILD)/tile$(DEPTH)/run.log | head -20; \
	grep -qx "BENCH PASS" $(BUILD)/tile$(DEPTH)/run.log && ! grep -q "BENCH FAIL" $(BUILD)/tile$(DEPTH)/run.log
