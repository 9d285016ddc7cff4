Runs
====

Each row is a run that decided something. Timing is setup at the SS
corner in ``func``, with 5% OCV and 28 ps of setup uncertainty, on ideal
clocks and estimated wires until the clock tree is built. Hold is at the FF
corner, after the clock tree. After routing, timing is from extracted
parasitics (the tile's whole ``signoff`` run for r05); before it, from
placement or global-route estimates, as the record says. DRC counts the
router's markers and the deck's judged markers.

===  ========  ============================  =========  ========  ======  ========  ===  ==================  =======================
run  level     stage reached                 WNS (ps)   TNS (ps)  hold    overflow  DRC  area                record
===  ========  ============================  =========  ========  ======  ========  ===  ==================  =======================
r01  ttf_tile  synthesis, n = 8                                                          3,261.0 um^2 cells  r01_tile_sizing.rst
r01  ttf_tile  synthesis, n = 10                                                         3,387.2 um^2 cells  r01_tile_sizing.rst
r02  ttf_tile  placement, n = 8              -78.0      -493                                                 r02_tile_placement.rst
r02  ttf_tile  placement, n = 10             0 (+34.6)  0                                7,835.7 um^2 die    r02_tile_placement.rst
r03  ttf_top   placement                     0 (+72.0)  0                                127,462 um^2 die    r03_top_placement.rst
r03  ttf_top   placement, keep-outs          0 (+70.9)  0                                127,462 um^2 die    r03_top_placement.rst
r04  ttf_top   bench, mutants                                                                                r04_bench.rst
r05  ttf_tile  routed, r05a                  -6.7       -6.7      +3.8    0         0    4,028.9 um^2 cells  r05_tile_route.rst
r05  ttf_tile  routed, r05b                  0 (+27.8)  0         +12.8   0         0    4,062.5 um^2 cells  r05_tile_route.rst
r06  ttf_top   clock tree, r06a              0 (+1.5)   0         -50.8                                      r06_top_clock_route.rst
r06  ttf_top   global route, r06b            0 (+37.3)  0         +10.0   7,102                              r06_top_clock_route.rst
r06  ttf_top   global route, r06d            0 (+2.1)   0         -32.3   0                                  r06_top_clock_route.rst
r07  both      bench, coverage                                                                               r07_coverage.rst
r08  both      own scripts                                                                                   r08_own_checks.rst
r09  ttf_tile  routed, growth 1.11           0 (+20.8)  0         +10.8   0         0    4,065 um^2 cells    r09_tile_growth.rst
r10  ttf_top   global route, r10a            0 (+0.3)   0         -216.9  0                                  r10_top_route.rst
r10  ttf_top   global route, r10b, DPL-0036                               0                                  r10_top_route.rst
r10  ttf_top   routed, r10c                  -124.1     -559.2    -0.3    0         0    115,750 um^2 die    r10_top_route.rst
r10  ttf_top   ECO, r10d, router exit 139                                                                    r10_top_route.rst
r11  ttf_top   clock tree, r11a              -235.9     -10,370                                              r11_top_clock.rst
r11  ttf_top   global route, r11b            0 (+0.7)   0         +13.5   0                                  r11_top_clock.rst
r12  ttf_tile  routed, 8 threads             0 (+20.8)  0         +10.8   0         0    6,966.4 um^2 die    r12_closure.rst
r12  ttf_top   detailed route, r12a                                       0         344                      r12_closure.rst
r12  ttf_top   routed, r12b                  -8.5       -22.5     +0.4    0         0    115,488 um^2 die    r12_closure.rst
r12  ttf_top   ECO, r12c                     0 (+2.4)   0         +4.8    0         0    115,488 um^2 die    r12_closure.rst
r13  ttf_tile  release, clean checkout       0 (+20.8)  0         +10.8   0         0    6,966.4 um^2 die    r13_release.rst
r13  ttf_top   release, clean checkout       0 (+2.4)   0         +4.8    0         0    115,488 um^2 die    r13_release.rst
r14  ttf_top   ECO 1, r14a, DRT-1231                                                                          r14_eco1.rst
r14  ttf_top   ECO 1, r14b                   -459.1     -44,512   +4.8              0    115,488 um^2 die    r14_eco1.rst
r14  ttf_top   ECO 1, r14c, 13 rule misses   0 (+2.4)   0         +4.8              13   115,488 um^2 die    r14_eco1.rst
r14  ttf_top   ECO 1, r14e, 7 rule misses                                            7    115,488 um^2 die    r14_eco1.rst
r14  ttf_top   ECO 1, r14f, whole route      0 (+1.6)   0         +5.3              0    115,488 um^2 die    r14_eco1.rst
r14  ttf_top   ECO 1, r14g, DRT-1231 x3                                             212  115,488 um^2 die    r14_eco1.rst
r14  ttf_top   ECO 1, r14h, 23 nets          0 (+2.4)   0         +4.8              0    115,488 um^2 die    r14_eco1.rst
r15  ttf_tile  routed, empty build folder    0 (+20.8)  0         +10.8   0         0    6,966.4 um^2 die    r15_handshakes.rst
r15  ttf_top   global route                  0 (+2.6)   0         +13.8   0                                  r15_handshakes.rst
r15  ttf_top   routed, before ECO            -3.2       -4.6      +3.8    0         0                        r15_handshakes.rst
r15  ttf_top   release 1.2, ECO stage        0 (+5.2)   0         +4.6    0         0    115,488 um^2 die    r15_handshakes.rst
r16  ttf_top   release 1.3, ECO stage        0 (+7.0)   0         +7.1    0         0    115,488 um^2 die    r16_tile_pins.rst
===  ========  ============================  =========  ========  ======  ========  ===  ==================  =======================

