r03: top placement on the placed tile's views
==============================================

The top was synthesized with ``ttf_tile`` as a hardened block and
``fakeregfile_128x64`` from the platform, then floorplanned, given its
grid and placed by flow/top/. The tile's LEF and Liberty were written
from the placed tile database (before its clock tree, so the figures are
estimates), one corner per openroad session.

The floorplan is the plan's: a 504.9 x 252.45 um die (2:1), twelve
69.93 x 112.05 um tiles in two mirrored rows of six (north R0, south MX)
with 4 um channels, a 26.2 um spine, and the eight SRAMs MY in the 48 um
west strip. Tile k sits in column 5 - k/2, so rank 0 is at the east end
beside the tau registers.

The first placement met setup with +72.0 ps on ``tau_last``. The
project's floorplan check then failed it on keep-outs (1,657 cells within
2 um of a tile or SRAM edge) and on missing routing-layer settings. The
floorplan now blocks each 4 um channel over the full tile height, 1.08 um
under each tile's spine edge and round each SRAM, and the place stage
sets M2 to M7. From 4_place_timing.rpt of the re-placed top (SS, func,
ideal clocks, the CI run of commit b9de688)::

  setup WNS 0.0 ps, TNS 0.0 ps
  utilization 80.4%
  tau_last (output)                     443.00  372.12   70.88 (MET)
  u_arbiter/g_unit[1].phi_difference_q[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.88  800.55   89.32 (MET)

=================================  =========================
figure                             value
=================================  =========================
cells placed (tiles, SRAMs apart)  29,039
SLVT share                         21.4%
worst setup slack                  +70.9 ps (tau_last)
crossing paths (max delay 941 ps)  +600.2 ps or more
utilization of the core            80.4% (tiles and SRAMs included)
utilization of the rows            21.9% (standard cells only)
floorplan check                    pass, and its 7 bad inputs fail
=================================  =========================

The utilization counts the tiles and the SRAMs as placed area. The worst
path is the tau register's clock-to-output and the wire to the east pin:
timing-driven placement pulled the arbiter and the collection chain west,
so the east strip is nearly empty. Three attempts to hold them there
failed: a fence region made the global placer miscount the free area
(GPL-0305), a fence for legalization alone could not place a collection
register (DPL-0017), and moving the cells after global placement made
repair take 25 minutes and left 7 flops unplaced (DPL-0036). The next try
spreads those cells over the rows round the spine axis before
legalization.

Open: the top's scan chains are not stitched yet, so its SI pins have no
driver; the clock trunk to the tile pins, hold and routing are the next
milestone.
