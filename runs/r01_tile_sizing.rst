r01: cone depth from the first tile synthesis
==============================================

The plan sets ``CONE_DEPTH`` from the first synthesis of the tile, within
6 to 10, to come nearest 27,000 cells. We synthesized the tile with the
ORFS settings of flow/tile/config.mk (empty adder map, ``-noabc``, LVT
RVT SLVT, WC corner, hierarchical) at n = 8, the planned depth, and at
n = 10 (``make tile-synth CONE_DEPTH=10``, into its own build folder).

The cell counts come from flow/tile/cells.tcl on each synthesized
database (1_synth_cells.rpt)::

  n = 8   total 25221  flops 3537  area 3261.0 um2   with scan flops 3518.8 um2
  n = 10  total 26077  flops 3841  area 3387.2 um2   with scan flops 3667.2 um2

========  ======  =====  ==========  ================  =========
n         cells   flops  area um^2   with scan (um^2)  latency
========  ======  =====  ==========  ================  =========
8         25,221  3,537  3,261.0     3,518.8           139
10        26,077  3,841  3,387.2     3,667.2           158
========  ======  =====  ==========  ================  =========

The count grows by about 430 cells a step, mostly the neighbour lists and
the store, since the four-vector unit and the squarers do not depend on
n. n = 10 is nearest 27,000, so it is the chosen depth. The list then
ends at T+158, two cycles inside the 160-cycle limit, and the tile's work
of 54 cycles fits the 64-cycle period.

After the four-vector multiplier was split (r02), the tile at n = 10
synthesizes to 26,123 cells, 3,972 flops and 3,395.3 um^2 (3,684.8 um^2
with scan flops), and the depth-8 trial to 25,186 cells.

Not checked: n = 6, 7 and 9 were simulated by the tile test but not
synthesized, since the count is monotonic in n.
