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
   pT >= ``seed_pt_min``. Equal pT goes to the earlier track, and to stream
   A within a cycle. Dropped tracks are neither stored nor sorted.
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
interface. The core holds two copies, each with a valid flag. Events are
tagged with the current copy at the first cycle of their frame, which is
the cycle after the previous aligned ``last``. The sorter uses the
tagged copy's ``seed_pt_min``. The top drives the tiles' ``cfg_*`` bus
from the tagged copy with ``replay_first``, and the arbiter keeps the
tagged ``overlap_r2`` with the event's seeds. Each copy has a count of
events in flight that use it, raised when an event is tagged and lowered
when its list has left (or it was dropped). A pending transfer is written
into the non-current copy only when that count is zero.

The ring side follows the request/acknowledge handshake of the Radar FPGA
CDC modules (cdc_handshake), with four phases:

1. The ring sets ``req`` with the shadow held still.
2. The core sees ``req`` through ``ttf_sync``, waits until the older copy
   is free, writes the shadow into it and sets ``ack``.
3. The ring sees ``ack`` and clears ``req``.
4. The core sees ``req`` low and clears ``ack``; the ring sees ``ack`` low
   and is idle.

The shadow has no reset. Its valid flag, ``req`` and the ring's state are
reset by the ring reset. The shadow is written only by ``ring_update``,
which is accepted only when the handshake is idle, so it never changes
while the core may still read it. After a ring reset the ring keeps
``ring_busy`` high for 4 ``ring_clk`` cycles, until ``ack`` is seen low and
until a status word has arrived. At these clock rates that covers the
core's synchronizer and one write (under 10 ns in all).

Status crosses the other way by a second four-phase handshake that runs
without pause: the core holds a snapshot of its counters still while its
request is up. The core asks for a reload with a ``need`` bit in that
word after its reset. The ring answers with a transfer of the shadow that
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
``ttf_reset_sync``. Behind them all logic has synchronous reset, because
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
MX, so every tile faces the spine. With 4 um channels, a spine of about
26 um, a 48 um west strip for the SRAMs and an east strip for the
arbiter and the tau registers, the 65.99 x 105.57 um tile gives a die of
481.14 x 240.57 um, with a 48.05 um west strip and a 27.27 um spine.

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

The top routes M2 to M7 and adds M8 and M9 straps over the whole die.
The static IR limit of 2% per rail is split 0.5% for the tile and 1.5%
for the top. The top is fed from bumps on a 50 um pitch, each modelled as
points along the M9 straps under its pad, and each SRAM is taken as
1.2 mW.

Clocks
~~~~~~

``clk`` enters on the west edge at the spine axis. The top builds its own
trunk along the spine to the twelve tile clock pins. The spine and
collection registers that face a tile hang on taps delayed by that
tile's measured insertion delay, so that registers on both sides of a
tile pin are within 20 ps. The SRAM clock pins are on the register tree.
``ring_clk`` has a tree of its own for the ring, its shadow and the ring
side of the handshakes. The ring's registers are placed freely, along the
configuration copies that take the shadow, and its two clock gates are
cloned by region as the core's are (r10). Placed in the north-west
corner, the ring brought 242 wide nets into the west end of the spine,
whose global route then detoured round the tiles.

The trunk is built by script before the tree builder runs
(flow/top/cts.tcl). It runs along the spine axis from the clk pin to the
east-most tile, with a buffer at most every 60 um. Each tile clock pin
has a BUFx24 of its own, 3 um into the spine. The plain registers are
grouped by position along the spine (the west strip, each tile column,
the east strip), and each group, each clock gate and each 2 x 2 block of
SRAMs gets a tap on the trunk. A clock gate whose registers lie in
several groups is cloned, one copy a group, with the same enables. The
tree builder then builds only below the taps. Every tap is brought to
the latest of the tile pins plus the tile's insertion delay (189 ps at
SS, 114 ps at FF from the tile's views) by BUFx2 delay buffers, the
count chosen for the least error at the worse corner, because a tile's
insertion and a chain of buffers do not scale alike from SS to FF.

The tile's own tree is built by the tree builder from its clk pin, with
BUFx12 buffers and clock wires on M4 to M6; the 35 clock gates are sinks
with trees of their own. Its registers see the clock 168 to 207 ps after
the pin at SS, and 99 to 123 ps at FF.

The only crossings are the handshakes' request and acknowledge, each
through a two-flop ``ttf_sync``, and the held words that they qualify.
They are bounded by set_max_delay of one core period with set_false_path
-hold.

Test
~~~~

Every flop but the synchronizers is a scan flop, and chains never mix
``clk`` and ``ring_clk``. Each tile has four chains of 993 flops, stitched
by location: the flops are dealt into four vertical strips, and each
chain climbs one half of its strip and comes back down the other, so
that both ends are at the spine edge. The top RTL joins chain c of the
tiles in spine order, from ``scan_in[c]`` through ``u_tile_10``, 8, 6, 4, 2,
0 in the north row from west to east, then 1, 3, 5, 7, 9, 11 in the south
row from east to west. The flow stitches the top's 1,592 ``clk`` flops
after ``u_tile_11``, in one loop east along the north side of the spine
and back west along the south side, dealt in turn to chains 0 to 3, and
ends each chain on ``scan_out[c]``. Each of chains 0 to 3 holds 13,508
flops. Chain 4 holds the 473 ``ring_clk`` flops. Clock gates are ASAP7 ICG cells behind
``ttf_clock_gate``, with the test enable on ``scan_mode``. ``scan_en`` and
``scan_mode`` are not registered at the pins, since a scan register there
would break shift.

RTL freeze
----------

The RTL is frozen at commit 41515dc, whose RTL is that of commit
9fed1b0. The tile's first pass through routing and sign-off (r05 to r08)
called for no RTL change, and the top's called for one, listed below. Coverage from all bench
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
=========  ====================================================================
