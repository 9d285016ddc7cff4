r06: top scan chains, clock trunk and first global route
========================================================

The top was taken from placement (r03) through scan stitching, its own
clock trunk and global routing, in the flow's stages flow/top/scan.tcl,
cts.tcl and groute.tcl. Run r06a used the views of the placed tile, run
r06b those of the routed tile (r05a). Neither reached detailed routing:
global routing overflows in the spine.

Scan chains
-----------

One loop runs east along the north side of the spine in 5 um columns and
back west along the south side, so that both ends of every chain are near
the scan pins at the west end of the south edge. The 1,592 ``clk`` flops
of the top are dealt round the loop to chains 0 to 3 in turn, and each
chain passes chain c of every tile where the loop meets the tile's
``scan_in[c]`` pin: ``u_tile_10``, 8, 6, 4, 2, 0 in the north row, then 1, 3,
5, 7, 9, 11 in the south row. Chains 0 to 3 hold 13,508 flops each, chain
4 the 473 ``ring_clk`` flops. The floorplan check follows all five chains
(one clock domain each) and passes, and the scan shift simulation of the
stitched netlist before the clock tree passes every chain (r08).

Clock trunk
-----------

The first trials ran on the views of the placed tile, whose clock is
ideal and puts the whole clock net (996 fF) on the tile's clk pin:

- ``[ERROR CTS-0056]`` on the gated nets, whose names have escaped
  brackets: they are renamed before the tree builder runs.
- All twelve tile clock pins hung on one buffer and arrived at 6.5 ns.
  Each tile pin now has a BUFx24 of its own, fed from the trunk and kept
  from the tree builder.
- The tree builder splits clock gates from registers on a tap, so every
  clock gate gets a tap of its own, balanced on its own.
- Balancing by adding delay buffers until every tap met the latest
  overshot (7 to 36 BUFx2 on every tap, all at about 940 ps at SS), and
  chains that matched at SS missed at FF: 11,101 hold misses, worst
  -185 ps. The count for each tap is now the one with the least error at
  the worse of the two corners.
- One core tap for the whole spine spread from 842 to 1,141 ps at SS.
  The plain registers now get one tap per spine region (west strip, each
  tile column, east strip) and each 2 x 2 SRAM block a tap of its own.
- A gated tree under one configuration-copy gate spread its 207
  registers over 300 um; a gate whose registers lie in several regions is
  now cloned, one copy a region (11 clones, 19 gates on ``clk``).

On the routed tile's views (r06b) the clock pin carries 5.8 fF and the
tile's insertion is 188.0 ps at SS and 113.1 ps at FF. After the tree:

=====================  ===============  ===============  ==============
taps                   SS               FF               delay buffers
=====================  ===============  ===============  ==============
tile pin + insertion   609 to 626 ps    331 to 351 ps    0 to 15
register regions       612 to 640 ps    318 to 334 ps    6 to 18
clock gates            629 to 644 ps    312 to 332 ps    12 to 25
SRAM blocks            631 to 635 ps    328 to 331 ps    21, 22
=====================  ===============  ===============  ==============

Hold repair took 5,192 endpoints (worst -79.1 ps on a track input
register) to none with 555 hold buffers; setup is met with placement
parasitics (worst +37.3 ps). From 6_cts.rpt, each tile's clock pin plus
its insertion against the mean of the top registers that face it::

  tile        pin+I SS   mean SS spread SS  pin+I FF   mean FF spread FF
  u_tile_0       610.4     639.2  617..658      350.9     332.6  327..339
  u_tile_4       623.1     645.0  643..656      346.9     336.3  332..337
  u_tile_8       625.0     649.1  637..659      339.8     332.5  327..336
  u_tile_11      641.1     651.2  641..662      339.8     329.8  323..338

The means lie within 3 to 29 ps at SS and 2 to 21 ps at FF. Tiles 0, 4,
5, 6, 8 and 9 miss the 20 ps of finding 8 at SS, by up to 9 ps on the
mean and 48 ps at the latest register. The residue comes from matching a
BUFx2 chain (2.1 times slower at SS than at FF) to the tile's own tree
(1.66 times), in steps of 20 ps.

The top then has 41,038 cells without fill, taps and macros, 15.5% of
them SLVT, channels of 3.94 to 4.09 um between tiles and a spine of
26.19 um.

Global route
------------

r06a stopped in congestion iterations: after the first pass, with M2 at
0.5 and the rest at 0.25, each round of extra iterations took about
1.5 minutes, and before each round FastRoute dropped the double-spaced
rule from two more clock root nets (``[WARNING GRT-0273] Disabled NDR (to
reduce congestion)``). The tree is now built without that rule.

r06b, with no clock rule and 10 congestion iterations::

  [INFO GRT-0115] Global routing finished with congestion.
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              969218        226812           23.40%             4 /  0 / 2935
  M4              921054        247464           26.87%             5 /  0 / 3021
  M6              607047        126824           20.89%             3 /  0 / 842
  M7              581406          3019            0.52%             0 /  1 /  6
  Total          5165871        997621           19.31%            14 /  9 / 7102

6,531 of the 6,829 overflow units are horizontal, 5,270 of them between
x = 100 and 150 um and 4,860 between y = 110 and 140 um: the spine and
the tile edges beside it. 2,244 markers are in gcells of zero capacity
over the tiles' spine edges, where the tile's abstract blocks M1 to M6.
The spine is 26 um tall, which gives about 1,180 horizontal tracks on
M2, M4 and M6 after derating. The arbiter (about 1,200 registers and its
distance logic) was placed between x = 70 and 250 um, with the centre
stage and both half stages in the west half of the spine, and the half
stage that feeds columns 0 to 2 near x = 230 um, east of those columns.
Their buses to the tiles cross the arbiter's wiring in the same gcells.

The spine is full only in the horizontal direction, while the die is
19% used, so the horizontal layers were given back tracks: with
adjustments of 0.15 on M2, 0.10 on M4 and M6 and 0.25 on M3, M5 and M7,
a global route alone on the same clock-tree database (run r06c, 4
threads, 30 congestion iterations) ended with::

  Total          5585498        978656           17.52%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 649454 um

The flow now uses these adjustments with up to 40 congestion
iterations. The stage itself (run r06d, 8 threads, from the same
database) again reached no overflow (17.48% used). Its repairs on
global-route parasitics inserted 125 buffers for 68 slew misses, left
setup at +2.1 ps, and found 1,854 hold misses at FF (worst -114.9 ps,
on ``u_config_ring.ring_q[23]``); hold repair ended at -32.3 ps, TNS
-107 ps, on ``ring_q`` SI pins, after 23 buffers. The ``ring_clk`` flops are
spread along the spine, so the ring's short tree does not reach them
alike. The detailed route had not started when the session ended.

If the detailed route fails where the spine is crowded, next, each
judged again at global route: the arbiter and the collection
end held in the east strip, where the plan puts them (r03 lists three
failed ways to do it); a lower placement density in the spine; each half
stage at the centre of its three columns; a taller spine if those are
not enough.

Not run: detailed routing, fill, GDS, the top's timing after routing and
its whole ``signoff`` run, and with them flat timing and the IR sum.

Checks on the top after its clock tree
--------------------------------------

``signoff run --only structure,crossings,equiv,macros,grid,placement`` on a
copy of the configuration that reads 6_cts.odb (not a sign-off run):
placement, grid, macros and crossings pass. structure listed the ten
zero bits of each track word as unread inputs; they are now allowed with
that reason, and structure passes. equiv fails on the tiles' scan pins::

  fail macros: 48 of 6664 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[0], u_tile_9/scan_in[1], ...

The RTL ties every tile's ``scan_in`` low, and the flow joins them into the
chains. ``[[inserted]]`` takes only the final netlist's own ports (an entry
``u_tile_*/scan_in*`` is refused: "matches no port of the final
netlist"), so the chain through the tiles must be declared in the RTL,
with the top's own flops stitched outside those links, or be judged in
another way. This stands in signoff/pending.

Weaknesses: the clock latency is about 620 ps at SS, with up to 25 delay
buffers a tap, because the trunk is one line from the west pin and the
west taps wait for the east end; a balanced trunk would remove most of
them and the 20 ps misses with them. The ``ring_clk`` flops are spread
along the spine to x = 306 um, so their tree does not stay in the
north-west corner. Shift-mode timing into the tiles' ``scan_in`` pins was
not reported. The port-buffer and chain procedures of flow/top/scan_procs.tcl
repeat those of flow/tile/place.tcl; moving them into flow/common would
change the inputs of every tile stage and route the tile again.
