r10: top scan chains in the RTL, ring clock tree and detailed route
===================================================================

The top was built again on the routed tile, first at growth 1.25 (r05b
rebuilt, r10a) and then at 1.11 (r09, r10b and r10c), with the chain
through the tiles declared in the RTL and a new ECO stage after the
detailed route (flow/top/eco.tcl).

Scan chains in the RTL
----------------------

``ttf_top`` now joins chain c of the tiles from ``scan_in[c]`` through
``u_tile_10``, 8, 6, 4, 2, 0, 1, 3, 5, 7, 9 and 11, and flow/top/scan.tcl
follows that chain through the netlist, fails unless it passes all twelve
tiles, and stitches the 1,592 top flops of each chain after ``u_tile_11``.
``signoff run --only equiv,structure,crossings`` on the stitched top of
r10a (a copy of the configuration that reads 5_scan.odb, not a sign-off
run)::

  PASS  equiv        6 of 6 items passed, 40 s
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
  PASS  crossings    6 of 6 items passed, 42 s

r06 had failed equiv on the 48 tile ``scan_in`` pins.

Ring clock tree
---------------

r10a (die 504.9 x 252.45 um) reached global route with no overflow
(17.15% used) and 36 slew buffers, but hold repair found 1,817 endpoints,
worst -216.9 ps on ``u_config_ring/ring_q[9]`` D, and had not finished its
first iteration after 25 minutes; the run was stopped. On its clock-tree
database the ``ring_clk`` registers arrived at FF between 190 and 330 ps
with placement parasitics. The two ring clock gates sat at x = 156 um,
and each of their trees spread 208 and 207 registers over 216 um
(``Average sink wire length 138.17 um`` in the tree builder's report),
following the configuration copies along the spine.

r10b moved all 1,352 ring cells after global placement into a box beside
the north SRAM block, under the ring pins, as the plan puts the ring in
the north-west corner. Its ring registers arrived within 103 to 111 ps
at FF with global-route parasitics, but the 207 ``transfer_data`` and 35
status nets then ran from that corner to the copies at x = 140 to 280 um
through the west end of the spine, its most crowded part. Global routing
still ended without overflow after 26 extra iterations, by detouring
nets down the channels and along the die edges (vertical demand on M3
341,005 against 241,369 in r10a, M7 24,924 against 3,565). repair_design
then buffered the detoured wires where they ran, 132 buffers over the
tiles and more along the die edge, and the stage stopped::

  [INFO DPL-0034] Detailed placement failed on the following 53 instances:
  [ERROR DPL-0036] Detailed placement failed.

The ring is therefore placed freely again, and each ring clock gate is
cloned by region as the core's gates are (r10c).

Route (r10c)
------------

r10c is the committed flow on the tile of r09 (``make top-final
TOP_ECO=0``, 8 threads): die 481.14 x 240.57 um, spine 27.27 um. The
clock gates on both clocks got 17 clones. Global routing reached no
overflow (17.47% used), its repair buffered 14 slew misses and inserted
35 hold buffers (worst -128.5 ps on a configuration copy's SI before,
+1.1 ps after, ``RSZ-0064`` for the 5 ps margin), and left setup at
-1.9 ps with estimated wires. The stage took 15 minutes.

The detailed route ended clean after 67 minutes on 8 threads::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 04:48:56, elapsed time = 01:07:32, memory = 7686.25 (MB), peak = 9271.95 (MB)

Fill, netlist, SPEF and the GDS with the twelve tiles merged took 1
minute. The flow's own reports on extracted parasitics, one corner a
session (reports/final_*.rpt)::

  func SS: setup WNS -124.1 ps, TNS -559.2 ps, hold WNS 0.4 ps, TNS 0.0 ps
  func FF: setup WNS 230.9 ps, TNS 0.0 ps, hold WNS -0.3 ps, TNS -0.3 ps
  shift SS: setup WNS 279.6 ps, TNS 0.0 ps, hold WNS 4.5 ps, TNS 0.0 ps
  shift FF: setup WNS 546.3 ps, TNS 0.0 ps, hold WNS 1.4 ps, TNS 0.0 ps
  slew, capacitance and fanout violators: 216 at SS, 148 at FF

The setup misses are the arbiter's ``phi_difference`` registers. On the
worst path ``u_arbiter/head_q[0]`` drives a BUFx10 with 81 loads and
75.3 fF, whose far loads see a slew of about 500 ps (limit 320 ps), so
one AND2x4 on the path takes 220.5 ps; the launching register's clock
is also 98 ps later than the capturing one. The other slew misses are
the same kind of long high-fanout net in the arbiter, and the
``scan_mode`` net at the clock gates' SE pins. Global route had shown
only 14 slew misses, so its wire estimate is well short of the
extraction on these nets. The ECO stage now runs repair_design before
the timing repairs.

At SS, each tile's clock pin plus its insertion leads the mean of its
facing registers by 2.5 to 44.4 ps (u_tile_9 616.1 against 660.5 ps); seven
of twelve are over the 20 ps of finding 8.

ECO (r10d)
----------

flow/top/eco.tcl was run by hand on a copy of r10c's routed database (6
threads). On OpenRCX parasitics read for each corner it began from
setup -124.1 ps and hold -0.3 ps. repair_design (55 slew misses, 24
buffers), setup repair (32 cells resized, 1 cloned) and hold repair (61
buffers) ended at +0.5 ps setup and +5.0 ps hold on estimated wires for
the changed nets (``EST-0027``, wire-load models), and 237 nets lost their
wires. The detailed route then stopped::

  INSTTERM: (INST/CELL/TERM/NET) u_config/_1373_ OA21x2_ASAP7_75t_SL A1 u_config/_0570_
  Error: checkConnectivity break, net trk_a_data[21]

with exit code 139. The stage is off by default (``TOP_ECO=0``) until the
router's break is understood; the closing notes suggest destroying every
wire and keeping the guides when an incremental route fails.

Sign-off of the top (r10c)
--------------------------

``signoff run signoff/ttf_top.toml -j 8 --record`` on r10c, with the
tile's whole run of r09 on the same GDS (levels passes)::

  SIGNOFF FAIL ttf_top (not signed off): 26 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  fail setup/func/SS: -0.12411 ns (at least 0), u_arbiter/head_q[0]$_SDFFE_PN0P_/QN to u_arbiter/g_unit[1].phi_difference_q[9]$_DFF_P_/D; 10 of 19149 endpoints miss, by 0.5592 ns in all
  fail hold/func/TT: -0.000664 ns (at least 0), u_spine_east/data_out[26]$_DFF_P_/QN to u_config/g_copy[0].copy_q[64]$_DFF_P_/SI; 1 of 18735 endpoints miss, by 0.000664 ns in all
  fail slew/func/SS: 216 pins over; worst u_arbiter/_10316_/C 0.5088 ns (at most 0.32), u_arbiter/_10328_/C 0.5087 ns (at most 0.32)
  PASS  drc          3 of 3 items passed, 2273 s
  PASS  levels       1 of 1 items passed, 0 s

The flow's own reports give the same setup and slew figures. equiv, lvs,
routing, drc (245 of 1,225 windows drawn), crossings, clocks, gatesim and
mutants pass. Power is 168.4 mW at TT with the tiles' own runs.

ir failed because its feed points still came from the die of r06::

  drop/VDD error power.sources: ['M9', 482.18, 19.0] lies on no wire of VDD

signoff/ttf_top.sources.toml is now written again from r10c's grid
(``make top-sources``: 50 VDD and 36 VSS bumps).

Own scripts on r10c
-------------------

``make signoff-scripts`` (2 or 3 threads) on the routed tile of r09 and
the top of r10c, reading both signoff runs' netlists and parasitics:

===================  ======  =====================================================================
script               result  figure
===================  ======  =====================================================================
scan shift, tile     PASS    4 chains of 993 flops, walking 1 and random sequence, 3,053 cycles
scan shift, top      PASS    5 chains of 13,508 / 13,508 / 13,508 / 13,508 / 473 flops, 40,598 cycles
four-state reset     PASS    no unknown control output over 2,824 core and 272 ring cycles
flat timing func SS  FAIL    setup -124.1 ps, TNS -559.2 ps (the top's own arbiter paths), hold +0.4 ps
flat timing func FF  FAIL    hold -1.7 ps, TNS -5.7 ps, ``u_tile_9`` cand_data to ``u_collect.word_behind``
flat timing shift    PASS    SS setup +295.2, hold +4.5 ps; FF setup +544.7, hold +1.4 ps
utilization          PASS    62.1% (4,098.6 of 6,600.5 um^2), target 62% +/- 0.5
channels             PASS    4.00 to 4.14 um, at most 10 um
SLVT share           PASS    tile 18.1%, top 14.7%, at most 32%
slice placement      PASS    1,224 registers within 2 rows, setup +20.8 ps, hold +10.8 ps
===================  ======  =====================================================================

Two scripts were corrected on the way. Flat timing first failed on 664
unannotated drivers, all of them the open outputs of the tile tree's dummy
loads (``clkload*/Y``, no load on the net); a driver that drives nothing
is now counted with the unloaded input ports. The utilization script
judged 62% as a ceiling, so it passed the 55.0% tile of r05 that the
README listed as a miss and failed the 62.1% tile; it now holds the
figure to the target at the precision given (61.5% to 62.5%), and fails
on r05b's 55.0% and on the bad input (a 40% target).

The flat hold miss at FF is finding 8 seen across a tile pin: the tile's
cand_data register is clocked at 325.1 ps and the collection register
that takes it at 393.1 ps, so the top's hold buffers leave 1.7 ps short.
The top alone, timed through the tile's Liberty view, does not show it.

``signoff run --only ir`` with the new feed points (a partial run, its
own folder)::

  fail drop/VDD: 5.2711 % (at most 1.5), 36.9 mV at clock_tap_sram_north_delay_16 (16.713, 221.13)
  fail drop/VSS: 9.3539 % (at most 1.5), 65.5 mV at clock_tap_sram_north_delay_15 (16.713, 220.86)

From its voltage files, VDD exceeds 1.5% only west of x = 20 um, in the
channel between the SRAM columns where the SRAM clock tap and its delay
buffers sit (11,382 instances, 90th percentile 0.69%). VSS exceeds it at
190,753 of 580,301 instances (90th percentile 3.11%, 99th 5.67%). The
bump script gives VSS 36 bumps against 50 for VDD on this die, and the
grid between the SRAM columns is not strapped like the rest. Neither
was changed in this run.

The whole run was then repeated with those feed points (``signoff run
signoff/ttf_top.toml -j 8 --record``, 40 minutes, drc 2,256 s)::

  SIGNOFF FAIL ttf_top (not signed off): 26 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  fail drop/VDD: 5.2711 % (at most 1.5), 36.9 mV at clock_tap_sram_north_delay_16 (16.713, 221.13)
  fail drop/VSS: 9.3539 % (at most 1.5), 65.5 mV at clock_tap_sram_north_delay_15 (16.713, 220.86)

Slack and slew are as above. The IR sum script on the two whole runs::

  FAIL ir drop: VDD 0.34 + 5.27 = 5.62%, VSS 0.36 + 9.35 = 9.71%, over the 2.0% limit on VDD, VSS

Not run: the ECO to its end, flat timing after it, and the top at 8
threads on the tile at 8 threads (``make signoff`` as committed). The bad
input of flat timing (a tight period) no longer tells the check's failure
apart from the design's own setup miss, and the new branch for drivers
that drive nothing has no bad input of its own.
