r02: tile placement and the four-vector multiplier
===================================================

The first placed tile (n = 8, first RTL, SS corner, func SDC with 5% OCV
and 28 ps setup uncertainty, scan flops and clock gates in place) missed
setup in one place. From 7_place_timing.rpt::

  u_fourvec_unit/product_a_q[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  876.85  954.86  -78.01 (VIOLATED)
  u_fourvec_unit/product_b_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.81  964.93  -75.11 (VIOLATED)
  Startpoint: u_fourvec_unit/lookup_pt_q[3]$_DFF_P_

Every failing endpoint was a high bit of the two 15 x 18 products, from
the pT and table registers through the whole multiplier in one stage.
Synthesis built the partial products as ripple arrays, and the stage had
no room for them at 941 ps.

The fix is in the RTL: each product is split into two half products (the
low 7 and the high 8 bits of pT, each times the 18-bit entry), registered,
and added with the rounding in the next stage. The rounding adds half and
then corrects exact ties to even, which stays bit-exact against the C
model (all 8,388,608 pT and index pairs were compared in simulation). An
operand register was added in front of the table lookup, which had only
38 ps. The fixed tile latency is kept by starting the enumerator n-3
cycles before the store is complete, which the tile test at n = 10 and the
bench cover.

==========================  ==========  ===========
figure                      before      after
==========================  ==========  ===========
CONE_DEPTH                  8           10
setup WNS at placement      -78.0 ps    0 (worst +34.6 ps)
setup TNS at placement      -493 ps     0
cells after placement       n/a         27,088
utilization at placement    n/a         49.9%
SLVT share after placement  n/a         19.2%
slice report                n/a         clean, 1,224 registers
==========================  ==========  ===========

The worst paths after the fix (7_place_timing.rpt) are
``u_fourvec_unit/lookup_pt_q[0]`` to ``low_a_q[22]`` (+34.6 ps),
``factor_b_q[3]`` to ``high_b_q[23]`` (+39.0 ps), and
``u_fourvec_store/seed_entry[20]`` to ``u_mass_unit/sum_py_q[21]``
(+39.6 ps). Timing is at placement with ideal clocks and estimated
wires; the clock tree, hold repair and routing are the next milestone.
