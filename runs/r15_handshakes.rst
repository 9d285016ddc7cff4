r15: configuration handshakes, release 1.2
==========================================

Three faults of the ring-to-core handshakes of release 1.1 were mended in
the RTL, and the top was built again by a new run, since the changes
touch the input, the configuration core and the ring. Release 1.1's
``seed_quality_cut``, until then an ECO patch on a copy of the sources,
was first taken into the RTL, the C model, the cases and the bench
(afa4053), so that ``make signoff`` builds the released function from
rtl/. The tile is unchanged.

Faults and mends
----------------

Idle streams hold a copy. ``ttf_input`` raised the in-flight count of
the current copy in the first cycle of every frame. With the streams
stopped after an aligned ``last``, the frame opened after it held the
copy X that was current then, with no track in it, until its own
aligned ``last``. An update went into the other copy and made it
current, and the next one, which had to go into X, waited for ever.
A frame is now tagged in its first cycle with a track word on either
stream, or at its aligned ``last`` if it has none, and holds no copy
before (b76b9cd, rtl/ttf_input.sv).

Both resets take an unreset request. ``ttf_config_ring`` drove the
transfer request from its state register, which has a synchronous
reset, and the shadow and its valid flag have none. Until the first
``ring_clk`` edge after ``ring_rst_n`` fell, up to 10 ns, the request and
the flag showed their state from before the reset or from power-up, and
a core released within that window took the shadow as a valid copy.
The request is now gated by the synchronized ring reset, which asserts
without a clock edge (rtl/ttf_config_ring.sv).

A core reset reloads the status word under the ring's sample. The core's
status request and its acknowledge synchronizer shared the core reset,
so a reset cleared the request and reloaded the word on every ``clk``
edge while the ring's synchronizer could still show the request. Both
sides of the status handshake are now reset by the ring reset alone,
the core's through a third ``ttf_reset_sync`` (``u_status_reset_sync``,
``ring_rst_n`` on ``clk``), and the ring stops sampling as soon as its
reset is asserted. During a core reset the words carry the reset values,
so the reload's ``ring_busy`` can rise while ``rst_n`` is low.

Bench
-----

Each fault has a phase in the top bench that fails on 1.1's RTL and
passes on the mended RTL (967a759, b425787). Case 3 cannot tear a word
in a zero-delay simulation, so it is checked by an assertion in
``ttf_top`` that the status word is still from the rise of the core's
request to the ring's acknowledge. Runs on 1.1's RTL, with the
assertion added for case 3::

  FAIL test=config            FAIL cycle 30556: update 8 with the streams idle: ring_busy still high 13 ring cycles after ring_update
  FAIL test=handover          FAIL cycle 19929: update 5 with the streams idle: ring_busy still high 13 ring cycles after ring_update
  FAIL test=midframe          FAIL cycle 9291: update 2 with the streams idle: ring_busy still high 13 ring cycles after ring_update
  FAIL test=core_after_ring   FAIL cycle 7410: frame 26 (T=7252) gave a list, but must give none (no valid configuration)
  FAIL test=core_reset        [17480000] %Error: ttf_top.sv:753: Assertion failed in ttf_top_tb.dut: status word changed while the ring may sample it

Without the assertion, core_reset passes on 1.1 (the port check of the
captured word cannot see a torn word). On the mended RTL all twelve runs
pass in 6.8 s. The new phases:

- config, handover and midframe: two updates with the streams idle
  after the last list, each taken within 12 ring cycles (about 7 to 8
  seen), with status captures showing ``current_copy`` flip and
  ``config_valid`` 1; midframe then resumes traffic and checks the lists
  under the last configuration.
- core_after_ring: a transfer held pending by a frame of the older copy,
  then both resets 0.1, 0.5 and 0.9 ns after a ring edge, ``rst_n`` for
  4 to 5 ``clk`` cycles, so the core leaves its reset about 5 ns before
  the ring's first edge in reset. No list, every aligned ``last``
  counted as unconfigured, ``config_valid`` 0, then lists again after the
  host's update. A 30-cycle ring reset with traffic, captured as
  ``ring_busy`` falls, checks the status age.
- core_reset: twelve core resets swept over 60 ns of the status round
  (a probe build that read inside the design put five of them between
  the core's request and the ring's acknowledge), each followed by a
  capture that must read the word
  from before the reset or the reset values; a reset as soon as an
  update has ended; six resets, one in each phase of the status round,
  40 ns after the edge that takes an update.

Two bounds of the interface are now checked in every run: the status is
at most 12 ring cycles old when captured (10.3 seen after a ring reset,
8.8 in steady running), and ``ring_busy`` falls within 24 ring cycles of
the release of ``rst_n`` after a core reset alone (7 to 23 over the 25
core resets; 23 for a reset 40 ns after an update ended, where the ring
counts ``need`` only from the second status word after that transfer).

The function check (signoff ``--only design,bench,mutants,coverage``)
at 70ca668: lines and branches 100% (1,435 and 833), mutants 29 of 30
and 20 of 20, every draw caught but ``u_collect.tag_q`` inverted, which ``make check-list-tag`` proves
invisible at the ports on the mended RTL. Before the age check the draw
had left ``u_status_reset_sync.sync_q`` stuck at 1; the 30-cycle ring
reset now catches it (dropped_tracks 345 against 603 to 697).

Layout
------

The machine's build folder was empty, so both levels were built from
the committed files in /work/main at the pinned 8 threads
(``make tile-abstract``, then ``make top-final``; layout inputs as in
commit fffe1bc). The tile's DEF equals r13's (md5 23074b6b...), so the
tile is release 1.0's. Stage times (s)::

  tile  synth 59  floorplan to slice 34  global 84  place 18  cts 93  groute 218  route 1773  final and GDS 19
  views abstract SS 27, FF 25, TT 24
  top   synth 38  floorplan and grid 10  place 203  scan 20  cts 231  groute 590  route 1045
        eco 1250  final 40  gds 17  report 143  picture 5

Synthesis gives 26,095 cells (26,268 in r13): the cut's three flops and
gates, the third reset synchronizer and the tagging gates, against one
flop fewer at the input. The flow's own timing of the top (setup at SS,
hold at FF):

======================  ==========================================
stage                   r15
======================  ==========================================
clock tree              setup +2.0 ps, hold +8.4 ps
global route            setup +2.6 ps, hold +13.8 ps, no overflow
routed, before ECO      setup -3.2 ps on 2 endpoints, hold +3.8 ps
ECO stage, extracted    setup +5.2 ps, hold +4.6 ps
======================  ==========================================

In r13 the routed top was at -8.5 ps before its ECO stage and +2.4 ps
after it.

The ECO stage swapped one cell's Vt and added three hold buffers, then
routed every signal wire again with 0 violations. Placed cells 40,104
(SLVT 15.5%); scan chains 13,446, 13,445, 13,445, 13,445 and 474 flops.

Sign-off
--------

``signoff run signoff/ttf_top.toml -j 8 --record`` (22:51 to 23:30 UTC)::

  SIGNOFF PASS ttf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's whole run (``-j 4``): SIGNOFF PASS ttf_tile, 28 passed.
``signoff run --release`` at each level, each with its own ``--out``
under build/signoff_release/ (23:30 to 00:14 UTC, top at ``-j 8``, tile
at ``-j 4``)::

  SIGNOFF PASS ttf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ttf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both reports carry "release": true, and ``record`` passes (18 of 18 and
17 of 17) against runs/signoff.csv as the whole run wrote it.

======================  ============================  ============================
figure                  r13 (release 1.0)             r15 (release 1.2)
======================  ============================  ============================
setup at SS             +2.4 ps                       +5.2 ps (u_sorter)
hold at FF              +4.8 ps                       +4.6 ps (sorter to arbiter)
hold at TT              +9.8 ps                       +13.9 ps
recovery at SS          +346.8 ps                     +346.7 ps
static IR, VDD / VSS    1.42% / 1.11%                 1.42% / 1.13%
IR with the tile        1.77% / 1.47%                 1.77% / 1.49%
power at TT             167.98 mW                     167.93 mW
clk port skew at SS     within 47 ps                  19.2 ps
synthesized cells       26,268                        26,095
wire length             505,534 um                    504,148 um
mutants caught          29 of 30, 20 of 20            29 of 30, 20 of 20
drc                     2,361 s, 0 judged markers     2,146 s, 0 judged markers
======================  ============================  ============================

equiv proves 6,605 registers against the synthesized netlist, and rtl
6,610 against the RTL; the two registers of the status assertion are
removed by synthesis with it. gatesim passes every run from three
random starts and from all ones, on both netlists. crossings needed
one new entry: the synchronized ring reset gating the transfer request
is listed as a reset into the request's ``ttf_sync`` (a synchroniser
entry with ``gated_by`` did not cover it).

Own scripts (``make signoff-scripts``): scan shift through 993 x 4 tile
flops and 13,446/13,445/13,445/13,445/474 top flops, four-state reset,
flat timing func SS +5.2 / +15.8 ps, func FF hold +4.6 ps, shift met,
utilization 62.1%, channels 4.00 um, SLVT 18.1% and 15.5%, slice 1,224
registers within 2 rows, IR sum 1.77% VDD and 1.49% VSS, the list-tag
proof on the mended RTL and the tile-store proof: all pass.

The tile pins against their facing registers (flow report, mean minus
pin plus insertion) are 8.5 to 25.9 ps later at SS, u_tile_10 over the
20 ps target, and 2.0 to 13.7 ps earlier at FF. In r13 they were 6.1 to
22.5 ps and 6.3 to 15.5 ps. The pending row carries the new figures.

Hand-off
--------

``make handoff`` on the same build wrote the 30 views into
build/handoff/ (PASS handoff: 30 views), with MANIFEST naming both whole
runs' verdicts (PASS) and the checksums of the databases they judged.
The MANIFEST's commit reads 47c0973-dirty, since the documents of this
record were still being written in the checkout.

Checks of the scripts and CI
----------------------------

``make check-faults-scripts`` on r15: all 15 bad inputs fail with their
own messages (scan enable tied, listing reset, tight period, renamed
tile, unannotated port, partial tile port, utilization, moved tile,
SLVT, moved slice, IR over the limit, IR of another report, stored tag
inverted, early list closing, early enumerate start).

CI (``bash .ci/run``) in a fresh clone of 47c0973 with an empty build
folder and an empty HOME, at 4 threads: 12 passed, 0 failed, in 17
minutes beside the release runs. ECO 1's three CI steps went with
eco/.

What was not run: a second build from a fresh clone (the build folder
was empty at the start of this run, so every stage ran from the
committed files, but in the working checkout); no chip-level tool has
read the views.
