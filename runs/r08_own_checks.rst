r08: the project's own sign-off scripts
=======================================

Seven short scripts cover the targets that ``signoff`` does not measure
(flow/checks, make targets in flow/checks/scripts.mk, all of them behind
``make signoff-scripts``). Each prints one PASS or FAIL line with its
figure and fails when an input, a report section or a tool is missing.
Each was seen to fail on its own bad input (``make
check-faults-scripts``, 5 minutes 44 seconds):

====================  ==================================================  ==============================
script                bad input                                           failure seen
====================  ==================================================  ==============================
scan shift            one scan flop's SE tied low in the netlist          chain stops, wrong bits
four-state reset      ``listing_q`` without its reset                     unknown control output
flat timing           a 700 ps clock                                      negative setup slack
tile utilization      a limit of 40%                                      over the limit
channels              ``u_tile_0`` moved 8 um east                        channel of 11.94 um
SLVT share            a limit of 10%                                      over the limit
slice placement       one slice register moved 3 rows                     register out of its rows
IR drop sum           a report with 2.08% on VDD                          over 2%
====================  ==================================================  ==============================

How they work
-------------

- Scan shift: Verilator on the final netlist, with cell models that
  Yosys writes from the Liberty functions and the clock gates' own models
  in tb/gate. ``scan_en`` and ``scan_mode`` are held at 1, a walking one and
  a random sequence longer than the chain are shifted in, and every bit
  is compared at ``scan_out``. Chain lengths and polarity are traced in the
  netlist (SDFH has only QN). At the top, every tile netlist is a block of
  its own, and each chain must pass the chain of the same index in every
  tile. The simulation has no delays, so it proves connection and
  polarity, not shift timing, which the ``shift`` mode of ``signoff``
  times.
- Four-state reset: Icarus on the RTL of both levels. Both resets are
  asserted from time 0; after their release no control output
  (``tau_valid``, ``tau_last``, ``ring_busy``, ``ring_data_out`` and every
  tile's ``cand_valid``) may be X or Z in any cycle, while the ring loads a
  configuration and three frames of the workload case pass.
- Flat timing: OpenSTA with the top's and the tile's final netlists, the
  top's parasitics and each tile copy's (``read_spef -path``), the top's
  SDC, one corner a session, setup and hold in ``func`` and ``shift``.
- Tile utilization (cells and taps over the core, fill left out) against
  62%, channels in x between neighbouring tiles of one row against
  10 um, SLVT share (logic cells, no taps, fill or macros) against 32%.
- Slice placement: the placement report on the final tile database, with
  the tile's setup and hold slack read from its ``signoff`` report, which
  must come from that exact database.
- IR drop: the drops of VDD and VSS from the two levels' ``signoff``
  reports, added per rail, against 2%. On the tile's real report it reads
  0.279% on VDD and 0.260% on VSS; the top's report does not exist yet.

Results
-------

On the routed tile r05b, with its whole ``signoff`` report, and on the
top after its clock tree (build/ttf_top/6_cts.odb of r06b, the last top
database), on 2 threads:

=================  ==============================================  ======  =======
script             figure                                          result  time
=================  ==============================================  ======  =======
scan shift, tile   4 chains of 993 flops, walking one and random   PASS    149 s
                   sequence, 3,053 cycles, no wrong bit
scan shift, top    5 chains (4 of 13,508 flops through all twelve  PASS    428 s
                   routed tiles, 1 of 473), 40,598 cycles, on the
                   top's netlist after its clock tree
four-state reset   no unknown control output over 2,824 core and   PASS    13 s
                   272 ring cycles, 24 tau entries
flat timing        not run: no routed top                          FAIL
tile utilization   55.0% (4,098.2 of 7,447.2 um^2), at most 62%    PASS    1 s
channels           widest 4.09 um (tiles 10 and 8), limit 10 um,   PASS    1 s
                   top after its clock tree
SLVT share         tile 18.1% (5,238 of 28,969 cells), top 15.5%   PASS    3 s
                   (6,357 of 41,038) after its clock tree
slice placement    1,224 registers within 2 rows, setup +27.8 ps,  PASS    1 s
                   hold +12.8 ps from the tile's signoff report
IR drop sum        no whole run of the top                         FAIL
=================  ==============================================  ======  =======

The scan shift of the first routed tile (r05a) failed at once::

  FAIL scan shift ttf_tile: chain 0: 0 next stops after 0 flops, at net scan_in[0]

which is the same fault as that run's structure failure: the exported
netlist left ``scan_in`` open (r05). During development, flat timing ran
on netlists and parasitics estimated from the placed databases with
ideal clocks: setup held at SS, and hold missed at FF by 10.9 ps (TNS
-268 ps) on the SRAM write-data pins, before any hold repair. That
figure says nothing of the routed design.

Choices: the SLVT share counts logic cells, without taps, fill, decaps
and macros; the four-state run judges
``tau_data`` and ``cand_data`` as data, counting their unknown cycles
without failing on them; the channel check judges the gaps in x between
tiles of one row, since the gap across the spine is the spine itself.

The four-state bench (flow/checks/xprop_tb.sv) repeats the ring-load
and reset tasks of the top testbench, because it runs in Icarus on its
own; a shared include would serve both.
