r16: status assertion and tile clock pins, release 1.3
======================================================

Two faults of release 1.2 (r15) were mended. The status-word assertion
in ``ttf_top`` failed on a short ring reset while the ring could not
sample, and the registers that face ``u_tile_10`` were 25.9 ps after its
clock pin plus insertion at SS, against the plan's 20 ps. The RTL change
is in the assertion, which synthesis removes, so synthesis wrote the
same netlist as r15 (md5 d7534ca7...) and every stage up to routing kept
r15's results (same inputs). The ECO stage ran again with a new step
that chooses the tiles' clock drivers. The tile is unchanged.

Status assertion
----------------

The assertion's window opened when the raw ``status_acknowledge`` fell
while the core's request was high, and closed only on the core's copy
of the ring reset. A ``ring_rst_n`` pulse with no ``ring_clk`` edge in it
leaves the ring's acknowledge high until the ring's first edge in
reset, after the core's side has left its reset. The core then sees the
old acknowledge, drops its request and loads a new word, while the
ring's synchronized reset is still low and the ring cannot sample. The
window now opens and stays open only while the ring's synchronized
reset is high (10297ce). The handshake is unchanged, and synthesis
removes the assertion with its two registers.

The bench run ``ring_reset`` (written by a helper that did not write the
RTL) gained twelve pulses of 1.6 ns, released 3.8 to 2.0 ns before the
next ``ring_clk`` edge in steps of 0.16 ns, placed over every cycle of
the six-cycle status round from the edge on which ``ring_busy`` fell,
with a wrong-stream track every second cycle so that ``dropped_tracks``
moves. Every capture as ``ring_busy`` falls is checked whole, with its
age, and an update with its lists follows. On release 1.2's RTL (the
rest of the tree as at 10297ce)::

  FAIL test=ring_reset,case=resets                0.43 s
  [22111000] %Error: ttf_top.sv:754: Assertion failed in ttf_top_tb.dut: status word changed while the ring may sample it

The other eleven runs pass there. On the mended RTL all twelve pass
(6.6 s in all, ``ring_reset`` 0.88 s). A probe build of the bench that
read inside the design showed the acknowledge high at steps 3, 4, 5, 9,
10 and 11 (counted from 0), and the old assertion firing at steps 3 to
5 (released 3.3 to 3.0 ns before the edge). At 2.0 to 2.4 ns the ring's first edge in
reset came before the core's synchronizer could show the old
acknowledge. The delivered bench cannot show from the ports that a
pulse fell in the acknowledge-high phase, so its reach rests on the
status round and on ``ring_busy`` falling a fixed time after a ring
reset, which the interface does not promise.

Tile clock pins
---------------

The clock tree is built by the same script as in r13, and the tree
builder's estimates agree: the tile pins plus insertion were 562.5 to
569.2 ps at SS in r13 and 562.8 to 569.5 ps in r15 (6_cts_balance.rpt).
The difference comes from routing. Read on each routed top with its own
extraction (8_route.odb and 8_route.spef, one corner a session), the
upper levels of the tree moved by up to 9 ps at SS between r13 and r15
(arrival at each buffer's input, ps)::

  buffer            r13     r15
  clock_tree_0_1    218.2   215.6
  clock_tree_00_1   304.9   300.0     feeds the drivers of u_tile_10 and u_tile_11
  clock_tree_01_1   305.6   302.9     feeds the drivers of u_tile_8 and u_tile_9
  clock_tree_10_1   299.3   307.7
  clock_tree_101_1  348.1   357.2

``u_tile_10``'s pin plus insertion came 4.9 ps earlier than in r13
(569.8 against 574.7 ps), while its facing registers came 3.0 ps
earlier (594.0 against 597.0 ps), so the figure went from 22.3 to
24.2 ps once routed. 301 of its 308 facing registers are
``u_spine_west`` outputs and ``u_collect`` inputs on the taps of the
next two columns, which aim at the latest tile and not at this one. The
ECO stage, which routes every wire again, took it to 25.9 ps (r13's
ECO stage left it at 22.5).

Since routing decides these arrivals, the ECO stage now chooses each
tile's clock driver on the extracted wires of the routed top, before
its timing repair (flow/top/eco.tcl). The candidates are BUFx6f to
BUFx24 in each Vt, or a BUFx2 to BUFx4 ahead of a BUFx24, and each tile
takes the one that minimizes the larger of its facing registers' mean
offsets at SS and FF, if that gains a picosecond. The driver keeps its
input pin, so the long net above it keeps its extracted parasitics while
the candidates are timed (a buffer added ahead of it dropped that net's
annotation in a probe, and moved the next tile's pin by 2.7 ps). Tiles
are taken in name order, each timed with the drivers already chosen,
since a smaller driver lightens the net that also feeds the register
taps of its column. From 8_eco.rpt (facing registers minus pin plus
insertion, ps)::

  tile             SS       FF   first stage            second stage               SS       FF
  u_tile_0       10.9     -7.8   BUFx8_ASAP7_75t_R      -                         7.7     -7.5
  u_tile_4       11.1    -13.5   BUFx12f_ASAP7_75t_R    -                         9.6    -12.2
  u_tile_10      24.2     -3.9   BUFx8_ASAP7_75t_R      -                        11.3     -8.4
  u_tile_11      14.2     -9.3   BUFx16f_ASAP7_75t_R    -                        11.6     -8.8

All twelve drivers became RVT buffers (BUFx6f to BUFx16f), whose delay
grows more from FF to SS than LVT's, which is what the tiles need. No
delay buffer was chosen.

The new own check ``make check-tile-pins`` (flow/checks/tile_pins.tcl)
measures each tile on sign-off's parasitics, one corner a session, and
fails if any clock net lacks parasitics. On release 1.2's database
(r15, its sign-off SPEF)::

  u_tile_10     568.2    594.1    579.7    599.2       26.0
  FAIL tile-pins-SS: SS: facing registers of u_tile_10 26.0 ps from its clock pin plus insertion (mean), at most 20.0 ps
  PASS tile-pins-FF: FF: facing registers of u_tile_5 -13.7 ps from its clock pin plus insertion (mean), at most 20.0 ps

On r16::

  tile          pin+I     mean earliest   latest   mean-pin      (SS)
  u_tile_2      583.9    593.6    585.5    599.7        9.8
  u_tile_10     580.0    591.2    579.8    597.2       11.2
  u_tile_11     571.3    582.2    581.2    583.2       10.9
  PASS tile-pins-SS: SS: facing registers of u_tile_10 11.2 ps from its clock pin plus insertion (mean), at most 20.0 ps
  PASS tile-pins-FF: FF: facing registers of u_tile_4 -12.7 ps from its clock pin plus insertion (mean), at most 20.0 ps

The means are 6.8 to 11.2 ps after the pins at SS and 8.0 to 12.7 ps
before them at FF, against 8.5 to 25.9 and 2.0 to 13.7 in r15. Single
registers are within 17.2 ps of their pin at SS (``u_tile_10``) and
21.3 ps at FF (``u_tile_2``), against 31.0 ps at SS in r15; the plan's
target is on the mean. Its bad input, a limit of 5 ps, fails with its
message.

Layout
------

``make top-final`` at 8 threads: synthesis 35 s (same netlist), the
stages up to routing kept, ECO stage 1,182 s, final, GDS and reports as
before. The ECO stage resized 13 cells (the twelve drivers and one
repair), added none and changed 19 nets, and routed every signal wire
again with 0 violations. The flow's own timing of the top (setup at SS,
hold at FF):

======================  ==========================  ==========================
stage                   r15                         r16
======================  ==========================  ==========================
routed, before ECO      setup -3.2 ps, hold +3.8    the same database
ECO stage, extracted    setup +5.2 ps, hold +4.6    setup +7.0 ps, hold +7.1
======================  ==========================  ==========================

Placed cells 40,101 (r15's ECO stage added three hold buffers). After
editing eco.tcl's comments and report, the stage ran again twice from
the same routed database and wrote the same database (final.def md5
b5bdf858...).

Sign-off
--------

The first whole run of the top (``-j 8 --record``, 02:03 to 02:44 UTC)
passed every check but ``levels``, since the tile's whole run of r15
predated the change of rtl/ttf_top.sv, which the tile's bench reads::

  fail ttf_tile: build/signoff/ttf_tile/report.json says PASS, but changed since: rtl/ttf_top.sv
  SIGNOFF FAIL ttf_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The tile's whole run was made again (``-j 8``, 02:52 to 03:08), then the
top's whole run and its ``--release`` run side by side at ``-j 7``, the
latter with its own ``--out`` (03:08 to 03:55), and the tile's
``--release`` at ``-j 2`` with its own ``--out``::

  SIGNOFF PASS ttf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS ttf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ttf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ttf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lines are the tile's whole run, the top's whole run, and the
``--release`` runs of the top and the tile. The release reports carry
"release": true, and ``record`` passes at both levels against
runs/signoff.csv (the top's rows as its whole run wrote them, the
tile's as r15's wrote them).

======================  ============================  ============================
figure                  r15 (release 1.2)             r16 (release 1.3)
======================  ============================  ============================
setup at SS             +5.2 ps                       +7.0 ps (u_sorter)
hold at FF              +4.6 ps                       +7.1 ps (u_arbiter, scan input)
hold at TT              +13.9 ps                      +12.9 ps
recovery at SS          +346.7 ps                     +346.4 ps
static IR, VDD / VSS    1.42% / 1.13%                 1.42% / 1.13%
power at TT             167.93 mW                     167.65 mW
tile power at TT        7.838 mW                      7.823 mW
clk port skew at SS     19.2 ps                       18.9 ps
wire length             504,148 um                    504,083 um
mutants caught          29 of 30, 20 of 20            29 of 30, 20 of 20
coverage                100% (1,435 / 833)            100% (1,435 / 833)
drc                     2,146 s, 0 judged markers     2,793 s, 0 judged markers
======================  ============================  ============================

equiv proves 6,605 registers against the synthesized netlist and rtl
6,610 against the RTL, as in r15. The tile's power reads 7.823 mW
against 7.838 mW in r15 with the same layout and the same ``workload``
run (16,055 ns); its activity comes from the top's bench, which
changed, and the top's figure counts each tile at that value. The
cause of the 0.2% was not looked into. The drc time grew because two
runs shared the machine.

Own scripts
-----------

``make signoff-scripts`` (2 threads) on the r16 build:

====================  ======  ===============================================================
script                result  figure
====================  ======  ===============================================================
scan shift, tile      PASS    4 chains of 993 flops, 3,053 cycles
scan shift, top       PASS    13,446 / 13,445 / 13,445 / 13,445 / 474 flops, 40,412 cycles
four-state reset      PASS    no unknown control output over 2,792 core and 268 ring cycles
flat timing func SS   PASS    setup +7.0 ps, hold +14.5 ps
flat timing func FF   PASS    hold +7.1 ps
flat timing shift     PASS    SS setup +341.4 ps, FF hold +7.8 ps
utilization           PASS    62.1%
channels              PASS    4.00 um
SLVT                  PASS    tile 18.1%, top 15.5% (6,224 of 40,101 cells)
slice                 PASS    1,224 registers within 2 rows
IR sum                PASS    VDD 0.34 + 1.42 = 1.77%, VSS 0.36 + 1.13 = 1.49%
list tag              PASS    proved by pdr
tile store            PASS    proved under the replay bus rule
tile pins SS          PASS    u_tile_10 +11.2 ps, at most 20 ps
tile pins FF          PASS    u_tile_4 -12.7 ps, at most 20 ps
====================  ======  ===============================================================

``make check-faults-scripts``: all 16 bad inputs fail with their own
messages, the new one among them::

  fault tile-pins-limit: fails with 'ps from its clock pin plus insertion (mean), at most 5.0 ps' in 36 s

Hand-off and CI
---------------

``make handoff``: PASS, 30 views in build/handoff, the MANIFEST naming
the two whole runs' verdicts (PASS) and the databases they judged; its
commit reads dade0e2-dirty, since this record was being written in
the checkout.

CI (``bash .ci/run``) in a fresh clone of dade0e2 under /work, with an
empty build folder, an empty HOME and a bare environment (``env -i``
with PATH), at 4 threads: 12 passed, 0 failed, in 13 minutes beside the first whole
run.

``duplicates`` finds one repeat that this change adds: the seven lines of
a plain update in bench run ``ring_reset`` stand twice, as the bench's
author wrote them.

What was not run: a build of the top from an empty folder (the stages
up to routing were kept from r15 because their inputs are unchanged,
and the new ECO stage ran three times from the same routed database
with the same result); no chip-level tool has read the views.
