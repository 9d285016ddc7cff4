Lindau-TTF plan
===============

Lindau-TTF finds three-prong tau candidates for the Level-1 track trigger.
It takes one event every 64 cycles of the 1.0625 GHz core clock from two
track streams and, a fixed number of cycles later, sends a list of twelve
64-bit candidates, one for each of the twelve highest-pT seeds. It is
built in ASAP7 as twelve copies of a hardened seed tile (``ttf_tile``)
under a top level (``ttf_top``) that holds the event memories, the seed
sorter, the replay and seed buses, the overlap arbiter and the
configuration ring.

Ports, registers and the outcome of colliding requests are given in
doc/interface.rst. This document gives the function, the numbers that
the C model and the RTL share, the schedule, and the floorplan and
clocking.

Function
--------

For each good event:

1. The tracks are written into the event buffer, one SRAM per sector, and
   the seed sorter keeps the twelve highest-pT tracks with
   pT >= ``seed_pt_min``. While ``seed_quality_cut`` is set in the event's
   copy (new in 1.1), a track must also have quality 8 or more. Equal pT
   goes to the earlier track, and to stream A within a cycle. Dropped
   tracks are neither stored nor sorted.
2. Seed k (rank k) goes to tile k. The event is replayed to every tile,
   two tracks a cycle.
3. Each tile compares every replayed track but its seed with the seed.
   The first n-1 tracks in the cone, in replay order and lane A first
   within a cycle, become the neighbours in slots 0 to n-2. Tracks in the
   annulus add their pT to the isolation sum.
4. The tile forms the four-vectors of the seed and its neighbours, and
   tries every triplet (seed, i, j) with i < j, in the order i = 0 to n-3
   outer and j = i+1 to n-2 inner. It keeps the passing triplet with the
   highest pT^2, the first one on a tie.
5. The arbiter drops a tile's candidate if its seed is near a seed of
   lower rank whose candidate was kept, and sends the twelve entries.

The tile always runs all (n-1)(n-2)/2 triplets, whatever the neighbour
count, so its timing doesn't depend on the data.

Geometry
~~~~~~~~

phi and eta share one unit, 2 pi/4096, so a cone is round in this
metric. For two tracks a and b:

- dphi = (phi_a - phi_b) mod 4096, read as a signed 12-bit value, so phi
  wraps round;
- deta = eta_a - eta_b, 13-bit signed;
- dR^2 = dphi^2 + deta^2, exact (25 bits);
- dz = abs(z0_a - z0_b), exact (11 bits).

With s the seed and t a replayed track other than the seed, valid, and
with dz <= ``dz_max``:

- t is a cone track if dR^2 <= ``cone_r2``;
- t is an annulus track if ``cone_r2`` < dR^2 <= ``annulus_r2``.

The first n-1 cone tracks are the neighbours. Cone tracks beyond those
are not used. The isolation sum adds pT of annulus tracks, saturating at
65535.

Four-vectors
~~~~~~~~~~~~

Tracks are taken as massless:

- px = pT cos(phi), py = pT sin(phi), pz = pT sinh(eta), E = pT cosh(eta).

The four 256-entry tables are indexed by the angle's top eight bits,
phi[11:4] unsigned and eta[11:4] as two's complement, and hold the value
at the centre of the bin, angle = (16k + 8) 2 pi/4096:

============  ===========================  ==================
table         entry                        format
============  ===========================  ==================
cos, sin      round(65536 cos(angle))      18-bit signed
cosh, sinh    round(8192 cosh(angle))      18-bit signed
============  ===========================  ==================

round() is to nearest, half away from zero. The tables are written by
model/gen_tables.py into the C model and the RTL alike.

Each component is the 15-bit pT times an 18-bit entry, shifted right by
16 (cos, sin) or 13 (cosh, sinh) with rounding to nearest even:

- q = P >> s (arithmetic), r = P - q 2^s;
- q is incremented if r > 2^(s-1), or if r = 2^(s-1) and q is odd.

Components are 20-bit two's complement in units of 1/32 GeV. They never
saturate: abs(px), abs(py) <= 32767 and E <= 379,862.

Triplets
~~~~~~~~

A triplet counts only if the seed and both neighbours are valid and the
total charge is +1 or -1 (the three charge bits are not all equal).

- Sums: E = E_s + E_i + E_j, and alike for px, py and pz, 22-bit signed.
- Squares: sq(x) = x^2 if abs(x) < 65536, else 2^32 - 1 with the
  saturation flag set. Squares are 32-bit unsigned, in 1/1024 GeV^2.
- m^2 = E^2 - px^2 - py^2 - pz^2, clamped to 0 when negative.
- pT^2 = px^2 + py^2, saturating at 2^32 - 1.

A triplet passes if it counts, none of its four squares saturated,
``m2_min`` <= m^2 <= ``m2_max`` and ``pt2_min`` <= pT^2 <= ``pt2_max``.
The candidate word (see the interface) is formed from the best passing
triplet: found = 1, its charge, i, j, the isolation sum, pT^2[31:10] and
min(m^2 >> 4, 65535). A tile with no seed or no passing triplet gives the
null word.

Overlap
~~~~~~~

near(a, b) holds when dR^2 between the two seeds is at most
``overlap_r2``. With found[k] the candidate's bit 63:

kept[k] = found[k] and not (kept[j] and near(k, j)) for any j < k.

Entry k of the list is the tile's word if kept[k], and the null word
otherwise.

Configuration
-------------

The configuration fields and the ring protocol are given in the
interface. The core holds two copies, each with a valid flag. A frame is
tagged with the current copy in its first cycle with a track word on
either stream, or at its aligned ``last`` if it has none. The sorter
uses the tagged copy's ``seed_pt_min``. The top drives the tiles'
``cfg_*`` bus from the tagged copy with ``replay_first``, and the
arbiter keeps the tagged ``overlap_r2`` with the event's seeds. Each
copy has a count of events in flight that use it, raised when a frame is
tagged and lowered when its list has left (or it was dropped). A pending
transfer is written into the non-current copy only when that count is
zero. A frame that has seen no track word holds no copy, so streams that
stop after an aligned ``last`` leave both counts at zero once the last
list has left, and any number of updates then go through.

The ring side follows the request/acknowledge handshake of the Radar FPGA
CDC modules (cdc_handshake), with four phases:

1. The ring sets ``req`` with the shadow held still.
2. The core sees ``req`` through ``ttf_sync``, waits until the older copy
   is free, writes the shadow into it and sets ``ack``.
3. The ring sees ``ack`` and clears ``req``.
4. The core sees ``req`` low and clears ``ack``; the ring sees ``ack`` low
   and is idle.

The shadow has no reset. Its valid flag, ``req`` and the ring's state are
reset by the ring reset, and ``req`` is gated by the synchronized ring
reset, which asserts without a clock edge. Otherwise ``req`` and the
valid flag would show their state from before the reset, or from
power-up, until the first ``ring_clk`` edge in reset, and a core that
leaves its own reset within that window would take them. The shadow is
written only by ``ring_update``, which is accepted only when the
handshake is idle, so it never changes while the core may still read
it. After a ring reset the ring keeps
``ring_busy`` high for 4 ``ring_clk`` cycles, until ``ack`` is seen low and
until a status word has arrived. At these clock rates that covers the
core's synchronizer and one write (under 10 ns in all).

Status crosses the other way by a second four-phase handshake that runs
without pause: the core loads a snapshot of its counters only while its
request is low and the ring's acknowledge is seen low, so the word is
still from the rise of the request until the ring has taken it. Both
sides of this handshake are reset by the ring reset alone (the core's
side through a third ``ttf_reset_sync`` on ``clk``), so a core reset
never ends it from one side while the ring may still sample the word,
and the ring stops sampling as soon as its reset is asserted. During a
core reset the words carry the reset values. The core asks for a reload
with a ``need`` bit in that word after its reset. The ring answers with a transfer of the shadow that
carries the shadow's valid flag. A transfer whose flag is clear makes no
copy valid, answers ``need``, and lets ``ring_busy`` fall. The ring reads
``need`` only from the second status word after a transfer ends, since
the first can predate the core's taking it.

Schedule
--------

Cycles count from T, the cycle in which the aligned ``last`` flags are
sampled at the ports. The schedule is fixed, so every event has the same
latency. It is worked for n = 10, the largest allowed depth, and shrinks
by 19 cycles at n = 8.

=============================================================  ======  ========
step                                                           cycles  done at
=============================================================  ======  ========
input register, SRAM write, last sorter insertion              3       T+3
seed bus, two seeds a cycle, two spine stages                  8       T+11
replay, 64 pairs, SRAM reads from T+8, first pair at tiles     64      T+75
at T+12
gather, last compare and slot write                            3       T+78
four-vector unit, 2(n-1) issues and 4 pipeline stages          22      T+100
enumerator, (n-1)(n-2)/2 triplets, then select, add,           42      T+142
square (2), cut, hold
candidate word to the tile pin                                 1       T+143
spine register, arbiter chain (2), tau register                4       T+147
tau list, twelve entries                                       12      T+158
=============================================================  ======  ========

So the latency from T to the twelfth entry is
L(n) = 104 + 2(n-1) + (n-1)(n-2)/2: 139 cycles at n = 8 and 158 at
n = 10, inside the 160-cycle limit. The top's part is fixed: the first
replay pair reaches the tile pins 12 cycles after T, and the first tau
entry leaves 4 cycles after ``cand_valid`` at the tile pins. The tile's
part is TILE_LATENCY(n) = 77 + 2(n-1) + (n-1)(n-2)/2 from
``replay_first`` to ``cand_valid`` at its pins.

The tile's work, 2(n-1) + (n-1)(n-2)/2 cycles, is at most 54, inside the
64-cycle event period. Because a new event can start every 64 cycles,
the sorter result, the tile's seed register and its neighbour list are
double-buffered. The four-vector store is single-buffered: the
enumerator is done with event N before event N+1's four-vector unit
writes it. At n = 10 the next event's seed and windows arrive while
event N still enumerates, so the enumerator takes its own copy of the
seed's fields and the cut windows at the hand-over. Store entries are 82
bits: the vector, the charge and a valid bit.

Reset and drop handling
-----------------------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and released by
``ttf_reset_sync``, ``ring_rst_n`` on both clocks. Behind them all logic has synchronous reset, because
ASAP7's scan flops have none. The core reset reaches the tiles through a
pipeline of equal depth.

A core reset alone empties the pipeline: no list of an event in flight
is sent, the copies become invalid, the counters clear, and the input
resynchronizes. A ring reset alone leaves the core running. The cases
are tabled in the interface.

Drops never stop the pipeline. A bad or unconfigured event gets no
replay, no seed bus and no list, and the following good event runs on
its usual schedule.

Sizing
------

``CONE_DEPTH`` = n is set from the first synthesis of the tile, within 6
to 10, to come nearest 27,000 cells a tile. The tile synthesized to
25,221 cells at n = 8 and 26,077 at n = 10, so n = 10. The list then
ends at T+158, two cycles inside the 160-cycle limit. The record is
runs/r01_tile_sizing.rst.

The top was planned at about 16,000 cells. It synthesizes to 26,268
cells (r11, after the unread fields were stopped at the mouth; 26,901
before), so the design is about 339,000 cells with twelve tiles of
26,077. The units that exceed their estimate are the sorter, the
arbiter with the collection chain, and the buses, each with a wide
register file that the estimate counted as logic only:

==========================================================  ========  ========
unit                                                        planned   r11
==========================================================  ========  ========
input and event buffer (``u_input``, ``u_event_buffer``)    1,500     1,308
seed sorter (``u_sorter``)                                  4,500     7,400
replay, seed bus and spine stages                           2,500     5,326
collection chain, arbiter and seed history                  5,000     9,465
ring and configuration                                      2,500     2,748
==========================================================  ========  ========

The sorter keeps twelve entries of 57 bits in two compare stages, and the
arbiter holds three events of seed history (864 bits) beside its two
distance units. The counts come from flow/top/unit_cells.py on the
synthesized netlist.

Floorplan and clocking
----------------------

Tile
~~~~

The tile outline is its synthesized area with scan flops, times a growth
factor for the clock tree and repair, over the 62% utilization target, at
an aspect ratio of 1:1.6 (wide by tall). The review planned 1.16 to 1.33.
The routed tile grew by 1.10 (r05), so the factor is 1.11: 3,685 um^2
with scan flops at n = 10 gives a core of 6,600.5 um^2 and, with a
1.08 um core margin, a die of 65.99 x 105.57 um (r09).
Placement is held to 58% so that the tree, hold buffers and routing
repair have about four points on the way to 62%.

All pins are on the spine edge (the bottom edge of the R0 copy). Data
enters there and moves away from it through gather, four-vector unit,
store, adder and squarer columns. The slice-placement script fixes the
store, triplet-adder and squarer pipeline registers in bit-ordered
columns before global placement.

Signals use M2 to M6. The grid has M1 and M2 rails, M5 and M6 straps, and
M7 straps that are the tile's supply pins.

Top
~~~

The die is 2:1. Two mirrored rows of six tiles lie along a horizontal
spine: the upper row R0 with its pins on its bottom edge, the lower row
MX, so every tile faces the spine. The die is sized from at least 48 um
of west strip for the SRAMs, a 27 um spine, 4 um channels, a 6 um east
strip for the tau output buffers and a 1.08 um core margin, and is then
kept at exactly 2:1 on whole rows, the spare width going to the west
strip. With the 65.99 x 105.57 um tile, the die is 480.60 x 240.30 um
(115,488 um^2, against the 116,200 um^2 goal), with a 56.52 um west
strip, a 27.00 um spine and a 6.01 um east strip (r12c).
Timing-driven placement keeps the arbiter and the east end of the
collection chain in the spine beside the last tile column, so an east
strip of 15 um stayed nearly empty in r10c and gave its 9 um to the
west strip (r11).

Tile k takes seed rank k. Rank 0 sits at the east end, next to the
arbiter and the tau registers: tile k is in column 5 - k/2 counted from
the west, in the north row for even k and the south row for odd k. The
collection chain then delivers rank 0 first within the four cycles that
the schedule gives it.

The eight SRAMs are in the west strip as a 2 x 2 block on each side of
the spine axis (sectors 0 to 3 north, 4 to 7 south). Their pins are all
on the west edge on M4, so each is placed MY to face east, with a 10 um
channel between the columns. The track pins lie at the spine axis on the
west edge, the tau pins at the spine axis on the east edge, the ring
pins at the west end of the north edge and the scan pins at the west end
of the south edge.

The top routes M2 to M7 and adds M8 and M9 straps over the whole die
(Power grid below).

Clocks
~~~~~~

``clk`` enters on the west edge at the spine axis. The top builds its own
distribution to the twelve tile clock pins and to taps for its registers,
clock gates and SRAMs. The registers that face a tile hang on taps
matched to that tile's clock pin plus its measured insertion delay, so
that registers on both sides of a tile pin are within 20 ps. The SRAM
clock pins are on taps of their own, not on a macro tree.
``ring_clk`` has a tree of its own for the ring, its shadow and the ring
side of the handshakes. The ring's registers are placed freely, along the
configuration copies that take the shadow, and its two clock gates are
cloned by region as the core's are (r10). Placed in the north-west
corner, the ring brought 242 wide nets into the west end of the spine,
whose global route then detoured round the tiles.

The distribution is built by script before the tree builder runs
(flow/top/cts.tcl). The spine is cut into eight regions: the west strip,
the six tile columns and the east strip, each column reaching to the
middle of the channels beside it. A run of BUFx16f buffers goes from the
clk pin to the middle of the spine, and a binary tree along the spine
axis then reaches a leaf buffer in each region. Every node of the tree
sits midway between its two children, both branches of a node have the
same number of buffers, and no buffer drives more than 80 um of wire.
The farthest leaf is nine buffers from the pin, about 360 ps at SS.

Each tile clock pin has a driver of its own, 3 um into the spine, fed
from the node above its column's leaf, a BUFx24 until the ECO stage
chooses it (below). The registers are grouped by
region; those that face a tile of their own column form a group for that
tile, the arbiter's registers form one group wherever they lie, and the
west strip is split at the spine axis. Each group, each clock gate and
each 2 x 2 block of SRAMs gets a tap fed from its region's leaf. A clock
gate whose registers lie in several regions is cloned, one copy a
region, with the same enables, and the gate itself moves to the
registers it keeps. The tree builder then builds only below the taps.

Delay buffers in front of the taps do the rest, once the tree builder has
built below the taps, so that each tap is judged by the mean arrival at
its own registers, gates included. A tap that faces a tile
is brought to that tile's pin plus its insertion delay (189 ps at SS and
114 ps at FF from the tile's views), and every other tap to the latest
tile. The tile's insertion grows less from FF to SS than any chain of
buffers does (1.7 times, against 1.9 for SLVT and 2.1 for LVT BUFx2), so
each tap takes the mix of LVT and SLVT buffers with the least error at
the worse corner, and a facing group cannot be matched closer than about
10 ps at both corners. Arrivals are read on legal positions.

The track and tau port budgets are set from the mean clock arrival at
the registers (the SDC's ``at_mean_arrival``), since the chip is expected
to balance its clock to the block's latency, so the latency itself costs
the ports nothing.

The old single trunk along the spine fed every tap from the nearest point
of a line that ended at the east tile, and waited at every tap for the
east end with up to 25 buffers (r10, about 620 ps at SS). The tree
brings every tile pin to about the same arrival (562 to 569 ps at SS
with the insertion), and the taps need 0 to 10 delay buffers, 255 in all
(r12). The registers see the clock at about 580 ps at SS.

Routing moves these arrivals by more than the estimate shows. Between
two routings of the same tree (r13 and r15) the upper levels differed by
up to 9 ps at SS, and in r15 the facing registers of ``u_tile_10``, most
of them spine registers on the taps of the next two columns, came 24 ps
after its pin plus insertion once routed and 26 ps after the ECO stage
had routed every wire again. The ECO stage therefore chooses each tile's
clock driver on the extracted wires of the routed top, from BUFx6f to
BUFx24 in each Vt or a delay buffer ahead of a BUFx24, so that the
tile's facing registers are centred on its pin plus insertion at SS and
FF (flow/top/eco.tcl). The driver keeps its input pin, so the long net
above it keeps its extracted parasitics while the candidates are timed.
In r16 every driver became an RVT buffer, and the facing registers are
6.8 to 11.2 ps after their tile at SS and 8.0 to 12.7 ps before it at FF
(``check-tile-pins``).

The tile's own tree is built by the tree builder from its clk pin, with
BUFx12 buffers and clock wires on M4 to M6; the 35 clock gates are sinks
with trees of their own. Its registers see the clock 168 to 207 ps after
the pin at SS, and 99 to 123 ps at FF.

The only crossings are the handshakes' request and acknowledge, each
through a two-flop ``ttf_sync``, and the held words that they qualify.
They are bounded by set_max_delay of one core period with set_false_path
-hold.

Power grid
~~~~~~~~~~

The static drop budget is 2% of 0.7 V per rail, 0.5% for the tile and
1.5% for the top. We aim at 1.2% at the top, to leave room for changes
in the clock tree and placement.

The tile has M1 and M2 rails, M5 and M6 straps, and M7 straps (0.544 um
every 10.8 um, six per rail) that are its supply pins. The top builds:

=====  =====================  ===========  =========================================
layer  width (um)             pitch (um)   where
=====  =====================  ===========  =========================================
M1/M2  0.018 rails            0.54         every row
M5     0.12                   2.7          outside the macros
M6     0.288                  5.4          outside the macros
M7     0.544                  10.8         outside the tiles
M8     1.6, rails 1.1 apart   5.4          whole die, crossing the tiles' M7 pins
M9     1.6, rails 1.1 apart   5.4          whole die
=====  =====================  ===========  =========================================

The core's M5 and M6 cross the SRAMs, and a macro grid joins each SRAM's
M4 supply pins to M5. A denser macro grid (M5 and M6 every 1.08 um) took
the SRAMs from 1.45% to 1.00% in the grid's evaluation, but its M6 closed
the only horizontal layer over the SRAM columns, and the detailed route
stalled there at 200 to 400 violations (r12a). The pitch is per rail,
and VDD and VSS straps alternate. M8 and
M9 carry no signals, so VDD and VSS get the same via arrays at M7-M8 and
M8-M9. The M5 pairs stand 2.7 um apart, so that no cell rail runs more
than 1.35 um to a via stack, and one pair sits in the middle of the
channel between the SRAM columns. The M6 offset keeps M6 out of the 1 um
margin round the tiles, where a strap has no M7 to reach. The grid takes
1,001 of the 7,518 M7 tracks across the spine, as before, and M5 takes
1,726 of its 10,024 tracks across the spine, against 846 at a 5.4 um
pitch.

Each rail has 50 bumps on a 50 um pitch, modelled as a 16 um pad over the
M9 straps of its rail (flow/top/bumps.tcl writes them into
signoff/ttf_top.sources.toml). Both rails use the ten columns at
x = 15.3 + 50i um, centred on the die, so that the first column lies over
the channel between the SRAM columns. The VDD rows are at y = 8.5 + 50j
um and the VSS rows at y = 231.8 - 50j um, mirrored about the spine axis,
so the rails are 23.3 and 26.7 um apart in y. A true half-pitch offset
would push one pad row off the 240.3 um die. Every SRAM block has at
least one bump of each rail over it. A bump feeds each strap of its rail
whose centre lies within 8 um of the bump, at three points 6 um apart,
which gives 450 feed points a rail.

The hand estimate uses sign-off's 0.401 ohm per square for M7 to M9,
8.2 ohm per V7 cut and 6.3 ohm per V8 cut. The workload draws 168 mW at
TT, 240 mA per rail or 4.8 mA per bump. A layer of 1.6 um straps every
5.4 um is a sheet of 0.401 x 5.4 / 1.6 = 1.35 ohm per square along its
straps, and M8 with M9 an isotropic sheet of 1.35 ohm per square.

- A bump feeding a circle of equal area (R = 50 / sqrt(pi) = 28 um) under
  uniform load drops (Rs I / 2 pi)(ln(R / r0) - 1/2), which is 1.1 mV
  (0.15%) with r0 = 6 um for its nine feed points.
- The solver draws a tile's 11.2 mA at the middle of its six M7 pins,
  1.9 mA each. A strap of the same rail crosses within 1.7 um of that
  point, so about 0.5 ohm of M7 adds 0.9 mV, and a tile pin is expected at
  2.0 mV (0.29%).
- The SRAMs draw 80 mA per rail in the west strip, most of it through the
  five bumps of the first column, about 16 mA each. The mesh then drops
  3.6 mV, and straps over the SRAM every 1.08 um would add about 2 mV, for
  5.6 mV (0.8%). With only the core's M5 crossing each SRAM, about four
  times a rail, the SRAM's own pins and M5 take most of the rest, which
  the estimate leaves out.

Sign-off takes each SRAM at 7.05 mW, the 5.85 mW of the platform's
Liberty at this workload plus the 1.2 mW of the limits' macro_mw, which
is more than the 1.2 mW that the requirements give, so the SRAM figures
are pessimistic. A hardened tile is a macro to the top's IR check: its
power is that of its own sign-off run and is drawn at its M7 pins, so the
top's figure ends at those pins and does not contain the drop inside the
tile. The tile's own run gives that part. flow/checks/ir_drop.py reads
the ir items of both sign-off reports, takes the worst drop of each rail
at each level, adds tile and top rail by rail, and fails if a sum
exceeds 2%. The sum is pessimistic, since the tile's worst cell and the
top's worst tile pin need not coincide.

=====================  ===============  ====================  ====================
place                  estimate         r10c's placement      routed top (r12)
                                        with this grid
=====================  ===============  ====================  ====================
tile pins              0.29%            up to 0.48%           up to 0.43%
SRAMs                  0.8%             up to 1.45%           up to 1.42%
worst node, VDD                         1.45%                 1.42%
worst node, VSS                         1.19%                 1.11%
=====================  ===============  ====================  ====================

Test
~~~~

Every flop but the synchronizers is a scan flop, and chains never mix
``clk`` and ``ring_clk``. Each tile has four chains of 993 flops, stitched
by location: the flops are dealt into four vertical strips, and each
chain climbs one half of its strip and comes back down the other, so
that both ends are at the spine edge. The top RTL joins chain c of the
tiles in spine order, from ``scan_in[c]`` through ``u_tile_10``, 8, 6, 4, 2,
0 in the north row from west to east, then 1, 3, 5, 7, 9, 11 in the south
row from east to west. The flow stitches the top's 6,117 ``clk`` flops
after ``u_tile_11``, in one loop east along the north side of the spine
and back west along the south side, dealt in turn to chains 0 to 3
(1,530 and then 1,529 each), and ends each chain on ``scan_out[c]``.
Chains 0 to 3 hold 13,446, 13,445, 13,445 and 13,445 flops, and chain 4
the 474 ``ring_clk`` flops (r15). Clock gates are ASAP7 ICG cells behind
``ttf_clock_gate``, with the test enable on ``scan_mode``. ``scan_en`` and
``scan_mode`` are not registered at the pins, since a scan register there
would break shift.

RTL freeze
----------

The RTL is frozen at commit 41515dc, whose RTL is that of commit
9fed1b0. The tile's first pass through routing and sign-off (r05 to r08)
called for no RTL change, and the top's called for two, listed below. Coverage from all bench
runs together is 100% of lines and branches at both levels, with no
exclusion (r07). From here on, every RTL change names its reason, a
report, a review finding or a failing test, in its commit and in runs/.

The changes since the freeze:

=========  ====================================================================
commit     change and reason
=========  ====================================================================
880d5ab    ``ttf_top`` joins the tiles' scan chains in spine order. Equivalence
           at the top failed on the 48 tile ``scan_in`` pins, which the RTL
           tied low and the flow joined into the chains (r06).
588a510    ``ttf_top`` stops the quality and zero fields of the seed and replay
           words at the spine mouth (design review, C8). No tile reads them,
           yet the sorter, the seed bus and replay mouths and the three spine
           stages registered them and the spine took them to all twelve
           tiles. The top now ties them low at the tile pins, 14 bits of
           ``seed_data`` and 28 of ``replay_data`` at each tile, as it ties
           ``tile_index``. The SRAMs keep whole 64-bit words, and the tile is
           unchanged. Synthesis gives 6,601 registers and 26,268 cells
           against 6,853 and 26,901, and every bench run passes (r11).
afa4053    Release 1.1's ``seed_quality_cut`` (ring bit 207), until then an ECO
           patch on a copy of the sources (r14), is taken into the RTL, so
           that the next release is a new run.
b76b9cd    Three faults of the configuration handshakes (r15): a frame is
           tagged at its first track word or its aligned ``last``, the ring's
           transfer request is gated by its reset, and the status handshake is
           reset by the ring reset alone.
10297ce    The status-word assertion in ``ttf_top`` watches the word only while
           the ring's synchronized reset is high, so an acknowledge from before
           a short ring reset no longer fails it (r16). Synthesis removes the
           assertion, and the netlist is unchanged.
=========  ====================================================================

Release
-------

Release 1.0 is commit bb79e53, which adds runs/r13_release.rst. Both levels were rebuilt from a
clean checkout by ``make signoff`` at 8 threads, with the same layouts as
r12 and r12c, and pass their whole ``signoff`` runs and ``signoff run
--release`` at both levels. Every own script passes. The hand-off views
come from ``make handoff`` on the same build (runs/r13_release.rst), and
doc/integration.rst describes them. One target of this plan was missed
in 1.0: the registers that face ``u_tile_10`` were 22.5 ps after its
clock pin plus insertion at SS, against 20 ps (Clocks above).

Release 1.1 (ECO 1)
-------------------

Release 1.1 added ``seed_quality_cut`` (ring bit 207, Function above and
the interface) as an ECO on release 1.0's routed and filled top: three
flops, a select and two gates on filler beside their loads, with only
the 23 changed nets routed again, signed off under the same locked
limits with a [frozen] table against 1.0 (runs/r14_eco1.rst). Its patch
and ECO scripts stay at commit 27cfe87. The cut is now part of the RTL
(RTL freeze above).

Release 1.2
-----------

Release 1.2 mends three faults of the configuration handshakes (RTL
freeze above, and Configuration): a frame takes a copy only from its
first track word, the ring's transfer request falls with the ring reset
before any clock edge, and the status handshake is reset by the ring
reset alone. The top was built again by a new run (r15,
runs/r15_handshakes.rst) from an empty build folder, with the tile as in
r13. The top passes its whole ``signoff`` run with setup +5.2 ps at SS
and hold +4.6 ps at FF, and the own scripts pass. In 1.2 the registers
that face ``u_tile_10`` were 25.9 ps after its clock pin plus insertion
at SS, against 20 ps (Clocks above).

Release 1.3
-----------

Release 1.3 mends two faults of release 1.2 (RTL freeze and Clocks
above). The status-word assertion watches the word only while the
ring's synchronized reset is high, and the top's ECO stage chooses each
tile's clock driver on the extracted wires. Synthesis wrote release
1.2's netlist again, so the top is r15's routed database through the new
ECO stage (r16, runs/r16_tile_pins.rst), and the tile is unchanged. The
top passes its whole ``signoff`` run and ``signoff run --release`` with
setup +7.0 ps at SS and hold +7.1 ps at FF, and the own scripts pass.
Every tile's facing registers are within 12.7 ps of its clock pin plus
insertion at SS and FF, so every target of this plan is met.
