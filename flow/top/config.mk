PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ttf_top
export PLATFORM = asap7
export VERILOG_FILES = $(filter-out %/ttf_tile.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ttf_top_func.sdc

# MACROS
# The tile and the SRAM are known by their Liberty views, so synthesis keeps both as black boxes. The tile's own
# RTL is left out of the sources, so that its view is the only definition.
export ADDITIONAL_LEFS = $(TILE_VIEWS)/ttf_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/ttf_tile_ss.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
