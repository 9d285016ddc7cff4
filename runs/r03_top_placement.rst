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

From 4_place_timing.rpt (SS, func, ideal clocks)::

  setup WNS 0.0 ps, TNS 0.0 ps
  utilization 80.4%
  tau_last (output)                     443.00  370.98   72.02 (MET)
  u_arbiter/g_unit[0].phi_difference_q[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.11  786.64   97.47 (MET)

=================================  =========================
figure                             value
=================================  =========================
cells placed (tiles, SRAMs apart)  29,014
standard-cell area                 5,438 um^2
worst setup slack                  +72.0 ps (tau_last)
crossing paths (max delay 941 ps)  +605.6 ps or more
utilization of the core            80.4% (tiles and SRAMs included)
=================================  =========================

The utilization counts the tiles and the SRAMs as placed area. The worst
path is the tau register's clock-to-output and the wire to the east pin:
timing-driven placement pulled the arbiter and the collection chain west,
so the east strip is nearly empty. A region for the arbiter at the east
end is the fix to try at the next placement.

Open: the top's scan chains are not stitched yet, so its SI pins have no
driver; the clock trunk to the tile pins, hold and routing are the next
milestone.
