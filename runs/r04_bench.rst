r04: bench and mutants on the RTL
==================================

The bench (tb/ttf_top_tb.sv) drives the top from the model's cases in
tests/cases and checks every tau list, its timing and the ring status. It
was written from the specification, and it tests the tile where it stands.
Ten runs are listed in designs/ttf_top.json.

From ``signoff run signoff/ttf_top.toml --only lock,design,bench,mutants``
in the CI lane (build/ci/top_function)::

  PASS  bench        14 of 14 items passed, 118 s
  PASS  mutants      2 of 2 items passed, 346 s
          note: survivor 13 (all): rtl/ttf_collect_chain.sv:90: u_collect.tag_q inverted
  figures: bench_event_interval_cycles=64 bench_latency_cycles=158 bench_latency_spread_cycles=0

The mutants of the default draw, from mutants/mutants.csv:

=============  ======  ========  ===========================
draw           caught  survived  proved equivalent, replaced
=============  ======  ========  ===========================
all (30)       29      1         3
control (20)   20      0         2
=============  ======  ========  ===========================

The bars are 26 of 30 and 14 of 20.

The first mutant runs, on the first cases, left four survivors: a
squarer tag bit in tile 11, an annulus radius bit in tile 1, a neighbour
bit in tile 8 and the collection chain's copy tag. The cases were then
reshaped so that seeds carry nine or more cone tracks, the best triplet
often uses neighbour slots 7 and 8 (the lists at n = 8 and n = 10 now
differ), and tracks lie on and one LSB beside the cone and annulus
boundaries in every tile. Three of the four survivors are now caught.

Open: ``u_collect.tag_q`` inverted still survives in signoff's draw.
That register names the configuration copy whose in-flight count is
lowered when a list leaves. In the mutated netlist the inverted output is
fed back through the register's hold path, so the register toggles every
cycle while the list goes out, and it is read only with ``list_done``,
which always comes 11 hold cycles after the load. At that cycle it shows
the right copy, so no port sees the change.
A bench check added for this case (``ring_busy`` must stay high while an
event tagged with the older copy is in flight, and fall within 12 ring
cycles once it is free, with a repeated update in the ``config`` run)
catches the register stored inverted in a local copy of the RTL, but not
this form.

Other draws (``--seed`` 1 to 5) left survivors in reset paths of the tile
and the spine (every replayed event reinitializes the tile, and the top
discards what was in flight), in enables whose extra loads write the same
data, and one real gap: in seed 4, a tile's store hand-over moved from
pair 60 to pair 52 is not seen by the top bench, because consecutive
events have the same windows except at configuration updates. The tile
test at ``CONE_DEPTH`` = 10 (``make -C tb tile10``, in CI) covers that
hazard, but it is not one of signoff's benches.

The seed-4 hand-over gap is caught since the ``handover`` run (r07).
