r14: ECO 1, seed quality cut
============================

ECO 1 adds ``seed_quality_cut`` (ring bit 207) to release 1.0 as a
change on its routed and filled top. r14a to r14e were tries of the
route and the placement, run by ``make eco`` at 6 threads in the working
build, whose tile and top DEFs equal r13's. r14f is the ECO that stands:
commit 19c4da1, run at 8 threads in a fresh clone whose build folder
``make signoff`` had filled from empty at commit 8c78152 that morning
(07:11 to 10:27 UTC, SIGNOFF PASS at both levels, every own script
passing, the tile's and top's DEFs again equal to r13's). The stages of
1.0 were kept by their stamps when the clone moved to 19c4da1.

Patch, bench and cases
----------------------

eco/seed_quality_cut.patch changes rtl/ (shadow and copies to 208 bits,
the select, the candidate terms), the C model (the field, the cut in
the seed sort, 97 self-checks), the case generator (two configurations
of the ``config`` case set and clear the cut, with frames whose leading
track has quality 0 to 7 in the frame's last cycle; the ``resets`` case
gains a configuration with the cut) and the bench (``+cases=DIR``, and
E1's sequence in ``core_reset``: load the cut, capture status, reset the
core alone, check the reloaded copy). The other cases are byte-identical
to 1.0's. ``make eco-cases`` checks the patched cases against the
patched generator; with one word of ``config/expect.hex`` changed in the
copy it fails::

  diff -r -x README.rst build/eco1/source/tests/cases build/eco1/cases
  5c5
  < f000000000000000
  ---
  > 0000000000000000

The bench's twelve runs pass on the patched RTL (``signoff run --only
lock,design,bench`` on signoff/ttf_top_eco1.toml: 16 of 16 bench items).
Hand-broken copies of the patched RTL, each run through the whole bench
in a scratch folder:

======================================================  ==========  ================  ==========
RTL                                                     ``config``  ``core_reset``    other runs
======================================================  ==========  ================  ==========
release 1.0                                             fail        fail              pass
the cut reads copy 0's bit always                       fail        fail              pass
the cut reads the current copy, not the event's         fail        fail              pass
the shadow's bit 207 without its gate (E1)              pass        fail              pass
copy bit 207 without its gate                           fail        fail              pass
track bit 52 in place of 53                             fail        fail              pass
the cut on stream A only                                fail        fail              pass
======================================================  ==========  ================  ==========

Mutants drawn on the patched copy: 29 of 30 caught and 20 of 20 in
control logic. The survivor is 1.0's (``u_collect.tag_q`` inverted, in a
file that the patch leaves alone); ``make check-list-tag`` proves it on
the released RTL, whose tag path the patch does not touch, and was not
run on the patched copy. No mutant of this draw fell in the new logic,
which the broken copies above cover.

Before the ECO
--------------

``make eco-before`` read 1.0's slack on the flow's extraction, one
corner a session, at the endpoints that the change reaches
(build/eco1/before/)::

  setup at SS
  sorter pair stage              116 pins  worst    24.7 ps  at u_sorter/second_q[15]$_DFF_P_/D
  sorter insertion               696 pins  worst    10.7 ps  at u_sorter/entry_one[430]$_DFF_P_/D
  SRAM write data, stream A        4 pins  worst   559.5 ps  at u_event_buffer/g_sector[1].u_sram/u_macro/wdata_in[53]
  SRAM write data, stream B        4 pins  worst   617.3 ps  at u_event_buffer/g_sector[5].u_sram/u_macro/wdata_in[53]
  through accept_a             worst   161.5 ps  at u_sorter/second_q[15]$_DFF_P_/D
  through frame_tag            worst    24.7 ps  at u_sorter/second_q[15]$_DFF_P_/D
  hold at FF
  SRAM write data, stream B        4 pins  worst    15.4 ps  at u_event_buffer/g_sector[7].u_sram/u_macro/wdata_in[53]
  through track_a[53]          worst    31.7 ps  at u_event_buffer/wdata_a_q[53]$_DFF_P_/D

Bit 53 reaches the SRAMs through a write-data register
(``u_event_buffer/wdata_a_q[53]``), so its new load sits on the register's
input net and not on the SRAM pins. The acceptance term had 161.5 ps of
setup slack where the comparator's path had 24.7 ps, so a gate on it
costs the sorter nothing. The targets written into
signoff/ttf_top_eco1.toml before the route: at most 10 cells added
(three flops, two inverters, the select, two gates, two hold buffers in
reserve), none moved, at most 30 nets routed again (the 23 that the
placement stage changes, seven in reserve for nets that the router
reports).

r14a: the router on the database
--------------------------------

With the 23 changed nets unrouted, ``detailed_route`` on the placed
database went through pin access and track assignment for the whole
die, routed every net again in its first pass (268 violations), and
stopped 14 minutes in::

  [ERROR DRT-1231] Pin u_tile_7/replay_data[94] does not have access point

That pin's net was not touched, as in r12. The route stage was
rewritten instead of repeating this: eco/route.py holds every other net
as special wiring in a scratch session from the DEF, so that the router
sees it as fixed shapes, routes the changed nets there, and copies their
wires back into the database from the scratch DEF.

r14b: the first placement
-------------------------

The first placement put each new flop beside bit 206 of its register,
near the die's centre, and the select midway between the copies and the
sorter in the west strip. The scratch route left 5 shorts at the new
cells' pins on its first attempt; the 5 held nets named in them were
routed again in a second attempt, 0 violations (857 s). Timing then
failed::

  func SS: setup WNS -459.1 ps, TNS -44511.9 ps, hold WNS 15.3 ps
  slew, capacitance and fanout violators: 22

  u_config/_1777_/Y (INVx1)            187.0 ps, slew 383.7
  u_config/eco1_cut_select/Y (AO22x1)  331.7 ps, slew 452.4
  u_sorter/eco1_candidate_b/Y (OA21x2) 190.5 ps

The frame tag's inverter and the select drove 100 um wires each. The
registers are spread over regions, each on a clone of its clock gate,
and bit 206 happened to be in the centre, while the field selects that
read the frame tag, and the sorter, are in the west strip.

r14c: placement beside the logic
--------------------------------

Each new flop now goes beside the flop of its register that is nearest
to the logic it joins, and takes that flop's clock leaf and scan enable:
the shadow bit beside the ring's bit 207, the copy bits beside the field
selects. build/eco1/2_place.rpt::

  u_config_ring/transfer_data\[207\]$_DFF_P_ at (13.500, 150.930) um, 0.3 um from its target, 13 filler removed
  u_config/g_copy\[0\].copy_q\[207\]$_DFF_P_ at (9.504, 142.560) um, 0.8 um from its target, 13 filler removed
  u_config/g_copy\[1\].copy_q\[207\]$_DFF_P_ at (9.882, 142.290) um, 1.4 um from its target, 13 filler removed
  u_config_ring/eco1_ring_bit at (30.726, 153.360) um, 0.0 um from its target, 2 filler removed
  u_config_ring/eco1_transfer_bit at (12.366, 146.610) um, 0.2 um from its target, 2 filler removed
  u_config/eco1_cut_select at (12.690, 147.690) um, 0.4 um from its target, 5 filler removed
  u_sorter/eco1_candidate_a at (8.424, 141.210) um, 1.2 um from its target, 4 filler removed
  u_sorter/eco1_candidate_b at (8.100, 115.290) um, 0.9 um from its target, 4 filler removed
  u_config_ring/transfer_data\[207\]$_DFF_P_ after u_config_ring/transfer_data\[14\]$_DFF_P_
  u_config/g_copy\[0\].copy_q\[207\]$_DFF_P_ after u_config/g_copy\[0\].copy_q\[13\]$_DFF_P_
  u_config/g_copy\[1\].copy_q\[207\]$_DFF_P_ after u_config/g_copy\[1\].copy_q\[13\]$_DFF_P_

8 cells added, 0 moved or resized, 56 fillers removed and 7 put back,
23 nets changed. The scratch route routed the 23 nets in its first
attempt with 0 violations (121 s), and timing came back to 1.0's (setup
+2.4 ps at SS, hold +4.8 ps at FF, no slew violation). The whole
``signoff`` run then failed routing and LVS::

  FAIL  lvs          6 of 7 items passed
        fail shorts: 2 shorts: the inside of u_config_ring/transfer_data[207]$_DFF_P_ to u_sorter/net4750 to u_sorter/net6414, net11489 to net9543
  FAIL  routing      4 of 9 items passed
        fail rules/Corner_Spacing/M2: 2 ... clknet_1_1__leaf_clock_gated_19 and net5641 at 7.229 142.497 um, ...
        fail rules/Corner_Spacing/M3: 3 ... accept_b and net15924 at 8.307 115.428 um, ...
        fail rules/Lef58EolKeepOut/M2: 3 ... net9440 and u_config/_0817_ at 10.080 142.506 um ...
        fail rules/Short/M2: 4 ... inst:u_config_ring/transfer_data[207]$_DFF_P_ and u_sorter/net4750 ...

Every violation lies within 2 um of a new cell, between a new wire or
cell and a held wire. The router checks nothing between two fixed shapes
(a held wire that ran over the filler where the shadow flop now sits),
and checks no corner spacing against fixed wiring.

r14d and r14e: the held nets that sign-off names
------------------------------------------------

The nine held nets in those violations were routed again with the
changed ones (eco/route_again.txt). A check of the candidate by the
router's first pass over the whole database named one more
(``net14045``). LVS then passed, and routing showed five new corner
spacings, each between one of the nets routed again and another held
net (r14d)::

  Corner Spacing/M3: net1003 and u_event_buffer/_044_ at 12.015 63.595 um
  Corner Spacing/M2: u_sorter/net4617 and u_sorter/net4750 at 11.364 130.275 um

The router's first-pass check found no corner spacing and cost ten
minutes an attempt, so it was dropped, and the six nets were added to
the list (r14e): 38 nets routed again in one attempt with 0 violations
(170 s). Its routing check again found seven corner spacings, each
between a net routed again and another held net::

  Corner Spacing/M3: clknet_1_1__leaf_clock_gated_19 and u_config_ring/_0460_ at 7.263 142.117 um
  Corner Spacing/M3: seed_pt_min[13] and u_config/_0817_ at 9.819 142.351 um
  Corner Spacing/M2: u_sorter/net4617 and u_sorter/net4699 at 20.797 152.991 um

Each net routed again brings new corner spacings beside it, because the
scratch route checks none against the held wiring, so the list would
not close. With three ways of routing the changed nets alone failed
(r14a, r14b to r14c, r14d and r14e), the route stage went back to the
release's own method.

r14f: every wire inside the guides
----------------------------------

The placement stage gives the 23 changed nets new guides by an
incremental global route (every other net keeps 1.0's guides), and
eco/route.tcl takes out all filler, destroys every signal wire and
routes the whole top inside the guides at 8 threads, as the release's
ECO stage does; the final stage fills again. This run was made in the
clean checkout described above::

  ECO 1 route: 528113 fillers removed, every signal wire routed again inside the guides,
    0 routing violations, 0 nets unrouted

Stage times (s): synth 43, place 54, route 1300, final 43, gds 18,
reports 170, slack 43 and 37. On the flow's extraction::

  func SS: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 14.2 ps, TNS 0.0 ps
  func FF: setup WNS 191.7 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps
  shift SS: setup WNS 321.4 ps, hold WNS 19.8 ps; shift FF: hold WNS 6.3 ps
  slew, capacitance and fanout violators: 0

=============================  ====================  ====================
endpoint or path               1.0 (r13)             1.1 (r14f)
=============================  ====================  ====================
sorter pair stage, SS setup    +24.7 ps              +26.8 ps
sorter insertion, SS setup     +10.7 ps              +9.9 ps
SRAM bit 53 A / B, SS setup    +559.5 / +617.3 ps    +561.9 / +614.9 ps
through accept_a / b, SS       +161.5 / +101.0 ps    +100.6 / +85.4 ps
through frame_tag, SS          +24.7 ps              +26.8 ps
sorter pair stage, FF hold     +24.1 ps              +24.6 ps
sorter insertion, FF hold      +19.6 ps              +18.2 ps
SRAM bit 53 A / B, FF hold     +24.7 / +15.4 ps      +21.4 / +17.0 ps
through track_a / b[53], FF    +31.7 / +22.7 ps      +37.2 / +33.0 ps
=============================  ====================  ====================

The path through ``accept_a`` now runs through the new gate and keeps
100 ps; the comparator's path is as before. The whole route moved every
path a little: worst setup at SS went from +2.4 to +1.6 ps and worst
hold at FF from +4.8 to +5.3 ps.

Sign-off of r14f
----------------

In the same clone, ``signoff run signoff/ttf_top_eco1.toml -j 8
--record`` (the whole run; signoff/pending gained the nets-rerouted row
from commit 7718cae while it ran), and ``--release -j 5`` beside it with
its own --out::

  SIGNOFF FAIL ttf_top-eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
  (the --release run was still in its DRC windows when this record was written, and is not reported)

The whole run took 45 minutes (drc 2,612 s). Every check passes but the
goals, whose one miss is the nets-rerouted target::

  PASS  frozen       6 of 6 items passed (placement, clock_tree, pins, pin_order, outline: 0 changes)
  PASS  equiv        6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  FAIL  goals        6 of 7 items passed
          fail nets_rerouted: 22390 (at most 40)
  cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0 (frozen's figures)
  setup_slack_ns 0.0016, hold_slack_ns 0.005255, power_mw 167.98, wire_length_um 505787

The run read signoff/pending at its start, before the nets-rerouted row
landed. ``signoff run --only frozen,goals`` afterwards shows the item as
open under that row; a whole run with the row was not made. The figures
are recorded in runs/signoff.csv.

The own scripts on the ECO's database and the patched RTL (the targets
of ``make eco-scripts``, split in two so that those that need no
sign-off run went first)::

  PASS scan shift ttf_top: 5 chains of 13446/13446/13445/13445/474 flops shift a walking 1 and a random sequence, 40412 cycles
  PASS xprop: no unknown control output over 2824 core and 272 ring cycles after reset, 24 tau entries, data unknown in 0 cycles
  PASS utilization: 62.1% (4098.6 of 6600.5 um2 core, 30159 cells), target 62.0% +/- 0.5
  PASS channels: widest 4.00 um in x, between u_tile_10 and u_tile_8, narrowest 4.00 um (10 in x, 0 in y), at most 10.0 um
  PASS slvt: ttf_top 15.4% (6143 of 39981 cells), at most 32.0%
  PASS slice: 1224 registers within 2 rows of their slots, setup slack 20.8 ps, hold slack 10.8 ps
  PASS flat timing func SS: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 14.2 ps, TNS 0.0 ps
  PASS flat timing func FF: setup WNS 198.5 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps
  PASS flat timing shift SS: setup WNS 349.2 ps, TNS 0.0 ps, hold WNS 19.8 ps, TNS 0.0 ps
  PASS flat timing shift FF: setup WNS 559.9 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps
  FAIL ir drop: build/signoff/ttf_top-eco1/report.json is the report of ttf_top-eco1, not ttf_top

The IR-sum script refuses a top report under another name, so it did not
add the ECO's figures; it stays a listed miss until it takes the ECO's
name. The ECO's whole run gives the top 1.42% on VDD and 1.11% on VSS,
as 1.0, so the sum with the tile's 0.34% and 0.36% would be 1.76% and
1.47% against 2%, by hand and not by the script.

``make eco-handoff`` wrote release 1.1's views into build/handoff_eco1
(``PASS handoff: 30 views``, 4 minutes): the top's from the ECO's
database and its whole run, whose judged database the manifest matched;
the tile's as 1.0's. Its C model is 1.0's, because the hand-off's model
target builds model/; the patched model is in build/eco1/source/model.

CI (.ci/run) in a clean clone with an empty HOME at 4 threads, on
19c4da1: 15 passed, 0 failed, with the ECO's three new steps
(``eco_source``, ``eco_design``, ``eco_function``).

Not done or open
----------------

- The nets-rerouted target (40) is missed: every signal wire is routed
  again (signoff/pending).
- The list-tag proof of 1.0's mutant survivor runs on the released RTL
  only; its harness instantiates 1.0's ``ttf_config``.
- The hand-off of 1.1 carries 1.0's C model, not the patched one.
- The IR-sum script failed on the ECO's report name (above).
- The --release run of 1.1 cannot pass while the nets-rerouted item is
  open.
- eco/place.tcl repeats procedures of flow/top/eco.tcl and the filler
  list of flow/top/final.tcl, and eco/route.tcl the route of
  flow/top/eco.tcl, because the released scripts are stage inputs of 1.0
  and stay as released.
- The ECO's placement picture (runs/img/ttf_top_eco1_cells.png) shows
  the eight cells in red over the routed west strip.
