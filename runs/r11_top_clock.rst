r11: top clock tree, unread spine bits and electrical repair
============================================================

Two runs of the top to global route on the routed tile of r09, 6
threads, in a build folder of their own, to judge the new clock
distribution, the top RTL without the unread fields and the new
electrical repair before a routed run. Both use the grid of r10.

Changes
-------

- Top RTL (commit 588a510): the quality and zero fields of the seed and
  replay words stop at the mouth, and the top ties the unread tile pins
  low (14 bits of ``seed_data`` and 28 of ``replay_data`` a tile). The
  sorter, the seed bus and replay mouths and the three spine stages lose
  252 flops; the top synthesizes to 26,268 cells against 26,901. The
  bench passes every run, and the mutants give 29 of 30 and 20 of 20 as
  before (``signoff run --only lock,design,bench,mutants`` with a
  configuration that reads the new netlist).
- Floorplan: the east strip goes from 15 to 6 um, since timing-driven
  placement left it nearly empty (r10c). The spine keeps 27.0 um, so the
  9 um go to the west strip (56.5 um), and the die becomes 480.60 x
  240.30 um (115,488 um^2 against 115,748).
- Placement, clock tree and global route: ``set_max_fanout 20``,
  ``repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20``,
  and a hold margin of 15 ps at global route (10 before).
- Clock: a balanced tree along the spine with a leaf in each of eight
  regions, the tile pins fed one level above the leaves, taps for the
  registers that face each tile, one tap for the arbiter, and delay
  buffers of two Vts (doc/plan.rst, Clocks).

Wire estimate
-------------

On r10c's routed database the extracted wire capacitance of the 2,024
signal nets with six or more pins was 1.09 times the placement estimate
in the median, and 1.29 times for the 96 nets over 20 fF, up to 1.74 on
the west spine buses (build/rc_cal, a scratch script). The resistance of
the platform's estimate is at or above the extraction rules' on every
layer (M2 46.2 against 29.7 ohm/um, M3 36.3 against 31.3, M4 to M7
within 12%), so the layer RC was left as it is and the margins carry the
difference. The arbiter net that gave 495 ps of slew had 48 loads on one
BUFx8 and ran 165 ps of wire delay on M2 and M3::

     48   56.0   24.2   39.4  788.2 v u_arbiter/place5062/Y (BUFx8_ASAP7_75t_L)
               495.5  165.3  953.5 v u_arbiter/_10316_/C (OA211x2_ASAP7_75t_L)

r11a
----

The first tree gave setup -235.9 ps after the clock tree on the
arbiter's distance units (194 endpoints, TNS -10.4 ns), with the clock
within 10 ps on both ends of the path. The fanout trees that the new
repair built at placement used HB3xp67 delay cells (106 and 205 ps a
stage), because the placement stage set no dont-use list; flow/top/setup.tcl
now sets it. The latest tap was a clock gate of ``u_config``, whose
original copy stayed where global placement had put it while its clones
took the other regions, so its tree started across the spine and every
tap was padded to 642 ps at SS. The gate now moves to the registers it
keeps. Tiles had three delay buffers each, and registers up to 14.

r11b
----

With those fixed, and the tile pins fed one level up::

  balance: one BUFx2_ASAP7_75t_L 19.8 ps at SS, 9.3 ps at FF
  balance: one BUFx2_ASAP7_75t_SL 15.7 ps at SS, 8.1 ps at FF
  tile:u_tile_8                SS   568.9  FF   332.8  delay buffers LVT  0 SLVT  0
  region_6_u_tile_0            SS   576.8  FF   319.7  delay buffers LVT  1 SLVT  8
  sram_north                   SS   576.1  FF   332.7  delay buffers LVT  1 SLVT  0

No tile needs a delay buffer at the aim, the taps have 2 to 10, and the
SRAM taps 1 or 2 (22 in r10). The facing registers are matched within
about 10 ps at both corners, their best with the two Vts, since the
tile's insertion grows 1.71 times from FF to SS and the taps' chains 1.8
to 1.9 times. After timing repair they were 12 to 20 ps later than their
tile at SS and 4 to 12 ps earlier at FF (``6_cts.rpt``), because the
delay buffers were legalized after the last reading; the balance now
reads arrivals on legal positions.

==========================  ============  ============
figure                      r10c          r11b
==========================  ============  ============
register arrival at SS      about 620 ps  about 580 ps
delay buffers a tap         0 to 25       0 to 10
setup after the tree        +26.3 ps      +3.5 ps
hold buffers, tree          4,808         4,600
setup at global route       -1.9 ps       +0.7 ps
hold at global route        -10.6 ps      +13.5 ps
hold buffers, global route  35            2,398
slew, cap, fanout at GR     14 repaired   0 left
global route overflow       0 (17.47%)    0 (16.53%)
==========================  ============  ============

The 2,398 hold buffers at global route are the cost of the 15 ps margin
on endpoints that the tree's 10 ps had left between 10 and 15 ps.

The latency floor is the farthest tile: nine tree buffers from the west
pin (about 360 ps at SS) plus the tile's 189 ps. A single line or a tree
reaches the east end through the same length of wire, so the tree saves
the padding that the old trunk needed at every tap rather than the
insertion of the east tiles.

Not run: detailed route. The next run (r12) carries these changes with
the new grid, on the tile built at 8 threads.
