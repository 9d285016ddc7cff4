r07: coverage, the hand-over run and mutant draws
=================================================

Coverage was measured with ``signoff run --only coverage`` on both
levels, over every bench run together. Before this run the uncovered
items were 48 entries of the cosh and sinh tables (eta bins 100 to 124
and 129 to 155, which no case reached) and, at the top only, the
saturation of the ``dropped_tracks`` counter.

Two additions close them:

- A bench run ``handover`` on a new generated case (tests/cases/handover,
  149 good events, seed 7 of model/ttf_gen.c). Three window updates
  alternate between a lower and a higher pT^2 window, with different
  annulus radii. In every event eight ranks have a seed with exactly nine
  cone tracks, where triplet (0, 1) passes only the lower window and
  (7, 8) only the higher, so a tile that cuts any of its last eight
  triplets with the next event's windows sends a word that neither
  configuration gives. The generator checks this with the C model for
  every tile and event. The other four ranks put a seed and two
  neighbours in the eta bins 96 to 127 and -128 to -97, rank 0 stepping
  through every bin.
- The ``status`` run ends by dropping 65,536 tracks and requires
  ``dropped_tracks`` to read exactly 65,535.

==========  ===============  ==============  ==================  =================
level       lines before     lines after     branches before     branches after
==========  ===============  ==============  ==================  =================
ttf_top     96.65% (1385/    100% (1433)     94.10% (781/830)    100% (830)
            1433)
ttf_tile    94.87% (888/     100% (936)      92.52% (594/642)    100% (642)
            936)
==========  ===============  ==============  ==================  =================

No exclusion is used.

Hand-over fault
---------------

The store hand-over of one tile at a time was moved off pair 60 in a
local copy of the RTL. The ``handover`` run fails in all twelve tiles
with the hand-over at pair 28, 44, 52, 56, 57 or 63, and passes at 58 to
62, which the schedule allows. The ``config`` run alone misses 52 to 57.
In seed 4 of the mutant draw, mutant 24 (the hand-over of ``u_tile_11``
moved to pair 52), which survived in r04, is now caught.

Mutant draws
------------

=========  ============  ==============  ==============================================
draw       all           control logic   survivors
=========  ============  ==============  ==============================================
default    29 of 30      20 of 20        ``u_collect.tag_q`` inverted
seed 2     27 of 30      20 of 20        spine ``reset_n_out`` and ``mouth_reset_n``
                                         stuck at 1, a tile's ``square_valid_q`` stuck
                                         at 1
seed 3     29 of 30      19 of 20        a tile's ``partial_valid_q`` stuck at 1, a
                                         tile's ``round_kind_q`` stuck at 1 in the
                                         store write enable
seed 4     26 of 30      17 of 20        see below
=========  ============  ==============  ==============================================

The survivors of the default draw and of seeds 2 and 3 change nothing at
a port, as far as the traces show. ``tag_q`` is argued in r04. A tile is
reinitialized by ``replay_first``, and the reset arbiter ignores pulses in
flight, so a stuck reset release shows only where a list would need a
resynchronizing frame first. The extra cuts after the last triplet carry
slot 9, which is empty at n = 10, so a stuck ``square_valid_q`` never
counts. ``partial_valid_q`` only reloads a hold on idle cycles, and a
wrong kind-0 store write is corrected in the next cycle, before the entry
is read.

Seed 4 left one real gap: ``write_a_q`` stuck at 1 lets a dropped
track, or a word sent with ``valid`` low, in a full stream-A sector
overwrite index 0 of that sector. The other cases send zero words while
``valid`` is low, and a zero word names sector 0. The bench run
``sector_full`` (added after r07) fills three sectors of each stream with
a seed whose best triplet uses the sector's first track, and follows each
with tracks beyond the sixteenth, wrong-stream tracks or words with
``valid`` low. It passes on the RTL and fails 24 of 24 frames on a local
copy with ``write_a_q`` stuck at 1 (18 of 24 with the fault in one sector
only). ``signoff run --only mutants --seed 4`` before and after adding the
run::

  before   all 26 of 30
  after    all 27 of 30, mutant 12 caught, "test=corners,case=sector_full"

Seed 4's other survivors are ``scan_mode`` stuck at 0 on a clock gate's
test pin (seen only in test mode), a tile's ``working_present_q`` stuck
at 1 (with no seed the word is null anyway), and a spine reset release.
Three more were analysed after r07 and change no port value that the
specification fixes:

- the collection chain's ``entry_q`` count with bit 3 of the increment
  inverted runs 1, 10, 3, 12, 5, 14, 7, 0, 9, 2, 11 and reaches 11 after
  exactly ten steps, as the plain count does, and is read nowhere else;
- the enumerator's ``else if (busy_q)`` held true can only clear
  ``busy_q``, which is then already low;
- the status snapshot's load held true gives a ring capture a newer
  snapshot. The specification bounds only the age of the status, so no
  test can tell the two apart in simulation; a word read while it
  changes is a crossing fault, which the RTL bench cannot show.

The whole bench (``signoff --only bench`` at the top, 15 items) took
134 s, against 121 s before; the runs themselves take about 8 s, the rest
is the Verilator build. Each mutant draw took 11 to 16.5 minutes on a
machine loaded with layout runs.

Weaknesses: table values are seen only through the m^2 field
(m^2 >> 4), so a one-bit error in a table entry can stay hidden; the
8-bit ``bad_events`` and ``unconfigured_events`` counters never reach
saturation.
