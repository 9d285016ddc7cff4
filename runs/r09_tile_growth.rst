r09: tile outline at the measured growth
========================================

The routed tile of r05 ended at 55.0% utilization against the 62%
target. Its outline came from the scan-flop area grown by 1.25 for the
clock tree and repair, while the tree, hold buffers and routing repair
added only 10% (3,685 um^2 with scan flops to 4,062.5 um^2 routed). The
growth factor is now 1.11 (``TILE_GROWTH`` in flow/tile/stages.mk).

The change was judged at global route first (``make tile-groute
TILE_GROWTH=1.11 NUM_CORES=4`` in a folder of its own) against r05b at
the same stage:

======================  ====================  ====================
figure                  growth 1.25 (r05b)    growth 1.11 (r09)
======================  ====================  ====================
die                     69.93 x 112.05 um     65.99 x 105.57 um
core                    7,447.2 um^2          6,600.5 um^2
scan cells / core       49.5%                 55.8%
global route, used      25.8%                 29.7% (M2 49.7%)
overflow                0                     0
setup at SS, repaired   +15.3 ps              +14.5 ps
hold at FF, repaired    +15.0 ps              +15.0 ps
======================  ====================  ====================

It was then taken to GDS with ``make tile-final NUM_CORES=4`` (the
committed flow with growth 1.11, 4 threads): the router ended with no
violation after 65 minutes of detailed routing, against 70 minutes on 8
threads for r05b.

``signoff run signoff/ttf_tile.toml -j 3 --record`` on it::

  SIGNOFF PASS ttf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

======================  ====================  ====================
figure                  r05b                  r09
======================  ====================  ====================
utilization             55.0%                 62.1%
setup at SS             +27.8 ps              +20.8 ps
hold at FF              +12.8 ps              +10.8 ps
cell area               4,062.5 um^2          4,065 um^2
wire length             140,370 um            143,851 um
power at TT             7.83 mW               7.84 mW
IR drop VDD / VSS       0.279% / 0.260%       0.345% / 0.360%
port skew               12.4 ps               14.8 ps
======================  ====================  ====================

The worst setup path is the same four-vector store to mass-unit sum, and
hold at FF is held by a gather neighbour register fed from the mass unit.
Flat timing reads hold inside a block 4 to 6 ps worse than the block
alone, so the 10.8 ps leaves about 5 ps at the top.

Not run: the tile at 1.11 with 8 threads, which ``make signoff`` uses by
default. Runs repeat exactly only at one thread count, so its figures may
differ slightly from these.
