Lindau-TTF integration notes
============================

Lindau-TTF (``ttf_top``) is the three-prong tau finder of the Level-1
track trigger processor, hardened in ASAP7 as one block of 480.60 x
240.30 um. It takes two 64-bit track streams on its west edge and, 158
cycles after an event's aligned ``last``, sends a list of twelve 64-bit
tau candidates on its east edge. It is configured through a serial ring
on its north edge. Inside are twelve copies of the seed tile
(``ttf_tile``), eight 128 x 64 SRAMs and the top logic, on a 941 ps core
clock and an asynchronous 10 ns ring clock.

Figures of the top come from run r16 (release 1.3). Its stages up to
routing are those of r15, which built release 1.2 from an empty build
folder, and its ECO stage ran again. The tile is release 1.0's, and r15
rebuilt it with the same layout as the release run r13, from which its
figures come.
Coordinates are in um from the lower-left corner of the block at R0. Function, ports and registers are specified in the plan
(doc/plan.rst) and the interface (doc/interface.rst).

Outline
-------

Measured on the r16 database, the die is 480.60 x 240.30 um (115,488
um^2, 2:1, 890 rows of 0.27 um) and the core is inset by 1.08 um on each
side. The tiles lie in two rows of six along a horizontal spine whose
axis is at y = 120.15. The north row is at R0 and the south row at MX,
which puts the pins of all twelve tiles on the spine.

============  =================  ==================  ======================================
region        x                  y                   contents
============  =================  ==================  ======================================
west strip    1.08 to 57.60      1.08 to 239.22      eight SRAMs and standard cells
north row     57.60 to 473.51    133.65 to 239.22    six tiles, ranks 10, 8, 6, 4, 2, 0
spine         57.60 to 473.51    106.65 to 133.65    spine stages, collection chain, arbiter
south row     57.60 to 473.51    1.08 to 106.65      six tiles, ranks 11, 9, 7, 5, 3, 1
east strip    473.51 to 479.52   1.08 to 239.22      tau output buffers
============  =================  ==================  ======================================

Each tile is 65.99 x 105.57 um, with 4.00 um channels between tiles. The
SRAMs (``fakeregfile_128x64``, 8.36 x 33.60 um, placed MY) stand in two
columns at x = 1.08 and x = 19.44, sectors 0 to 3 from y = 171.98 to
239.18 and sectors 4 to 7 from y = 1.10 to 68.30.

Pins
~~~~

All signal pins are on the die edge, 0.024 um wide and 0.084 um deep, on
M4 at the west and east edges and on M5 at the north and south edges.
They sit on alternate tracks of the platform's 0.048 um M4 and M5 grid
(offset 0.012 um), at a pitch of 0.096 um, so the block is placed on a
multiple of 0.048 um to keep them on the chip's tracks. Measured on the
r16 database:

=====  =====  ===================  ==============================================
side   layer  span                 pins
=====  =====  ===================  ==============================================
west   M4     y 112.38 to 126.97   ``trk_b_*`` (112.38 to 118.62, bits 63:54
                                   connected to nothing), ``rst_n``
                                   (120.16), ``clk`` (121.12), ``trk_a_*``
                                   (121.69 to 126.97)
west   M4     y 149.24 to 150.11   ``trk_a_data[63:54]``, connected to nothing
east   M4     y 119.39 to 125.63   ``tau_valid``, ``tau_last``, ``tau_data``
north  M5     x 29.24 to 29.92     the eight ring pins, ``ring_rst_n`` at 29.34
                                   and ``ring_clk`` at 29.53
south  M5     x 28.96 to 29.92     ``scan_en``, ``scan_mode``, ``scan_in[3:0]``,
                                   ``scan_out[4:0]``
south  M5     x 0.73               ``scan_in[4]``
=====  =====  ===================  ==============================================

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 (763 um of M7 in r16) and the tiles
on M2 to M6. M8 and M9 carry only the supply, as straps over the whole
die. The hand-off LEF obstructs M1 to M8 over the whole outline, so the
chip routes no signal across the block, and gives the M9 straps as the
VDD and VSS pins, so that the chip's bumps or its own straps can land on
them anywhere. The block needs no halo, and its neighbours may abut (the
track receiver is expected to). Its cells stay 1.08 um (four rows)
inside the edge. In the database the M8 straps end on the west and east
edges and the M9 straps on the north and south edges, so a chip wire of
another net on M8 or M9 must keep the layer's spacing to the edge.

Supplies
--------

The block has one supply domain, VDD and VSS, on the grid of the plan,
Power grid. Measured on the r16 database, its two upper layers are:

=====  ==========  =====  ===========  =================  =================  ============
layer  direction   width  pitch        first VDD centre   first VSS centre   straps
=====  ==========  =====  ===========  =================  =================  ============
M8     horizontal  1.6    5.4 a rail   y = 6.88           y = 4.18           44 a rail
M9     vertical    1.6    5.4 a rail   x = 6.48           x = 3.78           88 VDD, 89 VSS
=====  ==========  =====  ===========  =================  =================  ============

VDD and VSS straps alternate with 1.1 um between neighbours. M8 crosses
the tiles' M7 supply pins (0.544 um at 10.8 um, six a rail in each
tile), and the top has M7 straps of the same size outside the tiles,
with M5 and M6 below. In the database the supply pins are the 1.6 um
ends of the M8 and M9 straps at the edge (VDD 264, VSS 266). The
abstract LEF adds every M9 strap to its rail's pin.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The IR figures assume bumps over the block, written into the sign-off
configuration by the flow's bump plan. Each rail has 50 bumps on a 50 um
pitch, modelled as 16 um pads over the M9 straps of their rail:

- columns at x = 15.3 + 50i (i = 0 to 9), shared by both rails
- VDD rows at y = 8.5 + 50j and VSS rows at y = 231.8 - 50j (j = 0 to
  4), so the rails stand 23.3 and 26.7 um apart in y
- each bump feeds the M9 straps of its rail whose centres lie within 8
  um of it, at three points 6 um apart on each strap, for 450 feed
  points a rail, each a 1.6 um square of M9

The chip's bumps, or its grid above M9, must feed the block at least
this densely for the figures below to hold.

Current and static drop
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off computes the static drop at the typical corner, 0.70 V, from
the power of the bench's ``workload`` run (16,055 ns at 941 ps). We take
the current of each rail as that power over the supply voltage, 167.7 mW
/ 0.70 V = 240 mA (r16), or 4.8 mA a bump on average:

==========================  ==========  =======
part                        power       current
==========================  ==========  =======
twelve tiles, 7.82 mW each  93.9 mW     134 mA
eight SRAMs, 7.05 mW each   56.4 mW     81 mA
top cells                   17.4 mW     25 mA
block                       167.7 mW    240 mA
==========================  ==========  =======

This is an average at TT without glitch power, since the activity comes
from a simulation without cell delays. Power at SS and FF is not
reported. The SRAM figure is an estimate (Estimates below).

The 2% static drop budget of each rail (14 mV of 0.70 V) is shared
between the levels by their limits, 0.5% for the tile and 1.5% for the
top. The top's figure ends at the tiles' M7 pins, and the tile's run
gives the drop inside it. The sum of the two is pessimistic, since the
tile's worst cell and the top's worst tile pin need not coincide.

==========  ======  =====================================  =====================================
level       limit   VDD                                    VSS
==========  ======  =====================================  =====================================
tile (r13)  0.5%    0.34% (2.41 mV)                        0.36% (2.52 mV)
top (r16)   1.5%    1.42% (9.94 mV), north-west SRAM       1.13% (7.92 mV), south SRAM clock tap
sum         2.0%    1.77%                                  1.49%
==========  ======  =====================================  =====================================

Tile pins drop at most 0.43% in the top (r16). The chip's drop up to
the feed points adds to these figures and is not in the block's budget.

Clocks and resets
-----------------

``clk`` (941 ps at SS) enters on the west edge at y = 121.12, next to
the spine axis, and ``ring_clk`` (10 ns) on the north edge at x = 29.53.
The two are asynchronous. They meet only at the request and acknowledge
of the two configuration handshakes, each through a two-flop
``ttf_sync``, and at the words those qualify. The constraints bound each
crossing by set_max_delay of 941 ps without a hold check, so the chip
needs no relation between the clocks.

The block builds its own trees (the plan, Clocks). Sign-off gives their
insertion delay as the mean arrival over the top's registers, midway
between early and late, with a BUFx2 driving the clock pin (r16):

=========  ========  ========  ========  ===========================================
clock      SS (ps)   TT (ps)   FF (ps)   port registers from the mean, SS / TT / FF
=========  ========  ========  ========  ===========================================
clk        546.2     419.0     346.8     within 18.9 / 13.8 / 11.1 ps (182 registers)
ring_clk   359.6     266.0     216.1     within 28.0 / 22.6 / 21.6 ps (8 registers)
=========  ========  ========  ========  ===========================================

The registers inside the tiles see ``clk`` at the tile pin plus the
tile's insertion, 571.3 to 587.8 ps at SS and 332.6 to 344.2 ps at FF
(r16). These come from the flow's report on the routed top, which takes
late arrivals at SS and early ones at FF with the 5% derates. On that
basis r11 gave about 580 ps at SS for the top's registers. The Liberty
views leave out the BUFx2 driver, and the arrivals in their reports are
lower.

Resets
~~~~~~

==============  ================  =======================  ============  ==========================
reset           pin               synchronizer             clock         release
==============  ================  =======================  ============  ==========================
``rst_n``       west, y = 120.16  ``u_core_reset_sync``    ``clk``       second edge after the rise
``ring_rst_n``  north, x = 29.34  ``u_ring_reset_sync``    ``ring_clk``  second edge after the rise
``ring_rst_n``                    ``u_status_reset_sync``  ``clk``       second edge after the rise
==============  ================  =======================  ============  ==========================

The third synchronizer resets the core's side of the status handshake,
which a core reset leaves running.

Both resets are active low and asserted asynchronously at their
synchronizer, which releases them on its clock. Behind the synchronizers
all logic has synchronous reset, because ASAP7's scan flops have none,
so each clock must run while its reset is held. The bench holds
``rst_n`` low for 4 to 6 ``clk`` cycles and ``ring_rst_n`` for 2 to 3
``ring_clk`` cycles, or for 1.6 ns with no ``ring_clk`` edge inside. The pins need no timing relation to the clocks.
Sign-off bounds each pin to its synchronizer at 941 ps without a hold
check, with +346.4 ps of recovery slack at SS (r16). ``scan_mode`` high
holds both synchronized resets inactive.

The interface (Transfers, copies and resets) specifies each reset alone,
in mid-transfer and both together, so the chip may release them in
either order. A core reset alone makes both configuration copies
invalid, drops the lists of events in flight, clears the counters and
makes the core ask the ring for its shadow. A ring reset alone leaves
the core running on its current copy. We bring the block up as follows:

1. Run both clocks with ``scan_en`` and ``scan_mode`` low, and assert
   and release ``rst_n`` and ``ring_rst_n``.
2. Wait for ``ring_busy`` low. After a ring reset it stays high for at
   least 4 ``ring_clk`` cycles and until a status word has arrived from
   the core, so it does not fall while ``rst_n`` is held.
3. Shift 208 bits into the ring, bit 0 first, and assert ``ring_update``
   for one cycle. When ``ring_busy`` falls again the core has taken the
   configuration and made it current.
4. Send the track streams. Until then, and up to and including the next
   aligned ``last``, the input drops and counts all tracks, and the
   event after that ``last`` is the first good one.

``ring_busy``
~~~~~~~~~~~~~

To the ring's master, ``ring_busy`` means that an update would be
refused. It is high while a transfer is pending, from ``ring_update``
until the core has taken the data and the handshake has returned to
idle. It is also high while the ring is in reset, and after the ring
reset is released for at least 4 ``ring_clk`` cycles, until the core's
acknowledge is seen low and a status word has arrived from the core. A
transfer that the core asks for after a core reset counts as pending,
and ``ring_busy`` can then rise without an update from the master. The
status words keep flowing during a core reset, so the reload's
``ring_busy`` can rise while ``rst_n`` is still low. It falls within 24
``ring_clk`` cycles of the release of ``rst_n``. A core reset that cuts
a transfer can let ``ring_busy`` fall when that transfer ends and rise
again for the reload up to 13 ``ring_clk`` cycles later. A master that
needs the reload done waits 24 ``ring_clk`` cycles after the release
and then for ``ring_busy`` low.

The ring inputs are registered at their pins. ``ring_busy`` rises on the
edge that samples an accepted ``ring_update``, so the master never sees
it low while an update is on its way through the port register. An
update is judged against ``ring_busy`` as shown on the edge that samples
it. The master must wait for ``ring_busy`` low before an update, and an
update that does not is ignored and sets ``update_lost`` in the status.

Port budgets
------------

In ``func`` the constraints give the specification's budgets:

==============================  ============  ================  =========
ports                           clock         max delay         min delay
==============================  ============  ================  =========
``trk_a_*``, ``trk_b_*``        ``clk``       376 ps, input     0
``tau_*``                       ``clk``       470 ps, output    0
``ring_*`` data and controls    ``ring_clk``  4 ns each way     0
``scan_*``, no data in func     its clock     94.1 ps each way  0
==============================  ============  ================  =========

``rst_n`` and ``ring_rst_n`` have an input delay of 0 on their clocks
and the 941 ps bound without hold of Resets above.

Each delay counts from the mean clock arrival at the block's registers,
not from the clock pin. The SDC takes its clock with ``at_mean_arrival``
(see ``signoff help timing``), which adds a reference pin on the
register nearest the mean at every corner (in r16
``u_collect/word_q[55]``, ``u_sorter/first_q[30]`` and
``u_arbiter/g_entry[0].overlap_q[14]`` for ``clk`` at SS, TT and FF, and
``u_config_ring/transfer_data[143]`` for ``ring_clk`` at all three).
The chip is expected to balance its clock to the block's latency, so the
latency itself costs the ports nothing.

- Track inputs. The receiver abuts the west edge, and its launch and
  short wire take 376 ps after the balanced edge. The block has the
  other 565 ps, less 28 ps of setup uncertainty and the register's
  setup.
- Tau outputs. The global sorter is across the die, and the wire to it
  and its capture take 470 ps before the next edge. The block must have
  the data at the pin 443 ps after the balanced edge, uncertainty taken.
- Ring ports. The ring's master has 4 ns of the 10 ns ``ring_clk``
  period each way, wherever it sits on the die.
- A minimum delay of 0 means that input data must not change before the
  balanced edge, and that the receiver of an output needs no hold time
  after it.

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output has a
5 fF load, with 28 ps setup and 8 ps hold uncertainty and 5% early and
late derates. The views leave out the driver (Views below), and the chip
applies its real drivers and loads. The measured port slacks in ``func``
are (r16, ps):

================  =========  ========  ========
ports             setup, SS  hold, SS  hold, FF
================  =========  ========  ========
track inputs      +152.0     +86.4     +22.4
tau outputs       +70.9      +93.5     +47.9
ring inputs       +5,728     +46.1     +30.0
ring outputs      +5,764     +167.4    +77.4
================  =========  ========  ========

The tau outputs are the tight side, with ``tau_last`` 70.9 ps inside its
budget at SS.

Scan
----

All flops but the synchronizers are scan flops, and no chain mixes the
two clocks. The chains are stitched by the flow, and their lengths come
from the plan, Test, and the shift simulation of the routed top (r16):

=======  ============  ========================================  ================================
chain    shift clock   flops                                     ports
=======  ============  ========================================  ================================
0 to 3   ``clk``       13,446, then 13,445 each (12 tiles x      ``scan_in[c]``, ``scan_out[c]``
                       993, top 1,530 and 1,529)
4        ``ring_clk``  474                                       ``scan_in[4]``, ``scan_out[4]``
=======  ============  ========================================  ================================

Chain c runs from ``scan_in[c]`` through chain c of ``u_tile_10``, 8, 6,
4, 2, 0 and then 1, 3, 5, 7, 9, 11, and then through the top's ``clk``
flops to ``scan_out[c]``.

``scan_en`` selects the scan input of the scan flops. ``scan_mode``
opens the clock gates through the test enable of the ASAP7 clock-gating
cell and holds both synchronized resets inactive. Neither is registered
at its pin, since a scan register there would break shift, and each
reaches its loads through a buffer tree. In ``func`` both must be held
low, which the constraints set by case analysis.

Shift runs at 100 MHz. The ``shift`` constraints set both clocks to 10
ns, ``scan_en`` and ``scan_mode`` to 1, and 4 ns each way on all ports,
on ``ring_clk`` for ``scan_in[4]`` and ``scan_out[4]`` and on ``clk``
for the rest. A full load of chains 0 to 3 takes 13,446 shift cycles
(134.5 us). Shift met at SS, TT and FF in r16, the worst setup being
the reset pins' 941 ps bound (+346.4 ps) and the worst hold +7.1 ps at
FF. There is no capture mode in the constraints, so capture with
``scan_mode`` high and ``scan_en`` low is not timed at speed.

Views
-----

``make handoff`` writes the views into build/handoff/ from the routed
databases and the whole sign-off runs. For each level:

===================================  =======  ===================================================
file                                 corner   content
===================================  =======  ===================================================
``LEVEL/LEVEL.odb``                  all      routed database
``LEVEL/LEVEL.gds``                  all      GDS (the top's with the twelve tiles)
``LEVEL/LEVEL.lef``                  all      abstract LEF
``LEVEL/LEVEL_ss.lib``               SS       timing model, ``func``
``LEVEL/LEVEL_ff.lib``               FF       timing model, ``func``
``LEVEL/LEVEL_ss.rpt``, ``_ff.rpt``  SS, FF   clock arrival and clock-to-output summary
``LEVEL/LEVEL.v``                    all      netlist with scan
``LEVEL/LEVEL_ss.spef``              SS       parasitics of the sign-off run
``LEVEL/LEVEL_ff.spef``              FF       the same parasitics
``LEVEL/LEVEL_func.sdc``             all      constraints, ``func``
``LEVEL/LEVEL_shift.sdc``            all      constraints, ``shift``
===================================  =======  ===================================================

LEVEL is ``ttf_tile`` or ``ttf_top``. The tile's folder also holds the
slice-placement script, its report procedure and the slice report on the
routed tile. model/ holds the C model sources, Makefile and table
generator, and the programs ``ttf_check`` and ``ttf_gen``. MANIFEST
lists each file with its corner, size and SHA-256, with the commit and
the sign-off verdict of each level.

- The Liberty views are written one corner a session, because with
  several corners loaded the fast view takes the slow clock arrivals.
  They come from the ``func`` constraints without set_driving_cell,
  because write_timing_model would count the driver into every arc. The
  tile's views are those the top was built and signed off with.
- The top's LEF obstructs M1 to M8 over the whole outline and gives
  every M9 strap as a VDD or VSS pin. The tile's LEF obstructs M1 to
  M7 and has its supply pins on M7, where the top's M8 straps join
  them.
- The ASAP7 kit has one set of extraction rules, so the SS and FF SPEF
  files hold the same parasitics.
- The SDC files are written by OpenSTA's write_sdc from the committed
  constraints on the routed database and its parasitics, and stand
  alone. Their port delays name register clock pins inside the block as
  reference pins, so they serve timing with the netlist.
- The platform has no SRAM layout, so the GDS holds an empty
  ``fakeregfile_128x64`` cell at each of the eight places.

Estimates
~~~~~~~~~

The SRAM has one typical Liberty view, which the flow and sign-off use
at all corners with a 10% derate in the SDC instead of 5%. Paths that
touch an SRAM are therefore estimates at SS and FF. The port paths start
or end at registers and touch no SRAM.

Sign-off takes each SRAM at 7.05 mW, the 5.85 mW of its Liberty at this
workload plus the limits' 1.2 mW. That is more than the 1.2 mW that the
requirements give, so the block's power (167.7 mW), the current per rail
and both of the top's IR figures are pessimistic estimates.

Open
----

The block is signed off at both levels (``SIGNOFF PASS`` for the tile
and the top in r16). These remain:

- The SRAM power in the IR check is above the requirements' figure, so
  the SRAM drop is pessimistic (Estimates above).
- The ECO stage routes all signal wires again (20 minutes in r16), since
  the router fails on an incremental route of the routed top (r10d).
- Procedures are repeated between flow scripts and between two benches,
  and the bench is at sign-off's limit of twelve runs.
- The views were written by ``make handoff`` in r16 (30 views, every
  one in build/handoff/MANIFEST), and no chip-level run has read them.
