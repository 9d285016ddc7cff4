r14: ECO 1, seed quality cut
============================

ECO 1 adds ``seed_quality_cut`` (ring bit 207) to release 1.0 as a
change on its routed and filled top. r14a to r14e were tries of the
route and the placement, run by ``make eco`` at 6 threads in the working
build, whose tile and top DEFs equal r13's. r14f routed every signal
wire again (commit 19c4da1) and stood until r14g and r14h, the two
further attempts at a route of the changed nets alone. r14h is the ECO
that stands: commit 73fa4b4 (signoff/pending without the nets-rerouted
row from 27cfe87), run at 8 threads in a fresh clone whose build folder
``make signoff`` had filled from empty at commit 8c78152 (07:11 to
10:27 UTC, SIGNOFF PASS at both levels, every own script passing, the
tile's and top's DEFs again equal to r13's). The stages of 1.0 were kept
by their stamps when the clone moved on to the ECO's commits.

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
file that the patch leaves alone). ``make check-list-tag`` proves it on
the released RTL, and ``make eco-scripts`` runs the same proof on the
patched RTL, whose ``ttf_config`` the miter then reads with the 208-bit
ring and the cut bit among the compared outputs (``-D
SEED_QUALITY_CUT``)::

  PASS list tag: the mutated tag register changes no output under the tau port rule (proved by pdr), both tags reach list_done, and without the rule the mutant shows at step 25

No mutant of this draw fell in the new logic, which the broken copies
above cover.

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

r14f: every wire inside the guides (superseded)
-----------------------------------------------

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

Sign-off of r14f (superseded)
-----------------------------

In the same clone, ``signoff run signoff/ttf_top_eco1.toml -j 8
--record`` on r14f took 45 minutes (drc 2,612 s)::

  SIGNOFF FAIL ttf_top-eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
  FAIL  goals        6 of 7 items passed
          fail nets_rerouted: 22390 (at most 40)
  PASS  frozen       6 of 6 items passed (placement, clock_tree, pins, pin_order, outline: 0 changes)
  setup_slack_ns 0.0016, hold_slack_ns 0.005255, power_mw 167.98, wire_length_um 505787

Every other check passed; the run read signoff/pending before the
nets-rerouted row landed (7718cae). Its ``--release`` run was stopped
with the session, unfinished. The own scripts passed on it but the IR
sum, whose script then refused a top report named ``ttf_top-eco1``;
``make eco-handoff`` passed (30 views) but shipped 1.0's C model. Both
scripts were changed at 0aa55f8 (the IR sum takes the variant's report
name, with a bad input that names the wrong one; the hand-off takes the
patched model), and on r14f's run they then gave::

  PASS ir drop: VDD 0.34 + 1.42 = 1.77%, VSS 0.36 + 1.11 = 1.47%, at most 2.0%
  PASS handoff: 30 views in build/handoff_eco1

r14g: the router on the database, again
---------------------------------------

A trial of the router on r14f's placed database with 1.0's wires kept
on every untouched net, destroying the wires of each net that the
router reports and running it again (eco/trials/route_on_database.tcl,
8 threads, outside ``make eco``). The changed nets had no wires; the
twelve held nets that r14c to r14e had named were destroyed too::

  run 1  12 held nets destroyed   178 markers after iteration 0   [ERROR DRT-1231] Pin u_tile_7/replay_data[94] does not have access point
  run 2  + west_replay_data[80]   188 markers                     [ERROR DRT-1231] Pin u_tile_7/replay_data[96] does not have access point
  run 3  + west_replay_data[82]   212 markers                     [ERROR DRT-1231] Pin u_tile_7/replay_data[98] does not have access point

Each run stopped in iteration 1, 10 to 13 minutes in, on the next pin
of the same bus. A fourth run stopped after iteration 0 and wrote its
database: exactly the 37 nets without wires differed from 1.0's
(by the DEF's routing statements), so the first iteration routes only
those. Of its 212 markers, 147 lay around the new cells (r14f's
placement sat on held wiring), 24 south of them, and 34 at x = 160 to
240 um, y = 80 to 120 um, beside ``u_tile_7``'s pins, where nothing had
changed and sign-off finds nothing in 1.0. Iteration 1 rips up the nets
at those markers, and a ripped net whose wire came from the database
finds no access point at the tile's pin. Destroying the named nets one
run at a time walks along the bus; destroying them all would route the
bus again, and the nets at the other markers with it.

r14h: placement off the held wiring, keep-outs for the route
------------------------------------------------------------

r14c to r14e had shown two causes, each with a fix that keeps every
held wire as released:

- Held wires ran over the new cells, since filler has no M1 or M2 and
  the released route used the space above it (the shorts of r14c). The
  placement now reads 1.0's wiring on M1, V1 and M2 in the window where
  the new cells go (eco/held_shapes.py, x = 0 to 45 um, y = 105 to
  165 um: 177,745 shapes of 10,114 nets) and takes, for each cell, the
  nearest filler site with none of it over the cell or within 40 nm of
  its sides, apart from the wires of the cell's own nets.
- The scratch route checks neither corner spacing nor end-of-line
  keep-out against fixed wiring (r14d, r14e), so routing a held net
  again only moved the fault. eco/route_check.tcl now checks the
  candidate with the router's rule checker (``drt::check_drc``) over
  the new wires' extent, runs the same check on 1.0's routed top over
  the same box, and counts only the markers that 1.0 does not give
  (the checker gives 88 in 1.0 over this box, at its edges and where
  its tiles cut wires, which sign-off's whole run does not). Each new
  marker between a routed net and a held one becomes a keep-out on its
  layer, 40 nm round the marker, for the routed nets in the next
  attempt; the held net keeps its wire.

build/eco1/2_place.rpt::

  u_config_ring/transfer_data\[207\]$_DFF_P_ at (13.824, 151.740) um, 1.4 um from its target, 13 filler removed, 107 sites under held wiring passed over
  u_config/g_copy\[0\].copy_q\[207\]$_DFF_P_ at (12.150, 143.910) um, 3.2 um from its target, 13 filler removed, 110 sites under held wiring passed over
  u_config/g_copy\[1\].copy_q\[207\]$_DFF_P_ at (9.720, 142.560) um, 0.9 um from its target, 13 filler removed, 21 sites under held wiring passed over
  u_config_ring/eco1_ring_bit at (30.834, 153.630) um, 0.2 um from its target, 2 filler removed, 122 sites under held wiring passed over
  u_config_ring/eco1_transfer_bit at (12.636, 148.770) um, 1.7 um from its target, 2 filler removed, 259 sites under held wiring passed over
  u_config/eco1_cut_select at (12.528, 149.040) um, 1.5 um from its target, 5 filler removed, 139 sites under held wiring passed over
  u_sorter/eco1_candidate_a at (4.752, 140.940) um, 3.0 um from its target, 4 filler removed, 95 sites under held wiring passed over
  u_sorter/eco1_candidate_b at (6.642, 117.990) um, 2.6 um from its target, 4 filler removed, 985 sites under held wiring passed over

8 cells added and 0 moved, 23 nets changed, the scan splices as in
r14c. build/eco1/3_route.rpt::

  ECO 1 route: 23 changed nets routed in a scratch session, every other net held as released, no marker over 1.343 91.253 56.023 166.939 um that 1.0 does not give
  attempt 1: 23 nets routed, 0 violations in the scratch route
  attempt 1: 92 markers in the rule check of the candidate, 88 in 1.0's over the same box, 4 new, 4 keep-outs
  attempt 2: 23 nets routed, 0 violations in the scratch route
  attempt 2: 90 markers in the rule check of the candidate, 88 in 1.0's over the same box, 2 new, 2 keep-outs
  attempt 3: 23 nets routed, 0 violations in the scratch route
  attempt 3: 88 markers in the rule check of the candidate, 88 in 1.0's over the same box, 0 new, 0 keep-outs

The four markers of attempt 1 were corner spacings, each between a
changed net and a held one (``accept_b`` and ``net14045`` on M4, the
copy flops' clock leaf and ``u_config/net6595`` on M3 and ``net5641``
on M2, ``net9543`` and ``u_config_ring/_0202_`` on M3). The same three
attempts came out of the trial in the working build and of ``make eco``
in the clean clone. Stage times (s): held shapes 13, place 49, route
450, final 40, gds 18, reports 143, slack 40 and 36. On the flow's
extraction::

  func SS: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 15.3 ps, TNS 0.0 ps
  func FF: setup WNS 193.0 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps
  shift SS: setup WNS 321.5 ps, hold WNS 20.3 ps; shift FF: hold WNS 7.0 ps
  slew, capacitance and fanout violators: 0

=============================  ====================  ====================
endpoint or path               1.0 (r13)             1.1 (r14h)
=============================  ====================  ====================
sorter pair stage, SS setup    +24.7 ps              +26.1 ps
sorter insertion, SS setup     +10.7 ps              +10.7 ps
SRAM bit 53 A / B, SS setup    +559.5 / +617.3 ps    +559.2 / +617.2 ps
through accept_a / b, SS       +161.5 / +101.0 ps    +101.2 / +84.5 ps
through frame_tag, SS          +24.7 ps              +26.1 ps
sorter pair stage, FF hold     +24.1 ps              +24.1 ps
sorter insertion, FF hold      +19.6 ps              +19.6 ps
SRAM bit 53 A / B, FF hold     +24.7 / +15.4 ps      +24.8 / +15.5 ps
through track_a / b[53], FF    +31.7 / +22.7 ps      +34.7 / +33.5 ps
=============================  ====================  ====================

With every other wire as released, the paths away from the change keep
1.0's slack: worst setup at SS +2.4 ps and worst hold at FF +4.8 ps, as
in r13. The acceptance paths pass through the new gates and keep 101 and
85 ps.

.. image:: img/ttf_top_eco1_cells.png
   :width: 480
   :alt: ECO 1's eight cells in red over the routed west strip

Sign-off of r14h
----------------

In the clean clone at 27cfe87 (signoff/pending without the
nets-rerouted row), ``signoff run signoff/ttf_top_eco1.toml -j 8
--record``, from 14:44 to 15:27 UTC (drc 2,440 s)::

  PASS  frozen       6 of 6 items passed (placement, clock_tree, pins, pin_order, outline: 0 changes; clock_tree: frozen.except allows 3 changes)
  PASS  equiv        6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           drop/VDD 1.4204 % (at most 1.5), drop/VSS 1.1146 % (at most 1.5)
  PASS  goals        7 of 7 items passed: cells_added 8 (at most 10), cells_moved 0 (at most 0), nets_rerouted 23 (at most 40)
  figures: ... power_mw=167.98 period_ns=0.941 setup_slack_ns=0.002368 hold_slack_ns=0.004802 ...
  SIGNOFF PASS ttf_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures are in runs/signoff.csv. Beside it, with its own --out,
``signoff run signoff/ttf_top_eco1.toml -j 6 --release --out
build/signoff_release/ttf_top_eco1``, from 14:45 to 15:38 UTC (drc
3,182 s), which also compared the recorded figures::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS ttf_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

Then ``make eco-scripts`` on the ECO's database, the whole run's
parasitics and the patched RTL (15:27 to about 15:47 UTC)::

  PASS scan shift ttf_tile: 4 chains of 993/993/993/993 flops shift a walking 1 and a random sequence, 3053 cycles
  PASS scan shift ttf_top: 5 chains of 13446/13446/13445/13445/474 flops shift a walking 1 and a random sequence, 40412 cycles
  PASS xprop: no unknown control output over 2824 core and 272 ring cycles after reset, 24 tau entries, data unknown in 0 cycles
  PASS flat timing func SS: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 15.3 ps, TNS 0.0 ps
  PASS flat timing func FF: setup WNS 200.6 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps
  PASS flat timing shift SS: setup WNS 348.4 ps, TNS 0.0 ps, hold WNS 20.3 ps, TNS 0.0 ps
  PASS flat timing shift FF: setup WNS 559.6 ps, TNS 0.0 ps, hold WNS 7.0 ps, TNS 0.0 ps
  PASS utilization: 62.1% (4098.6 of 6600.5 um2 core, 30159 cells), target 62.0% +/- 0.5
  PASS channels: widest 4.00 um in x, between u_tile_10 and u_tile_8, narrowest 4.00 um (10 in x, 0 in y), at most 10.0 um
  PASS slvt: ttf_top 15.4% (6143 of 39981 cells), at most 32.0%
  PASS slice: 1224 registers within 2 rows of their slots, setup slack 20.8 ps, hold slack 10.8 ps
  PASS ir drop: VDD 0.34 + 1.42 = 1.77%, VSS 0.36 + 1.11 = 1.47%, at most 2.0%
  PASS list tag: the mutated tag register changes no output under the tau port rule (proved by pdr), both tags reach list_done, and without the rule the mutant shows at step 25
  signoff-scripts: pass

The utilization, channel and slice scripts read the tile, which the ECO
leaves as released. With the scripts changed since 1.0's run (IR sum,
list tag), ``make check-faults-scripts`` ran again on 1.0's database in
the same clone: each of the 15 bad inputs failed with its own message,
among them the new one::

  fault ir-other-report: fails with 'is the report of ttf_top, not ttf_top-eco1' in 0 s

and the two changed scripts on 1.0 itself, ``make check-ir
check-list-tag``, passed as in r13 (1.77% VDD and 1.47% VSS; the proof
on the released RTL).

``make eco-handoff`` (about 5 minutes, to 15:52 UTC)::

  PASS handoff: 30 views in build/handoff_eco1

The top's views come from the ECO's database and its whole run, the
tile's are 1.0's, and model/ holds the patched C model. MANIFEST names
the commit as ``27cfe87-dirty``, since ``--record`` had written
runs/signoff.csv in the clone; those rows are the ones committed.

CI (.ci/run) in a clean clone of 27cfe87 with an empty HOME at 4
threads: 15 passed, 0 failed (15:48 to 16:02 UTC).

Not done or open
----------------

- The held wiring that the placement avoids is read in a fixed window
  (``ECO_HELD_WINDOW`` in eco/eco.mk, x = 0 to 45 um, y = 105 to
  165 um); the placement stops with an error if a new cell would go
  outside it.
- The route stage's own check counts only the checker's markers that
  1.0's database does not give over the same box, since the checker
  gives 88 in 1.0 there that sign-off's whole run does not; the whole
  run is the judge, and passed.
- The router on the routed database cannot route the changed nets
  alone (r14g: DRT-1231 on untouched pins of ``u_tile_7``, one a run).
  1.0's own ECO stage (flow/top/eco.tcl) still routes every signal wire
  again, and stays as released.
- eco/place.tcl repeats procedures of flow/top/eco.tcl and the filler
  list of flow/top/final.tcl, because the released scripts are stage
  inputs of 1.0 and stay as released.
- tile_pin_skew, 1.0's one pending item, stands (signoff/pending).
