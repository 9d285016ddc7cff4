`verilator_config

// Each tile is verilated once as a block of its own. Flat, the top took 21 minutes to build, and 7 this way.
hier_block -module "ttf_tile"
