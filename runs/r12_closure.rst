r12: both levels rebuilt at 8 threads and signed off
=====================================================

The tile and the top were rebuilt from the committed flow with 8
threads (``make tile-final top-final NUM_CORES=8``), the top with the
clock tree, repair margins and floorplan of r11 and the new grid and
bump plan, and each level was signed off in a whole run.

Tile at 8 threads
-----------------

The tile rebuilt at 8 threads gives the same DEF as r09's at 4 threads
(md5 23074b6b...), so its figures stand. Its whole run (``signoff run
signoff/ttf_tile.toml -j 4 --record``, 20 minutes)::

  SIGNOFF PASS ttf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +20.8 ps at SS, hold +10.8 ps at FF, 7.84 mW at TT, die
6,966.4 um^2 against the goal of 7,000 um^2.

r12a: straps over the SRAMs
---------------------------

The first top run carried the grid as evaluated in r11, with M5 and M6
straps every 1.08 um over each SRAM. Global route was clean (setup
+0.3 ps, hold +13.0 ps, 17.0% used), but the detailed route stalled:

  violations by iteration: 16072 3511 2492 319 263 259 245 238 234 234 232 227 227 224 222 222 210 873 634 479 458 414 392 378 344

r10c had reached 0 by iteration 17. Every marker of iteration 25 lay in
the west strip over the SRAM columns (x < 40 um, at the north and south
SRAM rows), 1,329 of 1,718 on M6, mostly shorts and end-of-line
keep-outs. Over the SRAMs M6 is the only horizontal layer left to
signals, and the macro grid covered half of it. The run was stopped.

The grid without the macro grid's straps (the SRAM's M4 pins joined to
the core's M5 only, as in r10c), and one with M5 alone every 1.08 um
over the SRAMs, were judged on r10c's placement as in r11 (``signoff run
--only ir`` on a copy with the grid rebuilt)::

  M5 over the SRAMs:  1.345 % (at most 1.5), 9.41 mV at clock_tap_sram_north_delay_16 (16.713, 221.13)
                      1.177 % (at most 1.5), 8.24 mV at clock_tap_sram_south (16.794, 49.68)
  no SRAM straps:     1.4499 % (at most 1.5), 10.1 mV at u_event_buffer/g_sector[0].u_sram/u_macro (5.26, 222.816)
                      1.185 % (at most 1.5), 8.29 mV at clock_tap_sram_south (16.794, 49.68)

Both pass. The grid without SRAM straps, which had routed in r10c, was
taken for r12b.

r12b
----

``make top-final NUM_CORES=8`` with the grid without SRAM straps. Stage
times: placement 314 s, tree 404 s, global route 834 s, detailed route
1,427 s, final, GDS and reports 246 s.

==========================  ===========================================
stage                       figure
==========================  ===========================================
placement                   setup +1.5 ps, 3,716 repair buffers
clock tree                  setup +1.1 ps, hold +9.0 ps, 4,617 hold buffers
global route                setup +0.6 ps, hold +13.1 ps, 2,102 hold
                            buffers, 0 overflow (16.87% used), no
                            electrical violation
detailed route              16953 3285 2237 69 3 3 0 violations by
                            iteration
==========================  ===========================================

Whole run (``signoff run signoff/ttf_top.toml -j 8 --record``, 46
minutes, drc 2,760 s)::

  FAIL  slack        41 of 42 items passed, 453 s
        fail setup/func/SS: -0.008544 ns (at least 0), u_arbiter/g_unit[1].row_q[0]$_SDFFE_PP0P_/QN to u_arbiter/g_unit[1].eta_difference_q[10]$_DFF_P_/D; 3 of 18661 endpoints miss, by 0.02249 ns in all
  PASS  electrical   13 of 13 items passed, 444 s
  PASS  ir           2 of 2 items passed, 930 s
  SIGNOFF FAIL ttf_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Everything else passed: equiv, lvs, drc, routing, levels, crossings,
gatesim, mutants, goals. Slew had 216 misses in r10 and has none, and
hold passes at SS, TT and FF. The three setup misses are the arbiter's
distance unit, from the row select to the eta difference, with the
clock within a few ps at both ends.

r12c: ECO
---------

The ECO stage (flow/top/eco.tcl, ``make top-eco``, 8 threads) on r12b's
routed database. It reads the extracted parasitics, repairs, and routes
every signal wire again inside the kept guides, since the router failed
on an incremental route of the routed top (r10d). ``8_eco.rpt``::

  before ECO
  slow setup  worst    -8.5 ps, TNS     -22.5 ps
  fast hold   worst     0.4 ps, TNS       0.0 ps
  after ECO, extracted
  slow setup  worst     2.4 ps, TNS       0.0 ps
  slow hold   worst    15.3 ps, TNS       0.0 ps
  fast hold   worst     4.8 ps, TNS       0.0 ps
  ECO: 6 cells added, 0 resized, 12 nets changed, 0 routing violations, 0 nets unrouted

The repair split the row select's loads with one buffer and added five
hold buffers. The whole reroute took 1,912 s (16943 3314 2131 36 7 7 1
1 0 violations by iteration). ``TOP_ECO`` is now 1 by default, so
``make signoff`` takes this stage.

Why the stage routes every wire again, from its runs on r10c's routed
database (3 threads, a scratch folder). The old stage missed 9 of the 246
changed nets, all inputs swapped by the repair's pin swaps, and started
the incremental global route with the routed wires still in place, so
that a moved cell's 2-pin net got 158 guides reaching 25 um away; both
are fixed (nets are compared pin by pin, wires are removed before the
global route). With them fixed, ``detailed_route`` on the routed database
still broke down in its first iteration (1,500 to 3,300
``checkConnectivity break`` and a segmentation fault) whenever ECO cells
were placed, and with no edit at all it stopped with DRT-1231 on one
untouched pin a run (``u_arbiter/entry_seed[780]`` SE, then
``u_tile_7/seed_data[109]``, then ``[111]``). Both were reduced to cases
of a few cells, each with a control that routes clean; the trigger of
the whole-die breakdown was not isolated. On r10c the stage finished
with 0 violations in 99 minutes, but its repair on wire-load estimates
left FF hold 6.1 ps short after the reroute, so a hold margin above 5 ps
may be needed when the ECO has more to do than in r12c.

Whole run on the ECO's database (``make top-final``, then ``signoff run
signoff/ttf_top.toml -j 8 --record``)::

  PASS  slack        42 of 42 items passed, 347 s
  PASS  electrical   13 of 13 items passed, 343 s
  PASS  ir           2 of 2 items passed, 743 s
  PASS  drc          3 of 3 items passed
  figures: ... power_mw=167.98 period_ns=0.941 setup_slack_ns=0.002377 hold_slack_ns=0.0048 ...
  SIGNOFF PASS ttf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +2.4 ps, hold +4.8 ps at FF and +9.8 ps at TT, power 168.0 mW at TT.
The top drops 1.42% on VDD, worst at the north-west SRAM
(``u_event_buffer/g_sector[0].u_sram``), and 1.11% on VSS, worst in the
channel between the south SRAM columns. Tile pins drop at most 0.43%,
and 90% of the nodes 0.36% (VDD) and 0.26% (VSS).

.. image:: img/ttf_top_ir_VDD.png
   :width: 480
   :alt: VDD drop of the routed top

.. image:: img/ttf_top_ir_VSS.png
   :width: 480
   :alt: VSS drop of the routed top

The maps come from flow/top/ir_map.py on the run's voltage files.

Tile pins against their facing registers, from the flow's report on the
routed top (``final_func_ss.rpt``, ``final_func_ff.rpt``; mean of the
facing registers minus the pin plus the tile's insertion)::

  tile          pin+I     mean earliest   latest    worst       (SS)
  u_tile_9      581.2    600.6    599.3    601.6     20.4
  u_tile_10     574.3    596.8    585.5    603.7     29.4
  u_tile_4      575.4    594.2    582.9    603.7     28.3

At SS the means are 6.1 to 22.5 ps after the pins, u_tile_10 over the
20 ps target; at FF they are 6.3 to 15.5 ps before them. Against r11b's
estimate, the routed clock wires put the facing registers about 10 ps
later at SS. This is the third attempt at the target (r10, r11b, r12c),
and it stays listed.

Own scripts
-----------

``make`` on each own target, 2 or 3 threads, reading both whole runs:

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
list tag mutant      PASS    no output changes under the tau port rule (pdr), both tags reach
                             ``list_done``, the mutant shows at step 25 without the rule
IR sum               PASS    VDD 0.34 + 1.42 = 1.77%, VSS 0.36 + 1.11 = 1.47%, at most 2.0%
===================  ======  =====================================================================

The flat hold miss of r10 behind ``u_tile_9`` (-1.7 ps at FF) is gone:
flat timing at FF holds +4.8 ps, the same as the top alone. Flat timing
prints ``NOTE 742 drivers drive nothing and have no parasitics``; the
script now counts loads over the whole net, across the tile pins, so a
port or tile-pin net without parasitics fails (``make
check-faults-scripts``).

``make check-faults-scripts`` on these inputs: every script fails on its
bad input with its own message, among them the four flat-timing faults
(a shift period of 300 ps, a tile netlist that does not link, a top net
and a tile net without parasitics) and the list-tag register stored
inverted.

CI (.ci/run) in a clean clone with an empty HOME and NUM_CORES=4, on
commit 1070d12: 12 passed, 0 failed in 865 s (it was recorded at about
35 minutes before; the top's placement stays in CI).

Not run: the hand-off views (the next milestone).
