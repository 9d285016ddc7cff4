r13: release 1.0 from a clean checkout
======================================

Release 1.0 was built from a fresh clone of the repository at commit
fba4e92, with build/ empty, by ``make signoff`` at the pinned 8 threads
(started 23:05 UTC). The hand-off views, the new tile-store proof and
the ``--release`` runs followed on commit ca90a11, whose changes from
fba4e92 are the hand-off target, the proof and its bad inputs, a
comment in flow/top/bumps.tcl and a line of the Makefile that includes
the hand-off target. No stage input changed, so every stage of the flow
was kept from the first clone (the same build folder was used).
Release 1.0 is commit bb79e53, which adds this record. It differs from
ca90a11 only in README.rst, doc/ and runs/.

Flow
----

Both levels came out exactly as before: the tile's DEF is that of r09
and r12 (md5 23074b6b...) and the top's that of r12c (md5 9b884f7f...),
and every stage stamp after synthesis equals the kept build's. Stage
times at 8 threads (s)::

  tile  synth 62  floorplan to slice 36  global 84  place 19  cts 98  groute 250  route 2213  final and GDS 24
  views abstract SS 33, FF 29, TT 32
  top   synth 42  floorplan and grid 12  place 220  scan 21  cts 248  groute 489  route 1172
        eco 1295  final 48  gds 17  report 151  picture 5

The flow took 6,600 s in all, 110 minutes. The ECO stage repaired as in r12c (setup
-8.5 to +2.4 ps at SS, 6 cells added) and rerouted in 1,295 s.

Sign-off
--------

``make signoff`` then ran the whole ``signoff`` runs at ``-j 8``::

  SIGNOFF PASS ttf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS ttf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 531 s, the top's about 41 minutes (drc 2,361 s). The figures
equal r12's and r12c's within the record's 2% (the ``record`` check
passes at both levels):

======================  ============================  ============================
figure                  tile                          top
======================  ============================  ============================
setup at SS             +20.8 ps                      +2.4 ps
hold at FF              +10.8 ps                      +4.8 ps (+9.8 ps at TT)
shift, setup and hold   met                           recovery +346.8 ps, hold
                                                      +4.8 ps at FF
static IR, VDD / VSS    0.34% / 0.36% (0.5%)          1.42% / 1.11% (1.5%)
power at TT             7.84 mW                       167.98 mW
die                     6,966.4 um^2                  115,488 um^2
cells                   26,123 synthesized            26,268 synthesized, 39,973
                                                      placed
mutants caught          29 of 30, 19 of 20            29 of 30, 20 of 20
======================  ============================  ============================

``signoff run --release`` at each level, in a second clone at ca90a11
reading the same build folder, with its own ``--out``::

  SIGNOFF PASS ttf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS ttf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true``. The tile's release run took 16
minutes at ``-j 4``. The top's was first started at ``-j 3`` beside the
tile's and the whole runs, and was at 238 of 245 DRC windows after 95
minutes when a second one at ``-j 11``, started once the cores were
free, passed in 30 minutes. The first was then stopped, so its verdict
is not on record. The top's release run read the tile's power from the
tile's whole run (``u_tile_0`` at 7.84 mW in the IR script), not from a
tile run in progress. The figures equal the whole run's, and the
``record`` check passes at both levels.

Own scripts
-----------

``make signoff-scripts``, the last step of ``make signoff``, on commit
fba4e92, and ``make check-tile-store`` on ca90a11:

===================  ======  =====================================================================
script               result  figure
===================  ======  =====================================================================
scan shift, tile     PASS    4 chains of 993 flops, walking 1 and random sequence, 3,053 cycles
scan shift, top      PASS    5 chains of 13,445 / 13,445 / 13,445 / 13,445 / 473 flops, 40,409 cycles
four-state reset     PASS    no unknown control output over 2,824 core and 272 ring cycles
flat timing func SS  PASS    setup +2.4 ps, hold +15.3 ps
flat timing func FF  PASS    setup +200.6 ps, hold +4.8 ps
flat timing shift    PASS    SS setup +348.7, hold +20.3 ps; FF setup +560.1, hold +7.0 ps
utilization          PASS    62.1% (4,098.6 of 6,600.5 um^2), target 62% +/- 0.5
channels             PASS    4.00 um, at most 10 um
SLVT share           PASS    tile 18.1%, top 15.4%, at most 32%
slice placement      PASS    1,224 registers within 2 rows, setup +20.8 ps, hold +10.8 ps
IR sum               PASS    VDD 0.34 + 1.42 = 1.77%, VSS 0.36 + 1.11 = 1.47%, at most 2.0%
list tag mutant      PASS    no output changes under the tau port rule (pdr)
tile store mutants   PASS    both survivors reach no counted triplet under the replay bus rule (pdr)
===================  ======  =====================================================================

The tile pins against their facing registers, from the flow's report on
the routed top, are those of r12c (6.1 to 22.5 ps after the pins at SS,
6.3 to 15.5 ps before them at FF), so ``tile_pin_skew`` stays in
signoff/pending.

Surviving mutants
-----------------

The tile's whole run draws mutants on the tile's bench, and two of its
30 plus 20 survive. Neither changes the tile's ports under the tile's
specification, and flow/checks/tile_store.sh (``make check-tile-store``)
now proves both with SymbiYosys:

- Survivor 1 (draw ``all``) puts the clock gate of bank 0, slot 4 of
  the gather on the inverted clock. The slot then takes the same value,
  under the same enable, half a cycle early. Its only reader is the
  four-vector unit's operand register, which a bank reads only after its
  list has closed, and a bank is written again only two replays later.
  The proof shows that a slot on the inverted clock equals the plain slot
  at every rising edge outside a cycle with its gate enabled, and that,
  under the replay bus rule (64 pairs, ``replay_last`` on pair 63, no
  overlap), no neighbour slot of either bank is read in a cycle in which
  its gate is enabled, with list closings at least 64 cycles apart.
- Survivor 104 (draw ``control``) drops the valid and kind terms of the
  store's write enable, which reaches only entry 7 in the mutated
  netlist. The extra write comes in slot 7's kind-0 cycle, and the right
  value replaces it one cycle later, two cycles before triplet (0, 7)
  first reads it. The proof, on the unit, the enumerator and a real and
  a mutated store with closings 64 or more cycles apart, shows that every
  counted triplet gets the same operands from both.

Each proof has a cover that reaches a write and a later read (steps 153
and 45), and fails without its rule (steps 11 and 45). Two RTL edits make
it fail with its own message, a list closing one cycle early and the
enumeration starting two cycles early (``make check-faults-scripts``).
Left as assumptions: a core reset ends the replay in flight at the
tile, and ``scan_mode`` is 0. The mass unit and best hold are argued,
not proved, to use their inputs only with their valid flags, and the
second proof works on one data bit of the store, since every store bit
shares the enable and the select. The mutants run still lists both, as
its own equivalence proof has free inputs.

The top's one survivor (``u_collect.tag_q`` inverted) is the one that
``make check-list-tag`` proves invisible (r12).

Hand-off views
--------------

``make handoff`` on commit ca90a11, in the first clone after ``make
signoff``, took 3.5 minutes (every flow stage kept, 6 view sessions at
4 threads). build/handoff/MANIFEST, with the checksums cut short::

  commit ca90a11
  signoff verdict ttf_tile: PASS
  signoff verdict ttf_top: PASS
  view                           corner       bytes  sha256        content
  ttf_tile/ttf_tile.odb          all       52283278  b854f90da02c  routed database
  ttf_tile/ttf_tile.gds          all       39197608  b1f56348b97b  GDS
  ttf_tile/ttf_tile.lef          all          81010  ec4c65ad26b2  abstract LEF
  ttf_tile/ttf_tile_ss.lib       SS          316326  1115418c6f74  timing model
  ttf_tile/ttf_tile_ff.lib       FF          316093  baa5b2a176d3  timing model
  ttf_tile/ttf_tile_ss.rpt       SS             383  de4b8ea8ab4d  clock arrival and clock-to-output summary
  ttf_tile/ttf_tile_ff.rpt       FF             383  da52995a3421  clock arrival and clock-to-output summary
  ttf_tile/ttf_tile.v            all        5116852  6c6d24b576cf  netlist with scan
  ttf_tile/ttf_tile_ss.spef      SS        42471550  32155e989b5e  parasitics
  ttf_tile/ttf_tile_ff.spef      FF        42471550  32155e989b5e  parasitics
  ttf_tile/ttf_tile_func.sdc     all         230432  92e229a39fbc  constraints, func mode
  ttf_tile/ttf_tile_shift.sdc    all         240400  1c0c869e5263  constraints, shift mode
  ttf_tile/slice.tcl             all           4617  e3e53484538f  slice-placement script
  ttf_tile/slice_report.tcl      all           2175  0bf6ad444996  slice report procedure of the flow stages
  ttf_tile/slice_report.txt      all           1844  592326af8c3c  slice report on the routed tile
  ttf_top/ttf_top.odb            all      240972241  b3e9176ed1dc  routed database
  ttf_top/ttf_top.gds            all      141345710  6a09998b3b02  GDS with the twelve tiles
  ttf_top/ttf_top.lef            all          68526  6f0a7b3a55c5  abstract LEF
  ttf_top/ttf_top_ss.lib         SS          154024  9a14ced268d5  timing model
  ttf_top/ttf_top_ff.lib         FF          153717  659dfc581035  timing model
  ttf_top/ttf_top_ss.rpt         SS             526  7a67ea977d55  clock arrival and clock-to-output summary
  ttf_top/ttf_top_ff.rpt         FF             526  0ba62c58a31a  clock arrival and clock-to-output summary
  ttf_top/ttf_top.v              all        6139616  3719a5a2d47b  netlist with scan
  ttf_top/ttf_top_ss.spef        SS        86406623  1c35733e4de6  parasitics
  ttf_top/ttf_top_ff.spef        FF        86406623  1c35733e4de6  parasitics
  ttf_top/ttf_top_func.sdc       all          96440  539447d27b07  constraints, func mode
  ttf_top/ttf_top_shift.sdc      all          97166  244bd92b9627  constraints, shift mode
  model/ttf_model.c              all          14829  19acf0bd9eca  C model
  model/ttf_check                all          34152  84d9f734244d  C model self-check program
  model/ttf_gen                  all         119936  d984e6d17d72  C model case generator

The two databases have the same checksums as those of r12 and r12c.

The target's manifest fails on a missing view and on a database other
than the one the sign-off run judged. Both were seen on the r12c build
folder: with the top's ``ttf_top_ff.lib`` moved away it printed ``FAIL
handoff: missing view ttf_top/ttf_top_ff.lib``, and with the sign-off run
of r12b in place of r12c's ``FAIL handoff: ttf_top: the signoff run in
build/signoff_top_r12b judged another database``. The first version
compared the database files themselves and failed on the tile, because
the sign-off run writes its own copy; it now compares the digest that
the run records for its input.

The views by corner:

=====================  ===========  ============================================================
view                   corners      source
=====================  ===========  ============================================================
database, GDS          all          the routed database after fill (top: after the ECO)
LEF                    all          write_abstract_lef; the top's gives the M9 straps as pins
Liberty                SS, FF       write_timing_model, one corner a session, func SDC without
                                    set_driving_cell; the tile's are the views the top used
netlist                all          the flow's final netlist, with scan, without taps and fill
SPEF                   SS, FF       the sign-off run's extraction, one rule set for both corners
SDC                    func, shift  write_sdc on the routed database, resolved and standalone
slice script, report   all          flow/tile/slice.tcl and the slice check on the routed tile
C model                all          model/ sources and the programs of ``make model``
=====================  ===========  ============================================================

Estimates: the SRAM has one typical Liberty view, which the flow, the
sign-off run and the top's Liberty use at SS and FF with a 10% derate.
Timing on paths through an SRAM, in ``ttf_top_ss.lib`` and
``ttf_top_ff.lib`` and in both levels' slack figures, is therefore an
estimate at those corners. The port arcs start or end at registers and
pass through no SRAM. The block's power (168.0 mW) and the top's IR
figures take each SRAM at 7.05 mW, an estimate above the 1.2 mW of the
requirements.

Not run
-------

No chip-level tool has read the views, and the top's Liberty was not
compared with flat timing of the netlist and SPEF. The tile's Liberty
was written from the flow's own extraction and the SPEF is the sign-off
run's. The two agree: after the header, the top's SPEF files are
identical, and the tile's differ only in how the names of 458 clock
buffers and nets inside gated branches escape the slash.
