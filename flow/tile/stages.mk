# FLOORPLAN
# The core is the cell area with scan flops, grown by 1.25 for the clock tree and repair (the middle of the
# 1.16 to 1.33 allowed), over the 62% target. Pins sit three M3 tracks apart, on M3 and M5 in turn.
export TILE_UTILIZATION = 0.62
export TILE_GROWTH = 1.25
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
