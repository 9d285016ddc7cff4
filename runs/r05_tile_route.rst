r05: tile clock tree, routing and first whole sign-off
======================================================

The tile was taken from its placed database (r02) through the clock
tree, global and detailed routing, fill and GDS in the flow's own stages
(flow/tile: cts.tcl, groute.tcl, route.tcl, final.tcl, gds.sh), with the
slow (SS) and fast (FF) libraries loaded as two timing corners for every
repair. Run r05a is the first pass, which was judged by a whole
``signoff run``; run r05b carries the fixes that r05a called for.

Run r05a
--------

Clock tree. ``clock_tree_synthesis`` with BUFx12 root and buffers, clock
wires estimated on M5 (``set_wire_rc -clock -layer M5``), and the 35
clock gates as sinks with trees of their own. The builder first stopped
with ``[ERROR CTS-0118] No phyiscal master cell found for dummy cell
INVx3_ASAP7_75t_L`` in the two-corner session, and dummy loads were
turned off. After the tree the SDC is read again with
``::clock_tree_built`` set, so the port budgets count from the mean clock
arrival, and setup, then hold with a 10 ps margin, are repaired with
``scan_en`` free.

Nearly all of the 2,043 hold misses before repair were chain links (QN
to SI of neighbouring flops), which got one buffer each: 3,160 hold
buffers, 6% of the cell area.

Global route. Signals on M2 to M6, the clock on M4 to M6, the platform's
flat 0.25 adjustment. No overflow; M2 35%, M3 41%, M4 21%, M5 and M6
under 10%. Repair on global-route parasitics: setup -22.7 to +0.9 ps,
77 hold buffers.

Detailed route. 70 minutes on 8 threads, far longer than the size
suggests::

  [INFO DRT-0199]   Number of violations = 8184.
  eolKeepOut           0   2688      0    450      0    262      0     18
  Short                0    630     23    209      1    100      5     15

The markers are mostly M2 end-of-line keep-outs. A density map of the
global-routed database in 5 um bins shows the band next to the pins
(y < 5 um) at 97 to 106% cell area against 45 to 75% elsewhere: it holds
1,156 hold buffers, 423 port flops, 388 port buffers and 298 inverters.
Every tile input has a hold budget of 0 from the mean clock arrival, so
each port register needs 20 to 30 ps of hold delay, and the chain link
beside it another buffer. The iterations then fell to 1,358, 1,076, 53
and 0 violations.

Fill, GDS and views. Filler and decap cells of all three Vts (the placer
matches each gap to its neighbours' implant: ``[ERROR DPL-0050] No
fillers found for RVTN`` with LVT alone). The GDS is streamed by KLayout
from the DEF with a run-time .lyt whose LEF paths count from the DEF's
folder; gds_check.py counts the router's vias in it (VIA12 89,733 to
VIA56 2,034, equal to the router's summary) and fails on a GDS streamed
without signal routing. The top's views are written from the routed
tile, one corner a session, with OpenRCX parasitics and propagated
clocks, without a driving cell:

======  ==================================  ==================
corner  clock arrival at registers          clk to cand_* max
        (min / mean / max)
======  ==================================  ==================
SS      168.2 / 188.0 / 206.9 ps            317.0 to 364.7 ps
TT      124.3 / 140.2 / 153.2 ps            226.8 to 258.6 ps
FF      99.4 / 113.1 / 123.1 ps             175.5 to 197.5 ps
======  ==================================  ==================

Whole sign-off of r05a
----------------------

``signoff run signoff/ttf_tile.toml`` on r05a (kept as a copy, judged
with ``-D tile_build``), 40 minutes on 4 cores: 23 checks passed, and
three failed, each now in signoff/pending.

===========================  =====================================
figure                       r05a
===========================  =====================================
setup, func, SS              -6.7 ps, 1 of 7,979 endpoints
hold, func, FF               +3.8 ps (chain link)
setup, func, FF              +223.3 ps
max slew                     36 pins over at SS (scan_mode to SE)
cells placed                 29,573 (no taps or fill)
utilization                  54.6% (limit 62%)
SLVT share                   17.6%
clock skew, port skew at SS  38.7 ps, 12.7 ps
static IR drop               0.305% VDD, 0.276% VSS (limit 0.5%)
power (TT, workload)         7.89 mW
router and deck DRC          0, 0 (17,542 stock markers not judged)
LVS, equivalence, RTL        pass
gatesim, coverage, mutants   pass (coverage 100% of lines and
                             branches; mutants 29 of 30, 19 of 20)
slice report                 clean, 1,224 registers
===========================  =====================================

Causes of the three failures:

- slack: one endpoint (``operand_busy_q`` to ``factor_a_q[0]``). Repair at
  global route left +0.9 ps with no margin, and extraction took 7.6 ps.
- electrical: ``scan_mode`` reaches the 35 clock-gate SE pins with no
  buffer. The func SDC holds it at 0 and repair_design skips a constant
  net, so neither the placement nor the tree stage buffered it.
- structure: ``scan_in[0]`` to ``[3]`` read by nothing, and four hold
  buffers undriven, in the netlist only. write_verilog joins an input
  port only to a net of the port's own name, and the placement stage had
  given the scan input nets other names. The database is connected, and
  the scan shift simulation of the exported netlist fails for the same
  reason (r08).

Run r05b
--------

Fixes: the placement stage names each scan input net after its port;
``scan_en`` and ``scan_mode`` are free during repair_design at the tree
and global-route stages; setup and hold repair with 15 ps margins; hold
repair may use the HB delay cells (HB1xp67 to HB4xp67), freed only
around ``repair_timing -hold``; global-route adjustments of 0.5 on M2,
0.4 on M3, 0.2 on M4 and 0.1 on M5 and M6, to leave M2 for pin access.
r05b is built by ``make tile-final`` from this commit's flow.

============================  ================  ================
figure                        r05a              r05b
============================  ================  ================
hold buffers at the tree      3,160 BUFx2       2,577, nearly all
                                                HB4xp67
setup at SS after the tree    +6.2 ps           +18.1 ps
hold at FF after the tree     +8.6 ps           +13.7 ps
M2 demand at global route     66,730            54,254
M3 demand at global route     109,990           96,153
router violations, iter. 0    8,184             6,722
detailed route                70 min            68 min, at low
                                                priority
============================  ================  ================

r05b's detailed route ran at a lower scheduling priority beside other
runs, so its time is not comparable. The rows at the spine edge are still
nearly full.

Whole sign-off of r05b
----------------------

``signoff run signoff/ttf_tile.toml`` on r05b, 38 minutes on 4 cores::

  SIGNOFF PASS ttf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==============================  ======================  ======================
figure                          r05a                    r05b
==============================  ======================  ======================
verdict                         OPEN (3 checks failed)  PASS
setup, func, SS                 -6.7 ps                 +27.8 ps
hold, func, SS / FF             +18.5 / +3.8 ps         +29.3 / +12.8 ps
setup, func, FF                 +223.3 ps               +231.2 ps
max slew                        36 pins over at SS      0
cells placed (no taps, fill)    29,573                  28,969
cell area                       4,028.9 um^2            4,062.5 um^2
utilization (limit 62%)         54.6%                   55.0%
SLVT share (limit 32%)          17.6%                   18.1%
wire                            147,645 um              140,370 um
clock latency at SS, skew       219.2 ps, 38.7 ps       219.8 ps, 38.3 ps
port skew at SS (limit 47 ps)   12.7 ps                 12.4 ps
static IR drop (limit 0.5%)     0.305% VDD, 0.276% VSS  0.279% VDD, 0.260% VSS
power (TT, workload)            7.89 mW                 7.83 mW
DRC (router, deck)              0, 0                    0, 0
mutants (all, control)          29 of 30, 19 of 20      29 of 30, 19 of 20
slice report                    clean                   clean, slack +27.8 ps
==============================  ======================  ======================

The deck ran on 36 of the die's 84 windows and left out 16,571 markers
of 16 rules that stock blocks break too. The mutant survivors are a
slot clock gate's clock inverted at one ICG, and the store write enable
of a four-vector kind stuck at 1, whose wrong write is corrected in the
next cycle before the entry is read (r07).

Open: utilization is 55.0%, under the 62% target. The outline took a
growth of 1.25 from the scan-flop area for the tree and repair, and the
real growth was about 1.10, so the tile could shrink by about a tenth,
which moves the top's tile grid. The detailed route spends most of its
hour on M2 end-of-line markers next to the pins.
