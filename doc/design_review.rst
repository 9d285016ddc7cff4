Design review
=============

The plan was reviewed by reading, before design work, against the
requirements. The findings below were fixed in the plan. A second
reading of the plan, also without runs, raised cases R1 to R4, which are
settled in the specification. Each row names the test or run that covers
it. The release run r13 rebuilt both levels from a clean checkout with
the same layouts as r12 and r12c, so a row that names r12 or r12c holds
for the released design too. Bench runs are the plusargs entries of designs/ttf_top.json; their
results are in runs/.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - An update that lands at an event boundary gives the event an old
       seed threshold with new tile windows, and gives the arbiters of the
       two previous events a new overlap threshold.
     - serious
     - Two core copies; each event is tagged at the first cycle of its
       frame and every unit uses the tagged copy. A transfer is written
       only into a copy that no event in flight uses.
     - Bench run ``config``: every list equals the model's list under
       exactly one configuration, and the change is monotonic.
   * - 2
     - A core reset alone leaves the core on reset values while the ring's
       shadow still holds the configuration.
     - serious
     - The core reset clears both copies' valid flags; the core asks the
       ring for the shadow, and events are dropped and counted until a
       valid copy is held.
     - Bench runs ``core_reset`` and ``ring_reset``, each in mid-traffic
       and mid-transfer, with an access in the first cycle after release,
       and ``status`` for the drop counters.
   * - 3
     - Registering ``scan_en`` and ``scan_mode`` at the pins puts them in a
       chain and breaks shift.
     - serious
     - Clocks, raw resets, ``scan_en`` and ``scan_mode`` are not registered
       and go out on buffer trees.
     - ``shift`` mode timing at both levels (whole ``signoff`` runs, shift
       met, r13); scan shift simulation of the routed tile and the routed
       top, every chain (r13).
   * - 4
     - An early or one-sided ``last`` is not caught; replays overlap, or two
       events merge in one slot.
     - serious
     - The input checks the spacing and the alignment of ``last``; a bad
       event is dropped and counted, and the input resynchronizes.
     - Bench run ``badlast``.
   * - 5
     - At n = 10 the next event's seed and windows reach the tile while the
       previous event still enumerates.
     - serious
     - The enumerator takes its own copies of the seed fields and the cut
       windows at the store hand-over; store entries are 82 bits.
     - Tile test at ``CONE_DEPTH`` = 10 against the model (``make -C tb
       tile10``), events back to back, and bench run ``handover``, whose
       windows change between events that fill every neighbour slot
       (r07).
   * - 6
     - The seeds of ranks 10 and 11 reach the tiles with the first replay
       pair, so pair 0 is compared with the previous seed.
     - serious
     - SRAM reads start at T+8, and the seed bus ends before the first pair.
     - Bench run ``corners``: seeds of ranks 10 and 11 in slot 0 of sectors
       0 and 4.
   * - 7
     - The SRAM's signal pins are all on its west edge; unrotated, no SRAM
       faces the logic.
     - serious
     - Every SRAM is placed MY, with 10 um channels between the columns.
     - Floorplan check in CI (``make check-floorplan``): orientation MY and
       the pin side.
   * - 8
     - The tile clock pin is not balanced with the top's registers; about
       4,900 tile inputs miss fast-corner hold.
     - serious
     - The top's own trunk to the tile clock pins, with the spine registers
       on taps delayed by each tile's measured insertion.
     - Own check ``check-tile-pins``, tile pins against their facing
       registers on the routed top (r16: 6.8 to 11.2 ps after them at SS
       and 8.0 to 12.7 ps before them at FF, met, with the tile clock
       drivers chosen in the ECO stage; r13 had 22.5 ps at SS); flat
       timing across the hierarchy at SS and FF (r16: setup +7.0 ps at
       SS, hold +7.1 ps at FF, met).
   * - 9
     - One feed point per 50 um bump gives 1.7 to 2.0% drop, over the top's
       1.5% share.
     - serious
     - Each bump is modelled as points along the M9 straps under its pad,
       with a bump over each SRAM block.
     - ``signoff`` ir at both levels and the IR sum script: the tile drops
       0.34% VDD and 0.36% VSS, the top 1.42% and 1.11%, the sum 1.77% and
       1.47% (r13).
   * - 10
     - The tile outline leaves no room for the tree and repair; 60 x 97 um
       ends at 66 to 75%.
     - serious
     - Outline from the scan-flop area times 1.16 to 1.33, over 0.62;
       the routed tile grew by 1.10, so the flow uses 1.11.
     - Utilization check on the placed tile (CI) and the routed tile
       (r08: 55.0% at 1.25; r09: 62.1% at 1.11).
   * - 11
     - The sector was taken from a field that the track word lacks, so
       stream-B tracks read as sector 0 and are dropped.
     - serious
     - The sector is phi[11:9]; the stream-to-sector mapping is part of the
       interface.
     - Bench run ``workload`` (full events) and ``corners`` (tracks on the
       wrong stream, more than 16 in a sector).
   * - 12
     - Saturating each square before the subtraction gives a false m^2 of
       0, which passes a window from 0.
     - minor
     - A negative m^2 is clamped to 0, and a triplet with any saturated
       square fails the cuts.
     - Bench run ``corners``: three tracks at full pT; model self-check.
   * - 13
     - The platform's SRAM model is single-port and ORs writes into the old
       word, so a reused slot replays old OR new data.
     - minor
     - The wrapper's model is the project's own, with the Liberty's pins and
       a write that replaces the word.
     - Every bench run has more than eight events, so slots are reused.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A ring reset while a transfer waits for a free copy clears the
       shadow and the request in one ring edge, while the core's
       synchronizer still shows the request. If the copy frees in that
       window the core loads cleared data.
     - serious
     - The shadow data has no reset and changes only on an accepted
       update, which needs the handshake idle and, after a ring reset,
       4 ring cycles with the acknowledge low. Only control flops are
       reset. The core takes the whole update or none of it.
     - Bench run ``ring_sweep``: the ring reset swept across the cycles
       round the core's capture of a pending transfer.
   * - R2
     - After a ring reset alone and then a core reset alone, the shadow
       holds no configuration; waiting for one keeps ``ring_busy`` high for
       ever, and sending it loads zeros as valid.
     - serious
     - The shadow has a valid flag that travels with each transfer. An
       invalid shadow is answered as none, ``ring_busy`` falls, and the core
       drops events until an update. After a transfer cut by a core reset
       the shadow, which holds that update, is what the reload restores.
     - Bench run ``core_after_ring``.
   * - R3
     - After a core reset, a configuration that becomes valid in mid-frame
       lets the rest of the frame pass as a whole event.
     - serious
     - After a core reset, a bad ``last``, or any cycle without a valid
       copy, every track up to and including the next aligned ``last`` is
       dropped, and that ``last`` gives no list.
     - Bench runs ``midframe`` (configuration made valid in mid-frame
       after a core reset) and ``badlast``.
   * - R4
     - ``last`` with ``valid`` low is undefined, so an event with one empty
       stream looks one-sided; the null tau entry is undefined too.
     - serious
     - ``last`` counts whatever ``valid`` is. Every list has twelve entries
       with ``tau_valid`` high; the null entry is 64'h0, and a real
       candidate always has bit 63 set.
     - Bench run ``corners``: events with one empty stream and with no
       tracks.

Closure reading
---------------

A reading of the first routed top (r10) before closure raised cases C1
to C12. C2 changes the clock structure, so it was reviewed as the plan
was, with its failing case worked through before the run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The command's misses stood under the project's own keys, so a run
       with every miss listed read SIGNOFF FAIL instead of OPEN.
     - minor
     - signoff/pending lists the command's misses as NAME:CHECK:ITEM and
       keeps rows without a colon for the own scripts only.
     - Whole ``signoff`` run of the top (r12).
   * - C2
     - The single trunk made every tap wait for the east end: about
       620 ps at SS, up to 25 delay buffers a tap, and 22 of them between
       the north SRAM columns, where the IR hot spot was.
     - serious
     - A balanced tree along the spine to eight region leaves, the tile
       pins fed one level above, taps for the registers that face each
       tile, and delay buffers of two Vts (doc/plan.rst, Clocks). The
       latency floor stays the east tile's wire plus the tile's 189 ps.
     - Tap arrivals after the tree and the tile-pin table (r11, r12);
       flat timing at SS and FF (r12).
   * - C3
     - The top dropped 5.27% on VDD and 9.35% on VSS against 1.5%: VSS
       had 36 bumps against 50 and none near the west and south edges,
       the M8 and M9 straps were 10.8 um apart, and the SRAM channel's
       rail reached a via stack only every 5.4 um.
     - serious
     - Equal, mirrored bump arrays of 50 a rail reaching the edges, M8 and
       M9 straps every 5.4 um, and M5 every 2.7 um with a pair in the SRAM
       channel (doc/plan.rst, Power grid). Straps over the SRAMs were
       tried and left out, since their M6 stalled the detailed route
       (r12a).
     - ``signoff`` ir on r10c's placement with the new grid (r11, r12a),
       and on the routed top (r12); IR sum script (r12).
   * - C4
     - An arbiter register drove 81 loads through one BUFx10 with 509 ps
       of slew, launched 98 ps after its capture, and missed setup by
       124 ps.
     - serious
     - Fanout limit of 20 and 80 um wires in every electrical repair, the
       arbiter's registers on one tap, and the east strip cut from 15 to
       6 um with its width given to the west strip.
     - Setup after the tree and at global route (r11), whole ``signoff``
       run (r12).
   * - C5
     - Extraction found 216 pins over the slew limit where global route
       had shown 14.
     - serious
     - 20% slew and capacitance margin at placement, after the tree and
       at global route; ``scan_en`` and ``scan_mode`` buffered as trees with
       the case analysis released. The estimate's resistance is at or
       above the extraction rules' on every layer, so its layer RC stays.
     - Wire estimate against extraction (r11); slew in the whole
       ``signoff`` run (r12).
   * - C6
     - One SI pin missed hold by 0.7 ps at TT after a 10 ps margin, and
       flat timing missed hold by 1.7 ps behind ``u_tile_9``.
     - serious
     - Hold margin of 15 ps at global route, and the facing taps matched
       to their tile (C2).
     - Hold in the whole ``signoff`` run (+4.8 ps at FF, +9.8 ps at TT) and
       flat timing at FF (+4.8 ps), r12c.
   * - C7
     - The ECO stage's router stopped with "checkConnectivity break"
       (exit 139) on the routed top.
     - serious
     - The stage repairs on extracted parasitics and routes every signal
       wire again inside the kept guides, since an incremental route of
       the routed top stopped on nets the repair had not touched
       (DRT-1231).
     - ECO stage on r12b's routed database: setup -8.5 to +2.4 ps, no
       router violation, then the whole ``signoff`` run passes (r12c).
   * - C8
     - The tile reads neither the quality and zero fields of the replay
       words nor 14 bits of the seed words, yet the top registered them
       and routed them to all twelve tiles.
     - minor
     - The fields stop at the mouth (commit 588a510); the tile keeps its
       pins, which the top ties low.
     - Bench and mutants on the new RTL (r11); equiv in the whole
       ``signoff`` run (r12).
   * - C9
     - The tile's figures came from 4 threads while ``make signoff`` uses 8.
     - minor
     - NUM_CORES = 8 for both levels. The tile rebuilt at 8 threads gives
       the same DEF as at 4.
     - Whole ``signoff`` run of the tile (r12).
   * - C10
     - The flat-timing bad input failed only on the design's own setup
       miss, the dummy-load branch had none, and the ``u_collect.tag_q``
       mutant survived without an argument.
     - minor
     - New bad inputs that fail for their own reasons, and a proof that
       the mutant changes no output while lists keep their spacing.
     - ``make check-faults-scripts`` and ``check-list-tag`` (r12).
   * - C11
     - The plan sized the top at 16,000 cells; it synthesizes to 26,268.
     - minor
     - doc/plan.rst (Sizing) gives the count by unit.
     - flow/top/unit_cells.py on the synthesized top (r11).
   * - C12
     - CI was recorded at about 35 minutes against an aim of 20.
     - minor
     - The last CI runs took 895 s and 865 s; the top's placement stays
       in CI.
     - CI in a clean clone with an empty HOME at 4 threads: 12 passed in
       865 s (r12).

Clock structure review
----------------------

C2 changes the architecture's clocking, so the new Clocks section of
doc/plan.rst was reviewed by reading, against the requirements only,
before the routed run. Cases K1 to K5 came from that reading.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - With every tap brought to the latest tile (about 550 ps at SS), the
       tau registers' clock-to-output and wire miss the 470 ps output
       budget by about 185 ps.
     - serious
     - None needed: the port budgets are set from the mean clock arrival
       at the registers, since the chip balances its clock to the
       block's latency. doc/plan.rst now says so.
     - Setup on the tau outputs and track inputs in the whole ``signoff``
       run (r12).
   * - K2
     - The plan read as if the delay buffers were set before the tree
       builder, so a tap with a deep tree, a gated tap and an SRAM tap
       would land 40 to 90 ps apart.
     - minor
     - The flow sets them after the tree builder, on the mean arrival at
       each tap's registers; the plan's wording is corrected.
     - Tap arrivals after balancing (6_cts_balance.rpt, r11 and r12).
   * - K3
     - The tile's registers span 168 to 207 ps at SS, but facing taps are
       matched to the tile's mean, so some tile-pin paths see up to 31 ps
       of skew and need hold buffers at FF.
     - minor
     - The top's timing reads the tile's Liberty view, whose arcs carry
       each pin's own register latency, so hold repair at the top sees
       the real skew; the hold buffers are in the routed counts.
     - Flat timing at FF across the tile pins and hold in the whole
       ``signoff`` run (r12).
   * - K4
     - Delay buffers sit ahead of the clock gates and switch while a gate
       is off.
     - minor
     - None: the 255 delay buffers of r12 draw about 0.3 mW of the
       168 mW, and one chain a gate keeps each gate's tree local.
     - Power in the whole ``signoff`` run (r12).
   * - K5
     - The Test section gave 1,592 as the top's flops and 13,508 flops a
       chain, which do not add up: 1,592 was each chain's share.
     - minor
     - The text now gives the top's 6,116 flops, 1,529 a chain, and
       13,445 flops a chain.
     - Scan report and scan shift simulation of the routed top (r12).

Seed quality cut (ECO 1)
------------------------

The change after release 1.0 was reviewed by reading, with the
requirements, the plan's section on ECO 1 and the released
specification. The rows name the ECO's runs (r14, runs/r14_eco1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A shadow bit without an enable follows ring bit 207. After a
       capture, which clears ring bits [207:35], a core reset alone
       reloads both copies without the cut, and the status does not show
       it.
     - serious
     - The shadow takes bit 207 only on an accepted update, on its own
       clock gate with bits 0 to 206.
     - Bench run ``core_reset``: the cut is loaded, status is captured,
       the core alone is reset, and the reloaded copy must still cut.
       A copy of the patched RTL with the bit ungated fails this run
       (r14).
   * - E2
     - A term after the 15-bit pT comparator lengthens the sorter's
       insertion path by a gate at SS, and repair confined to the
       changed nets cannot win it back. Bit 53 gains a load.
     - serious
     - The term joins the flop-driven acceptance term of each stream,
       ahead of the comparator. Slack at the sorter's endpoints and at
       bit 53's loads was read on 1.0 before the targets were set.
     - ECO run: the endpoints before and after (``make eco-before``,
       ``make eco-report``), setup and hold at SS and FF in the ECO's
       whole ``signoff`` run (r14h).
   * - E3
     - The routed 1.0 database is filled, so legalizing new cells moves
       placed ones, and removed filler shows in the frozen comparison.
     - serious
     - Filler is removed only under the new cells, which go on filler
       next to their pins and clear of 1.0's M1 to M2 wiring, so that no
       held wire has to move, and the gaps are filled again. Filler is
       exempt in [frozen] with its reason, and the cells-added target
       counts functional cells.
     - The ECO's ``frozen`` check: placement, clock tree, pins, pin
       order and outline kept; its ``goals``: 8 cells added, 0 moved,
       23 nets routed again (r14h).
   * - E4
     - Every bench run writes bit 207 as 0, so a design that reads copy
       0's bit, or the current copy's instead of the tagged one, passes,
       and E1 goes unseen.
     - serious
     - Bench run ``config`` sets the cut in one copy and clears it in the
       other while events of both are in flight, with a high-pT track of
       quality below 8 and tracks of 8 or more; ``core_reset`` carries
       E1's sequence; every other run keeps bit 207 at 0 and gives 1.0's
       lists.
     - The ECO's bench and mutants on the patched copy; copies of the
       patched RTL that read copy 0's bit, or the current copy's, fail
       ``config`` and ``core_reset`` (r14).
   * - E5
     - New flops named otherwise than synthesis of the patched RTL names
       them leave unmatched state points in equivalence.
     - minor
     - The ECO names its three flops as synthesis does
       (``u_config_ring/transfer_data[207]``,
       ``u_config/g_copy[0].copy_q[207]``,
       ``u_config/g_copy[1].copy_q[207]``).
     - The ECO's ``equiv`` against the synthesized patched RTL (r14).

One point raised was not a fault: new flops outside the crossing
exceptions. The ring-to-core bounds are written clock to clock, so a new
flop on either clock is covered.

The ECO's scripts named in these rows are those of release 1.1 (commit
27cfe87). Since release 1.2 the cut is part of the RTL, and E1 and E4
are covered by the same bench runs on the RTL.

Configuration handshakes (release 1.2)
--------------------------------------

Three faults of the ring-to-core handshakes of release 1.1 were found
against the interface and the integration notes after that release.
Each row names the bench phase that fails on 1.1's RTL and passes on the
mended one (r15, runs/r15_handshakes.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - With the streams stopped after an aligned ``last``, the frame
       opened after it holds the copy that is current then, with no
       track in it, so the second update after the stop waits for a
       ``last`` that a host holding its streams never sends.
     - serious
     - A frame is tagged at its first track word, or at its aligned
       ``last`` if it has none, and holds no copy before.
     - Bench runs ``config``, ``handover`` and ``midframe``: two updates
       with the streams idle after the last list, each taken within the
       handshake time.
   * - H2
     - Both resets together while the ring holds a request and a valid
       flag: the core leaves its reset before the ring's first edge in
       reset, takes the unreset request and shadow as a valid copy, and
       sends lists from a configuration that nobody wrote.
     - serious
     - The ring's transfer request is gated by its synchronized reset,
       which asserts without a clock edge.
     - Bench run ``core_after_ring``: both resets 0.1, 0.5 and 0.9 ns
       after a ring edge with a transfer pending; no list, every aligned
       ``last`` counted as unconfigured, ``config_valid`` 0.
   * - H3
     - A core reset after the core has raised its status request clears
       the request and reloads the word while the ring's synchronizer
       can still show the request, so the ring can sample a word that
       is changing.
     - minor
     - Both sides of the status handshake are reset by the ring reset
       alone, and the ring stops sampling as soon as its reset is
       asserted.
     - An assertion in ``ttf_top`` that the word is still from the
       request's rise to the ring's acknowledge, with twelve core resets
       swept across the handshake in bench run ``core_reset``.

Status assertion and tile clock pins (release 1.3)
--------------------------------------------------

Two faults of release 1.2 were found against the plan and the
integration notes after that release. Each row names the test that
fails on release 1.2 and passes on release 1.3 (r16,
runs/r16_tile_pins.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - J1
     - A ``ring_rst_n`` pulse with no ``ring_clk`` edge inside it, while
       the ring's acknowledge is high: the core leaves its reset, sees
       the acknowledge from before the pulse, drops its request and
       loads a new word, and the status-word assertion fails although
       the ring, still in reset, cannot sample.
     - minor
     - The assertion's window opens and stays open only while the
       ring's synchronized reset is high. The handshake is unchanged.
     - Bench run ``ring_reset``: twelve pulses of 1.6 ns released 3.8
       to 2.0 ns before a ``ring_clk`` edge over the status round, with
       the counters moving; fails on release 1.2's RTL at the fourth.
   * - J2
     - The facing registers of ``u_tile_10`` are 25.9 ps after its
       clock pin plus insertion at SS, over the plan's 20 ps, since
       routing moved the upper levels of the clock tree and the tree
       is balanced on estimated wires.
     - minor
     - The ECO stage chooses each tile's clock driver on the extracted
       wires, to centre its facing registers at SS and FF.
     - Own check ``check-tile-pins`` at SS and FF on sign-off's
       parasitics; fails on release 1.2's database at SS (26.0 ps).
