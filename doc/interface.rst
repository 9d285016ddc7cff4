Lindau-TTF interface
====================

Lindau-TTF has two clock domains. The core runs on ``clk`` (941 ps) and
the configuration ring on ``ring_clk`` (10 ns), asynchronous to the core.
Everything on the track, tau and tile ports is sampled on the rising edge
of ``clk``. The ring ports are sampled on the rising edge of ``ring_clk``.

Numeric formats, the event schedule and the configuration fields are
defined in the plan (doc/plan.rst). This document gives what is seen at
the pins and registers, and the outcome wherever two requests can meet.

Top-level ports
---------------

===================  ===  =====  ==========  ============================================
port                 dir  width  clock       meaning
===================  ===  =====  ==========  ============================================
``clk``              in   1                  core clock
``rst_n``            in   1      async       core reset, active low
``trk_a_valid``      in   1      ``clk``     stream A carries a track this cycle
``trk_a_last``       in   1      ``clk``     stream A marks the end of the event
``trk_a_data``       in   64     ``clk``     stream A track word
``trk_b_valid``      in   1      ``clk``     stream B carries a track this cycle
``trk_b_last``       in   1      ``clk``     stream B marks the end of the event
``trk_b_data``       in   64     ``clk``     stream B track word
``tau_valid``        out  1      ``clk``     a tau list entry is on ``tau_data``
``tau_last``         out  1      ``clk``     the twelfth entry of a list
``tau_data``         out  64     ``clk``     tau candidate word, or the null word
``ring_clk``         in   1                  configuration ring clock
``ring_rst_n``       in   1      async       ring reset, active low
``ring_shift``       in   1      ring_clk    shift the ring register by one bit
``ring_update``      in   1      ring_clk    copy the ring register to the shadow
``ring_capture``     in   1      ring_clk    load the status word into the ring register
``ring_data_in``     in   1      ring_clk    serial data into the ring register
``ring_data_out``    out  1      ring_clk    serial data out of the ring register
``ring_busy``        out  1      ring_clk    an update would be refused now
``scan_en``          in   1                  scan shift enable
``scan_mode``        in   1                  test mode: clock gates open, resets held off
``scan_in``          in   5                  scan chain inputs
``scan_out``         out  5                  scan chain outputs
===================  ===  =====  ==========  ============================================

Chains 0 to 3 are on ``clk`` and run through the top's core registers and
through the matching chain of every tile, in spine order. Chain 4 is on
``ring_clk``. In the RTL the tiles' chains are joined in spine order and
``scan_out`` is driven low. The flow stitches the top's own ``clk`` flops
after ``u_tile_11`` and the ``ring_clk`` flops into chain 4, and drives
``scan_out``. Chains 0 to 4 hold 13,446, 13,445, 13,445, 13,445 and
474 flops (plan, Test).

Track word
~~~~~~~~~~

=========  =======  =============================================
bits       field    format
=========  =======  =============================================
[14:0]     pT       unsigned, 1/32 GeV
[26:15]    phi      unsigned, global, 2 pi/4096 per LSB
[38:27]    eta      signed, 2 pi/4096 per LSB
[48:39]    z0       signed, 1 LSB
[49]       charge   0 for +1, 1 for -1
[53:50]    quality  unsigned, stored; bit 53 gates seeding under the cut
[63:54]    zero     ignored on input
=========  =======  =============================================

The sector of a track is phi[11:9] (word bits [26:24]). Sectors 0 to 3
belong on stream A and sectors 4 to 7 on stream B.

Track streams
~~~~~~~~~~~~~

A track is accepted in a cycle in which ``trk_x_valid`` is high. The
``trk_x_last`` flag counts whatever ``trk_x_valid`` is: a stream with no
track in an event still marks the end of the event with ``last`` and
``valid`` low. When ``last`` and ``valid`` are both high, the track in
that cycle is the last track of the event.

An event is good when both streams assert ``last`` in the same cycle T,
and T is at least 64 cycles after the previous aligned ``last`` (the
resynchronizing ``last`` included). The outcomes are:

==============================================  ===================================================
case                                            outcome
==============================================  ===================================================
aligned ``last``, 64 or more cycles after the   the event is good and gets a list, if it was
previous one                                    accepted while a valid configuration was held
aligned ``last`` less than 64 cycles after the  the event is bad: its tracks are dropped and
previous one                                    counted, no list; the input resynchronizes
``last`` on one stream only                     the event is bad, as above
track beyond 16 in its sector                   the track is dropped and counted; the event stays good
track on the wrong stream                       the track is dropped and counted; the event stays good
no valid configuration copy                     the event is dropped and counted; the input resynchronizes
==============================================  ===================================================

While the input resynchronizes, every track is dropped and counted, up to
and including the next aligned ``last``, and that ``last`` produces no
list. The next event after it is the first good one. The next aligned
``last`` ends resynchronization whatever its spacing, and is not counted
in ``bad_events``. A one-sided ``last`` adds to ``bad_events`` while the
input resynchronizes too. The input enters
resynchronization when the core reset is released, on a bad ``last``,
and in every cycle with no valid configuration copy. So an event is never
processed from part of its frame.

Tau list
~~~~~~~~

For every good event the top sends exactly twelve entries on twelve
consecutive cycles, with ``tau_valid`` high in each and ``tau_last`` high
with the twelfth. Entry k belongs to the seed of rank k (rank 0 has the
highest pT). An entry whose seed is absent, found no candidate, or was
dropped by the overlap arbiter is the null word, 64'h0, with
``tau_valid`` high. A real candidate always has bit 63 set, so the null
word can't be mistaken for one. Between lists ``tau_valid``,
``tau_last`` and ``tau_data`` are low.

A receiver samples the twelfth entry, with ``tau_last`` high, on the
``clk`` edge exactly L(n) edges after the edge that sampled the aligned
``last`` at T, where L(n) = 104 + 2(n-1) + (n-1)(n-2)/2 and n is
``CONE_DEPTH`` (139 at n = 8, 158 at n = 10). Lists leave in event
order, at least 64 cycles apart.

Candidate word
~~~~~~~~~~~~~~

=========  ==========  ==========================================================
bits       field       meaning
=========  ==========  ==========================================================
[63]       found       1 for a candidate; 0 only in the null word
[62]       charge      1 if the triplet's total charge is -1
[61:58]    j           second neighbour slot of the triplet
[57:54]    i           first neighbour slot of the triplet (i < j)
[53:38]    iso         annulus isolation sum, unsigned, 1/32 GeV, saturating
[37:16]    pt2         triplet pT^2 [31:10], 1 GeV^2 per LSB
[15:0]     m2          min(m^2 >> 4, 65535), 1/64 GeV^2 per LSB
=========  ==========  ==========================================================

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring register is ``RING_BITS`` = 208 bits long. On a ``ring_clk``
edge with ``ring_shift`` high it shifts right: ``ring_data_in`` enters bit
207 and bit 0 leaves on ``ring_data_out``, which always shows bit 0. A
host writes a configuration by shifting 208 bits, bit 0 first, and then
asserting ``ring_update`` for one cycle. A ring reset clears the ring
register.

The ring inputs are registered at their pins, so each control acts on
the ring register one ``ring_clk`` edge after the edge that samples it.
One edge does at most one of them: ``ring_capture`` wins over
``ring_update``, which wins over ``ring_shift``. ``ring_busy`` is the
exception: it rises on the edge that samples an accepted
``ring_update``, so a host never sees it low while an update is on its
way through the port register. An update is judged against
``ring_busy`` as shown on the edge that samples it.

==========================================  ===========================================================
request                                     outcome
==========================================  ===========================================================
``ring_update`` with ``ring_busy`` low      the ring register is copied to the shadow, the shadow is
                                            marked valid, and a transfer to the core starts;
                                            ``ring_busy`` rises on the edge that samples the
                                            update
``ring_update`` with ``ring_busy`` high     ignored; the status flag ``update_lost`` is set
``ring_capture``                            the status word is loaded into the ring register and
                                            ``update_lost`` is cleared
``ring_shift``                              one bit shifted
any control while ``ring_rst_n`` is low     ignored
==========================================  ===========================================================

``ring_busy`` is high while a transfer is pending (from ``ring_update``
until the core has taken the data and the handshake has returned to
idle), while the ring is in reset, and after the ring reset is released
for at least 4 ``ring_clk`` cycles, until the core's acknowledge is seen
low and a status word has arrived from the core. A host must wait for
``ring_busy`` low before an update; an update that does not is lost, and
the flag says so.

The configuration fields in the ring register are:

===========  ====================  ======================================================
bits         field                 use
===========  ====================  ======================================================
[14:0]       ``seed_pt_min``       a track is a seed candidate if pT >= this
[32:15]      ``cone_r2``           neighbour if dR^2 <= this and the z window holds
[50:33]      ``annulus_r2``        isolation if cone_r2 < dR^2 <= this and the z window holds
[60:51]      ``dz_max``            z window: abs(z0 - z0 of the seed) <= this
[78:61]      ``overlap_r2``        arbiter: seeds are near if dR^2 <= this
[110:79]     ``m2_min``            m^2 window, low end (inclusive)
[142:111]    ``m2_max``            m^2 window, high end (inclusive)
[174:143]    ``pt2_min``           pT^2 window, low end (inclusive)
[206:175]    ``pt2_max``           pT^2 window, high end (inclusive)
[207]        ``seed_quality_cut``  seed candidates need quality >= 8 if 1 (new in 1.1)
===========  ====================  ======================================================

Bit 207 is ``seed_quality_cut``. It was reserved and written as 0 up to
release 1.0, and with it at 0 every output is that of 1.0. While it is 1
in the copy that an event is tagged with, a track is a seed candidate
only if pT >= ``seed_pt_min`` and bit 53 of its word is 1 (quality 8 or
more). Neighbours and isolation take every stored track as before. Like
bits 0 to 206, the shadow takes bit 207 only on an accepted update, so a
capture, which clears ring bits [207:35], leaves the cut in the shadow,
and a reload after a core reset carries it.

The status word loaded by ``ring_capture`` is:

===========  ==========================  ====================================================
bits         field                       meaning
===========  ==========================  ====================================================
[15:0]       ``dropped_tracks``          tracks dropped for any reason, saturating
[23:16]      ``bad_events``              events with an early or one-sided ``last``, saturating
[31:24]      ``unconfigured_events``     aligned ``last`` seen with no valid configuration,
                                         saturating
[32]         ``config_valid``            the core holds a valid current copy
[33]         ``update_lost``             an update came while ``ring_busy`` was high;
                                         cleared by ``ring_capture`` and by the ring reset,
                                         kept through a core reset
[34]         ``current_copy``            which of the two core copies is current
[207:35]     zero
===========  ==========================  ====================================================

The counters are cleared only by the core reset. The status reaches the
ring side by its own handshake and is at most 12 ``ring_clk`` cycles old
when captured. That handshake is reset by the ring reset alone, so
status words keep arriving during a core reset, with the counters and
flags at their reset values. After a ring reset, until a new word
arrives, a capture reads the last word received before that reset, so
a capture in the first cycle after a ring reset reads the core's status
and not zeros. Until the first status word after power-up has arrived,
which ``ring_busy`` falling shows, a capture reads undefined bits. The
core's reload request after a core reset travels in the same status
word.

Transfers, copies and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core holds two configuration copies. A frame is tagged with the copy
that is current in its first cycle with a track word (``valid`` high on
either stream), or in the cycle of its aligned ``last`` if it has no
track word, and the sorter, the tiles and the arbiter all use the tagged
copy. A frame holds no copy before it is tagged, so streams that stop
after an aligned ``last`` never hold up an update. A transfer from the
ring is written into the copy that is not current, once no event in
flight is tagged with it; the written copy then becomes current, and the
core acknowledges.

==================================================  ====================================================
case                                                outcome
==================================================  ====================================================
transfer arrives while the older copy is in use     the request waits; events in flight keep their copy
transfer becomes current                            events tagged before keep the old copy whole; a
                                                    frame that is not yet tagged takes the new one
ring reset alone, no transfer pending               the core keeps running on its current copy; the
                                                    shadow's valid flag is cleared
ring reset alone, transfer pending                  the shadow data is never reset or changed until the
                                                    core has seen the request low, so the core either
                                                    takes the whole update or none of it; the core keeps
                                                    its current copy in the second case
core reset alone                                    both copies become invalid, events are dropped and
                                                    counted, and the core asks the ring for the shadow,
                                                    which it can do while ``rst_n`` is still low; a
                                                    valid shadow is sent and becomes current; an
                                                    invalid one is answered as none, ``ring_busy`` falls,
                                                    and the core keeps dropping until an update;
                                                    ``ring_busy`` falls within 24 ``ring_clk`` cycles of
                                                    the release of ``rst_n``, and aligned ``last`` flags
                                                    before then count as unconfigured
core reset during a transfer                        the transfer is abandoned by the core; the shadow,
                                                    which holds that update, is what the reload brings,
                                                    so the newest update is the one restored
both resets together                                no valid copy and no valid shadow, whatever the
                                                    ring held before and in whichever order the resets
                                                    end; a pending update is dropped, and events are
                                                    dropped and counted until an update
==================================================  ====================================================

No port accepts a transfer while the logic behind it is in reset: during
the core reset ``tau_valid`` is low and tracks are ignored, and during
the ring reset the ring ignores its controls and ``ring_busy`` is high.
The ring's transfer request falls, and the ring stops taking status
words, as soon as ``ring_rst_n`` is asserted, before any ``ring_clk``
edge. The core's synchronizer still shows the request for two ``clk``
cycles, in which the core can take a pending transfer whole. It never
takes one after them.
The first cycle after either reset ends is an ordinary cycle.

Event buffer
~~~~~~~~~~~~

Each sector has one ``ttf_sram_128x64`` with eight event slots of 16
words. The address is {slot[2:0], index[3:0]}. An event is written into
slot s while the replay reads slot s-1. A slot is reused every eight
events, and since replay ends 75 cycles after T, a slot is never written
while it is read. Every word of a slot is either written during the event
or read as empty: the replay sends slots beyond a sector's track count
with their valid bit low, from a per-sector count kept beside the
memory, so stale words of an older event are never replayed as tracks.

The wrapper ``ttf_sram_128x64`` has one write port and one read port.

==============  ====  ==================================================================
pin             dir   meaning
==============  ====  ==================================================================
``clk``         in    both ports' clock
``write``       in    write ``wdata`` to ``waddr`` on this edge
``waddr``       in    7-bit write address
``wdata``       in    64-bit write data; the whole word is replaced
``read``        in    read ``raddr`` on this edge
``raddr``       in    7-bit read address
``rdata``       out   the word read on the previous edge with ``read`` high; held otherwise
==============  ====  ==================================================================

A read and a write of the same address on one edge return the old word.
The design never does this, since the slots differ.

Seed tile ports
---------------

Every data input and output is registered inside the tile next to its
pin. ``rst_n`` is synchronous, from the top's reset pipeline.

==================  ===  =====  ============================================================
port                dir  width  meaning
==================  ===  =====  ============================================================
``clk``             in   1      core clock
``rst_n``           in   1      synchronous reset, active low; clears ``cand_data`` to the
                                null word; a ``cand_valid`` pulse can still follow for an
                                event replayed before the reset, with undefined data, which
                                the top ignores, since its arbiter resolves only a queued
                                event and the core reset reaches the tiles and the arbiter
                                together
``tile_index``      in   4      the seed rank this tile takes, 0 to 11, tied by the top
``seed_valid``      in   2      lane k carries a seed this cycle
``seed_rank``       in   8      {rank of lane 1, rank of lane 0}, 4 bits each
``seed_data``       in   128    {lane 1, lane 0}; each lane {3'b0, address[6:0], 4'b0, track[49:0]}
``replay_valid``    in   2      {lane B, lane A} track valid
``replay_first``    in   1      first pair of an event's replay
``replay_last``     in   1      last pair of an event's replay
``replay_data``     in   128    {lane B, lane A}; each lane {14'b0, track[49:0]}
``cfg_cone_r2``     in   18     event's cone radius squared
``cfg_annulus_r2``  in   18     event's annulus radius squared
``cfg_dz_max``      in   10     event's z window
``cfg_m2_min``      in   32     event's m^2 window, low end
``cfg_m2_max``      in   32     event's m^2 window, high end
``cfg_pt2_min``     in   32     event's pT^2 window, low end
``cfg_pt2_max``     in   32     event's pT^2 window, high end
``cand_valid``      out  1      one pulse per event: ``cand_data`` holds the tile's result
``cand_data``       out  64     candidate word, or the null word
``scan_en``         in   1      scan shift enable
``scan_mode``       in   1      test mode
``scan_in``         in   4      scan chain inputs
``scan_out``        out  4      scan chain outputs
==================  ===  =====  ============================================================

Here track[49:0] is bits [49:0] of the track word (pT, phi, eta, z0 and
charge), which is all that the tile reads of a track. The top ties the
quality and zero fields of the seed and replay words low at every tile,
as it ties ``tile_index`` to the tile's rank, so each such pin costs a
tie cell and no spine register or wire. The spine carries 57 bits a seed
lane and 50 bits a replay lane, while the event buffer keeps whole
64-bit track words.

================  ==============================================
tile pin          bits tied low by the top
================  ==============================================
``seed_data``     [127:125], [117:114], [63:61], [53:50]
``replay_data``   [127:114], [63:50]
================  ==============================================

Seed bus
~~~~~~~~

For each good event the seed bus runs for six cycles. In cycle k it
carries rank 2k on lane 0 and rank 2k+1 on lane 1, with ``seed_valid``
low for a rank that has no seed. A tile loads the lane whose rank equals
its ``tile_index`` into its next-seed register, valid bit included, so an
absent seed clears it. The seed bus of event N+1 can run while the tile
still gathers event N: the next-seed register is moved to the working
seed register with ``replay_first``. The seed bus of event N+1 may run
in any cycle after ``replay_first`` of event N and must end at least one
cycle before ``replay_first`` of event N+1.

The seed's address is {sector[2:0], index[3:0]}. A seed in sector s and
slot index x is replayed on lane A at pair 16s + x for s < 4, and on lane
B at pair 16(s-4) + x for s >= 4. The tile skips that one track.

Replay bus
~~~~~~~~~~

For each good event the replay runs for exactly 64 cycles. Pair p
(0 to 63) carries sector p/16 index p mod 16 on lane A and sector
4 + p/16 index p mod 16 on lane B. ``replay_first`` is high with pair 0
and ``replay_last`` with pair 63. The ``cfg_*`` inputs carry the event's
configuration in the cycle of ``replay_first``, and the tile latches them
then. They are ignored in other cycles.

Candidate output
~~~~~~~~~~~~~~~~

Every tile pulses ``cand_valid`` once per replayed event, exactly
TILE_LATENCY(n) = 77 + 2(n-1) + (n-1)(n-2)/2 cycles after ``replay_first``
at its pin (112 at n = 8, 131 at n = 10), whether or not it has a seed.
All tiles pulse in the same cycle. ``cand_data`` is the null word when the
tile has no seed or no passing triplet. Between pulses ``cand_data`` is
held.

Timing budgets
--------------

============================  =========================================================
interface                     budget in ``func``
============================  =========================================================
track inputs                  376 ps input delay from the mean clock arrival
tau outputs                   470 ps output delay from the mean clock arrival
ring inputs and outputs       4 ns each way, on ``ring_clk``
ring to core crossing         set_max_delay 941 ps, no hold check
tile inputs                   50% of the period after the clock (470.5 ps)
tile outputs                  due 50% of the period before the clock (470.5 ps)
============================  =========================================================

In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``scan_mode`` are 1,
and every port has 4 ns each way.
