export DESIGN_NAME = ttf_tile
export PLATFORM = asap7
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(TILE_SDC)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941

# Yosys reads the four-vector tables as ROMs of up to 9,216 bits and maps them to logic.
export SYNTH_MEMORY_MAX_BITS = 16384

# Skip the generic ABC pass inside yosys synth and the stock FAx1/HAxp5 adder map. Both gave slow adders
# and multipliers at this size. The liberty ABC mapping still runs.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# The first Vt named gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# The platform overwrites DONT_USE_CELLS, so the Makefile passes this list on make's command line.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
