Runs
====

Each row is a run that decided something. Timing is setup at the SS
corner in ``func``, with 5% OCV and 28 ps of setup uncertainty, on ideal
clocks and estimated wires until the clock tree is built. Hold, overflow
and DRC stay empty until the clock tree and routing exist.

===  ========  ====================  =========  ========  ====  ========  ===  ==================  ======================
run  level     stage reached         WNS (ps)   TNS (ps)  hold  overflow  DRC  area                record
===  ========  ====================  =========  ========  ====  ========  ===  ==================  ======================
r01  ttf_tile  synthesis, n = 8                                                3,261.0 um^2 cells  r01_tile_sizing.rst
r01  ttf_tile  synthesis, n = 10                                               3,387.2 um^2 cells  r01_tile_sizing.rst
r02  ttf_tile  placement, n = 8      -78.0      -493                                               r02_tile_placement.rst
r02  ttf_tile  placement, n = 10     0 (+34.6)  0                              7,835.7 um^2 die    r02_tile_placement.rst
r03  ttf_top   placement             0 (+72.0)  0                              127,462 um^2 die    r03_top_placement.rst
r03  ttf_top   placement, keep-outs  0 (+70.9)  0                              127,462 um^2 die    r03_top_placement.rst
r04  ttf_top   bench, mutants                                                                      r04_bench.rst
===  ========  ====================  =========  ========  ====  ========  ===  ==================  ======================
