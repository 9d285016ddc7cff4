Design review
=============

The plan was reviewed by reading, before design work, against the
requirements. The findings below were fixed in the plan. A second
reading of the plan, also without runs, raised cases R1 to R4, which are
settled in the specification. Each row names the test or run that covers
it. Bench runs are the plusargs entries of designs/ttf_top.json; their
results are in runs/.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - An update that lands at an event boundary gives the event an old
       seed threshold with new tile windows, and gives the arbiters of the
       two previous events a new overlap threshold.
     - serious
     - Two core copies; each event is tagged at the first cycle of its
       frame and every unit uses the tagged copy. A transfer is written
       only into a copy that no event in flight uses.
     - Bench run ``config``: every list equals the model's list under
       exactly one configuration, and the change is monotonic.
   * - 2
     - A core reset alone leaves the core on reset values while the ring's
       shadow still holds the configuration.
     - serious
     - The core reset clears both copies' valid flags; the core asks the
       ring for the shadow, and events are dropped and counted until a
       valid copy is held.
     - Bench runs ``core_reset`` and ``ring_reset``, each in mid-traffic
       and mid-transfer, with an access in the first cycle after release,
       and ``status`` for the drop counters.
   * - 3
     - Registering ``scan_en`` and ``scan_mode`` at the pins puts them in a
       chain and breaks shift.
     - serious
     - Clocks, raw resets, ``scan_en`` and ``scan_mode`` are not registered
       and go out on buffer trees.
     - ``shift`` mode timing at both levels (whole ``signoff`` runs, r09
       and r10, shift met); scan shift simulation of the routed tile and
       the routed top, every chain (r10).
   * - 4
     - An early or one-sided ``last`` is not caught; replays overlap, or two
       events merge in one slot.
     - serious
     - The input checks the spacing and the alignment of ``last``; a bad
       event is dropped and counted, and the input resynchronizes.
     - Bench run ``badlast``.
   * - 5
     - At n = 10 the next event's seed and windows reach the tile while the
       previous event still enumerates.
     - serious
     - The enumerator takes its own copies of the seed fields and the cut
       windows at the store hand-over; store entries are 82 bits.
     - Tile test at ``CONE_DEPTH`` = 10 against the model (``make -C tb
       tile10``), events back to back, and bench run ``handover``, whose
       windows change between events that fill every neighbour slot
       (r07).
   * - 6
     - The seeds of ranks 10 and 11 reach the tiles with the first replay
       pair, so pair 0 is compared with the previous seed.
     - serious
     - SRAM reads start at T+8, and the seed bus ends before the first pair.
     - Bench run ``corners``: seeds of ranks 10 and 11 in slot 0 of sectors
       0 and 4.
   * - 7
     - The SRAM's signal pins are all on its west edge; unrotated, no SRAM
       faces the logic.
     - serious
     - Every SRAM is placed MY, with 10 um channels between the columns.
     - Floorplan check in CI (``make check-floorplan``): orientation MY and
       the pin side.
   * - 8
     - The tile clock pin is not balanced with the top's registers; about
       4,900 tile inputs miss fast-corner hold.
     - serious
     - The top's own trunk to the tile clock pins, with the spine registers
       on taps delayed by each tile's measured insertion.
     - Tile pins against their facing registers on the routed top (r10:
       2.5 to 44.4 ps at SS, seven tiles over 20 ps, open); flat timing
       across the hierarchy at SS and FF (r10: hold -1.7 ps at FF behind
       ``u_tile_9``, open).
   * - 9
     - One feed point per 50 um bump gives 1.7 to 2.0% drop, over the top's
       1.5% share.
     - serious
     - Each bump is modelled as points along the M9 straps under its pad,
       with a bump over each SRAM block.
     - ``signoff`` ir at both levels and the IR sum script (r08); the tile
       drops 0.36% (r09), the top 5.27% VDD and 9.35% VSS (r10, open).
   * - 10
     - The tile outline leaves no room for the tree and repair; 60 x 97 um
       ends at 66 to 75%.
     - serious
     - Outline from the scan-flop area times 1.16 to 1.33, over 0.62;
       the routed tile grew by 1.10, so the flow uses 1.11.
     - Utilization check on the placed tile (CI) and the routed tile
       (r08: 55.0% at 1.25; r09: 62.1% at 1.11).
   * - 11
     - The sector was taken from a field that the track word lacks, so
       stream-B tracks read as sector 0 and are dropped.
     - serious
     - The sector is phi[11:9]; the stream-to-sector mapping is part of the
       interface.
     - Bench run ``workload`` (full events) and ``corners`` (tracks on the
       wrong stream, more than 16 in a sector).
   * - 12
     - Saturating each square before the subtraction gives a false m^2 of
       0, which passes a window from 0.
     - minor
     - A negative m^2 is clamped to 0, and a triplet with any saturated
       square fails the cuts.
     - Bench run ``corners``: three tracks at full pT; model self-check.
   * - 13
     - The platform's SRAM model is single-port and ORs writes into the old
       word, so a reused slot replays old OR new data.
     - minor
     - The wrapper's model is the project's own, with the Liberty's pins and
       a write that replaces the word.
     - Every bench run has more than eight events, so slots are reused.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A ring reset while a transfer waits for a free copy clears the
       shadow and the request in one ring edge, while the core's
       synchronizer still shows the request. If the copy frees in that
       window the core loads cleared data.
     - serious
     - The shadow data has no reset and changes only on an accepted
       update, which needs the handshake idle and, after a ring reset,
       4 ring cycles with the acknowledge low. Only control flops are
       reset. The core takes the whole update or none of it.
     - Bench run ``ring_sweep``: the ring reset swept across the cycles
       round the core's capture of a pending transfer.
   * - R2
     - After a ring reset alone and then a core reset alone, the shadow
       holds no configuration; waiting for one keeps ``ring_busy`` high for
       ever, and sending it loads zeros as valid.
     - serious
     - The shadow has a valid flag that travels with each transfer. An
       invalid shadow is answered as none, ``ring_busy`` falls, and the core
       drops events until an update. After a transfer cut by a core reset
       the shadow, which holds that update, is what the reload restores.
     - Bench run ``core_after_ring``.
   * - R3
     - After a core reset, a configuration that becomes valid in mid-frame
       lets the rest of the frame pass as a whole event.
     - serious
     - After a core reset, a bad ``last``, or any cycle without a valid
       copy, every track up to and including the next aligned ``last`` is
       dropped, and that ``last`` gives no list.
     - Bench runs ``midframe`` (configuration made valid in mid-frame
       after a core reset) and ``badlast``.
   * - R4
     - ``last`` with ``valid`` low is undefined, so an event with one empty
       stream looks one-sided; the null tau entry is undefined too.
     - serious
     - ``last`` counts whatever ``valid`` is. Every list has twelve entries
       with ``tau_valid`` high; the null entry is 64'h0, and a real
       candidate always has bit 63 set.
     - Bench run ``corners``: events with one empty stream and with no
       tracks.
