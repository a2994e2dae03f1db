Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the engine boundary and the corners, the
clock and power plans, and the design's own hazards. Each row gives the
failing case, its severity, the fix now in the specification (or the reason
for none), and the bench run or flow run that covers it. Rows R16 to R20 are
cases found by a second reading of the plan, rows R21 to R24 were found
while the RTL was written, and rows R25 and R26 came from the layout runs
and changed the reset and event paths; they were worked through the same
way. Rows R27 to R33 come from a review of the top level's second outline,
which sizes the bands from the nets that cross them and stands the buffer
memories upright in the strips, read against the requirements alone by a
reviewer who had no part in it. Rows R34 to R38 come from a review of ECO 1
(dead layers), in which a reviewer who had no part in the patch worked the
function's cases through the RTL patch, the ECO stage's netlist edit and the
testbench patch. It found no fault in the function itself: a dead layer in
the middle, at layer 0 and at layer 7, three dead layers with two and three
real misses, a hit at a residual of 0, all layers dead, a cut crossed at a
dead layer, a layer made dead and live again between events, back-to-back
issues, scan shift and reset all behave as specified. Rows S1 to S4 come from
a review of the release 2.0 plan by reading. Rows S5 to S9 come from a review
of the spare cells by a reviewer who had no part in them, who worked later
metal-only changes through the specification, the spare cell hook and the
routed layouts of both levels and grades: a register on a gated clock, a
register among the link receivers, a spare at the reach on a path with little
slack, the second pass after the clock tree, the tie nets, scan, reset and
the share of spare cells. In the engine every register lies within 134 um of
a spare flip-flop on the ungated ``clk_core`` that the tree balanced, every
spare input is on its group's tie net, every spare output is open, and no
group comes within 30 um of a macro. Rows T1 to T5 come from a review of the
plan that answered a suspected fault in the track order under long stalls
after release 2.0. The runs showed the order kept and the assertion wrong, so
release 2.0.1 corrects the assertion, and rows T2 to T5, which concern a
metal-only change of the logic, did not apply.

Bench runs are named by their plusargs (``test=workload`` and so on). They
are listed in ``design.json`` and described in the testbench notes (*Track
follower testbench*).

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - Nothing clears the hit maps after power-up, core reset or scan shift.
       Random valid bits give phantom hits, or no buffer is ever released.
     - Each engine clears all 256 rows of every bank after a core reset
       before it raises ``evt_ready``. The top writes no hit before that.
     - ``test=resets``: random traffic, then a core reset and checked
       events whose bins are mostly empty.
   * - R2
     - serious
     - Reset synchronizers in the scan chains reset the registers behind
       them while a chain shifts, so no chain flushes.
     - While ``test_mode`` is 1 every reset synchronizer and the engine's
       reset pin register pass the pin's reset through. The reset crossing
       is listed for ``func`` only.
     - Scan shift simulation of every chain with a 0011 flush pattern, at
       both levels (after the chains are stitched).
   * - R3
     - serious
     - A registered ``track_ready`` loses a word when ready falls and
       repeats one when it rises. Registered engine handshakes have the same
       fault over four register stages.
     - ``track_ready`` drives the output register's hold enable through a
       gate. Ready outputs come from registers with room for the word in
       flight. The engine's seeds and tracks use credits.
     - ``test=stalls``: ``track_ready`` toggled at random every cycle, every
       word checked exactly once. Flat timing of the ``track_ready`` path.
   * - R4
     - serious
     - A reset of one domain in mid-event makes the rest of the event look
       like the next one, and seeds meet the hits of the event before from
       then on.
     - Event numbers in every end word. After a reset each stream is
       discarded up to its next end word, and seeds and maps are paired by
       event number.
     - ``test=resets``: each reset alone in mid-event, then events checked
       against the model from the next whole event on.
   * - R5
     - serious
     - A link reset inside a configuration run leaves a table that no run
       gave, or takes hit words as constants.
     - Self-describing configuration words and a commit word. Staged
       entries are discarded by a link reset.
     - ``test=config``: a link reset inside a run, then events checked with
       the previous table.
   * - R6
     - serious
     - A freed context leaves its slot empty for a turn at ``CONTEXTS`` = 8,
       since dispatch takes about 7 cycles: 4.5 cycles a candidate.
     - Loaded contexts wait for free slots. ``CONTEXTS`` is derived in the
       specification (10).
     - ``test=workload``: ``candidate_interval_cycles`` at most 4.0.
   * - R7
     - serious
     - Without the event buffer bit in each context, every event boundary
       drains the engine: about 4.4 cycles a candidate with 64-seed events.
     - Each context stores its buffer bit and tag, and events overlap.
     - ``test=workload`` with events of 64 seeds or fewer.
   * - R8
     - serious
     - Clearing a released buffer takes 128 cycles, during which hits are
       held: 5.5 cycles a candidate.
     - A 4-bit tag in each bin word and a rotating clear of 16 rows a bank
       after each release.
     - ``test=workload``; ``test=edges``: a bin left empty for 40 events
       after a hit reads as empty.
   * - R9
     - serious
     - A configuration applied when every engine is idle can land between
       an event's hits and its late seeds.
     - A configuration binds to the events after the last end word before
       it on its link. That link is held until earlier events are
       released.
     - ``test=config``: a run between two events with the first event's
       seeds delayed, both checked.
   * - R10
     - serious
     - The covariance prediction needs two chained multiplies, which makes
       the loop 18 cycles.
     - The square of each layer's spacing is stored when the spacing is
       written.
     - Every run: ``step_cycles`` at most 16.
   * - R11
     - serious
     - Seed to track counted register by register uses all 140 cycles.
     - Zero-cycle bypasses of both buffers, no extra register on top-level
       nets to the engines, and a budget with four cycles of margin.
     - ``test=latency``: ``seed_to_track_cycles`` at most 140, seeds sent to
       each of the four engines.
   * - R12
     - serious
     - An engine outline sized before the scan swap reads 55.6% after it.
     - The outline is sized from the cell area after the swap.
     - CI floorplan check: engine utilization at 52%.
   * - R13
     - minor
     - A window near bin 0 or 63 wraps into another layer or the buffer
       being written.
     - Bins outside 0 to 63 are empty and their banks are not read.
     - ``test=edges``: bins 0, 1, 62 and 63 of layers 0 and 7. The wrapper's
       same-address assertion is on in every run.
   * - R14
     - minor
     - A 4-word record every 4 cycles fills the output port exactly.
     - Records of 3 words and one end word an event.
     - ``test=workload`` with ``track_ready`` high.
   * - R15
     - none
     - The locked cell limits are twice the planned counts.
     - No change. The planned counts are estimates and the locked figure is
       a ceiling. The counts are measured against 16,500 and 12,000.
     - First synthesis: 22,387 cells an engine and 17,713 of the top's own,
       written into the specification's size section.
   * - R16
     - serious
     - An engine whose candidates are pruned early starts the next event and
       sends its tracks before another engine has finished the current
       event, so they leave ahead of the current end word.
     - Each engine appends an end marker for a buffer after its last
       candidate of that buffer. The merge emits an event's end word only
       when all four markers are at its inputs, and records of the next
       event wait behind the markers.
     - ``test=events``: uneven engines, the next event's records after the
       current end word.
   * - R17
     - serious
     - With the table marked incomplete, events are held for constants that
       only arrive behind those events on the link: the block hangs.
     - While the table is incomplete each event's seeds are discarded and
       its end word is emitted alone, so the link reaches the next run.
     - ``test=config``: no complete table after a core reset, then a run.
   * - R18
     - serious
     - After a reset the two links can resume on different events and stay
       one event apart.
     - Each link takes its number from the end word that it discards. The
       map's event is the newer of the two, and the link that is behind
       drops whole events until it reaches it.
     - ``test=events``: links resuming on different events after a core
       reset.
   * - R19
     - serious
     - Event numbers jump during a link reset, and stale hits of an older
       use of a buffer carry the same tag as the new event.
     - The tag is the count of the buffer's uses, not the event number.
     - ``test=events``: an event number jump during a link reset.
   * - R20
     - serious
     - A link reset can let the core side read a stale word of an empty
       FIFO when the new write pointer arrives before the reset copy.
     - None needed in the plan as specified: both ends of the FIFO are
       cleared asynchronously from the same pin, and every core-side register
       that takes a link word is in the link reset's domain, so no word
       moves while either end is in reset.
     - ``test=resets``: link resets at swept phases with the FIFO empty at
       several pointer values, events checked from the next whole event.
   * - R21
     - minor
     - A link that is behind after a reset drops whole events, and a
       configuration run inside them is lost with them.
     - No change. The table stays as it was, or incomplete after a core
       reset, and the next run completes it. The source sends its
       configuration again after a reset.
     - ``test=config``: no complete table after a core reset.
   * - R22
     - serious
     - Two empty events end back to back, and the second release cuts the
       engines' 16-row clear of the first buffer short, after its clear
       pointer has moved on. Those rows miss a clear and a stale tag can
       alias 16 uses later.
     - The top spaces releases by 16 cycles. The hit map asserts that no
       release meets a running clear.
     - ``test=edges`` and ``test=config`` (empty events in a row), with the
       assertion on.
   * - R23
     - serious
     - In a four-state simulation from an unknown start, an engine's buffer
       flags stayed unknown until its first seed, because they were formed
       by shifting with the seed's buffer bit, which has no reset. Engines
       without a seed then never sent their end marker.
     - The flags are formed from the load and the buffer bit by AND.
     - ``make xstate``: four-state simulation from an unknown start.
   * - R24
     - minor
     - Events with many hits fill their map too late: the map of event n + 2
       waits for the release of event n, about 130 cycles after its last
       seed. With 64 seeds an event, more than about 72 hits slow the block
       below one candidate every 4 cycles.
     - No change in this version. A third map buffer would need 384 rows a
       bank against 256. The limit is stated in the specification's
       throughput section and in the integration notes.
     - ``test=workload`` runs at 64 hits for 64 seeds. ``test=noise``
       (``make bench-noise``) measures 64 to 230 hits an event: 4.000 at
       64, 15 of 16 runs at 4.000 at 72, 5.1 to 5.2 with both links full.
   * - R25
     - serious
     - The end of an event went from the dispatcher in the west strip to the
       merge in the east strip in one cycle, and placement could not close
       it across the die (-1.364 ns at the top's placement).
     - The end of each event reaches the merge and the engines' close
       through a register of its own. The close can then follow the next
       event's first seed to an engine by a cycle, which the engine allows.
     - ``test=events`` and ``test=workload``; top placement, run T9.
   * - R26
     - serious
     - One core reset synchronizer released every register of the top and
       the engines across a die of 4.5 x 3.0 mm, and missed recovery by up
       to 1 ns after routing.
     - Each engine, with its boundary registers, and the east strip have a
       reset synchronizer of their own on the reset pin. Their releases may
       differ by a cycle, and nothing crosses between them for 256 cycles
       after a reset.
     - ``test=resets``; the top's sign-off runs U1 to U3 (recovery met from
       U2 on).
   * - R27
     - serious
     - Upright, the buffer memories' Metal2 pin squares lie under the
       memory's Metal3 blockage, so every one of the 372 pins must leave on
       Metal2 running east to west. No run had shown that, and the area goal
       leaves no room for a memory lying flat.
     - No change. The layout run of the new outline routes every memory pin.
       The specification's floorplan section says how the pins are reached.
     - Top run T20: detailed routing with no violation; sign-off run U6
       (routing, DRC and LVS).
   * - R28
     - minor
     - The section named R90 or R270 for both memories, and the other choice
       turns 372 pins against the die's edge.
     - Seed buffer R90, track buffer R270, named in the specification.
     - Floorplan check ``make check-floorplan-tracker``, and its bad case
       with the seed buffer turned (``make check-floorplan-fails``).
   * - R29
     - minor
     - The count of nets across a band left out the far engine's clock and
       the east strip's own clock, reset, test controls and scan chain:
       148 nets, not 142.
     - Table corrected. 148 nets need 80 um at half fill, within the
       93 um of a band of 103.32 um less the keep-out.
     - Top run T20, global routing.
   * - R30
     - minor
     - The platform's own tracks on Metal3 and Metal5 are 0.48 um apart,
       which gives 3.23 tracks a micrometre and leaves little room in the
       band.
     - No change. The flow's own track script sets 0.42 um, and the
       specification says so.
     - ``flow/scripts/tracks.tcl``; top run T20.
   * - R31
     - minor
     - The fill of the strips counted the empty channels: 11.5% against
       11.9% of the strips and bands outside the memories.
     - Figure corrected.
     - None needed.
   * - R32
     - minor
     - The width of logic beside a memory left out the engine's keep-out:
       383.91 um against 373.91 um.
     - Figure corrected.
     - None needed.
   * - R33
     - minor
     - The band's nets were called 4 mm long. From the far corner of the
       west strip to ``u_engine3`` they reach about 7 mm (1.7 ns).
     - Longest route and its delay stated. It stays within the top's
       4.0 ns.
     - Top run T20 and sign-off run U6 (setup).
   * - R34
     - medium
     - The step pipeline's unit bench keeps its own model, which gives
       ``w`` = 0 its old meaning. On the patched RTL it fails 10 of 40,000
       candidates at seed 1 (candidate 0, window 0: misses 3 and pruned
       expected, misses 2 and kept seen).
     - The unit bench patch of ECO 1 gives its model the dead-layer rule,
       and CI runs the patched unit bench on the patched copy.
     - ``make unit-eco1`` (CI check ``eco1_unit_step_pipeline``); fails on
       the frozen step pipeline.
   * - R35
     - medium
     - The engine's chains grow by the four flag registers, and differently
       in each grade (137.5 MHz 1093, 1093, 1091, 1088; 150 MHz 1091, 1093,
       1091, 1090 in the final layouts), while the integration notes gave
       1091, 1091, 1091 and 1088.
     - Chain lengths of both releases and both grades in the specification
       (section ECO 1) and the integration notes.
     - ``make scan-eco1-engine`` and ``make scan-eco1-tracker`` in each
       grade.
   * - R36
     - medium
     - The specification and the interface still said that ``w`` = 0 accepts
       a hit at a residual of exactly 0 and that every step without a hit
       counts a miss.
     - Dead-layer rules in the sections on the window, the update and the
       prune, the ECO 1 section, and the interface's configuration table.
     - Bench runs ``test=dead`` (both seeds).
   * - R37
     - low
     - The round of ``test=dead`` with windows of 2**8 to 2**15 expected no
       record, since its drawn cuts pruned every candidate, so a compare of
       ``window[7:0]`` alone passed seed 2.
     - Every cut of that round set to 65535, so that its records come out.
     - Bench runs ``test=dead`` (both seeds); the ``window[7:0]`` mutant
       fails both.
   * - R38
     - note
     - ``chi2' = chi2`` on a dead layer rests on a window of 0 accepting only
       a residual of 0: the chi-square increment is not gated by the hit.
     - No change, since dead means a window of 0 and nothing else. A wider
       meaning of dead would have to gate the increment.
     - Bench run ``test=dead``: with every layer dead the record's
       ``chi2`` is 0.
   * - S1
     - serious
     - A later change needs a new register. A spare flip-flop with a tied
       clock would need a clock leaf, but the leaves hold 8 sinks against a
       fanout limit of 8, and no clock buffer can be added in metal only.
       Hung higher in the tree, it is skewed against a hold margin of
       0.1 ns.
     - The spare flip-flops are joined to the ungated clock of the logic
       around them before the clock tree is built, so the tree balances
       them like any other sink. A gated register uses the group's mux as a
       hold mux.
     - ``make check-floorplan-engine`` and ``make check-floorplan-tracker``
       (every spare flip-flop on an ungated leaf and on no chain), and the
       sign-off of all four configurations (fanout and clock checks).
   * - S2
     - serious
     - A spare NAND2 at 200 um adds 0.50 to 0.68 ns at the slow corner, more
       than the +0.305 ns of the 150 MHz engine. At the top's 300 um it adds
       0.65 to 0.9 ns against +0.115 ns.
     - A reach of 150 um at both levels and gates of drive 2. The
       specification derives the delay at that reach, the slack that a
       metal-only change needs and the paths that cannot take one.
     - The specification's derivation (section Spare cells) and the run
       record *Spare timing*.
   * - S3
     - medium
     - The top's write-bus bands are about 126 um tall and 2,900 um long. A
       repeater in the middle of a band is about 1,450 um from either strip,
       and with groups kept out of the bands it had no spare.
     - Groups may stand in the bands. Only the channels between engines and
       the macros' halos and pin rows stay clear.
     - ``make check-floorplan-tracker`` (reach of every logic cell of the
       top).
   * - S4
     - medium
     - The starting utilization of 52%, taken from the synthesized netlist
       with plain flip-flops, is about 48.4%.
     - The 52% stays as measured after the scan swap, with the macros and
       before any spare.
     - The floorplan check in CI (``make check-floorplan-engine``), with its
       definition unchanged.
   * - S5
     - serious
     - A change needs a new register among the link receivers' ``clk_link``
       registers. Each spare flip-flop takes the clock of the one register
       nearest to it, so a group at the edge of the link receivers gives
       both its flip-flops to the same clock. In the 137.5 MHz top 17 spare
       flip-flops are on the link clock, and 56 of its 530 registers lie
       more than 150 um from the nearest of them (up to 353 um in
       ``u_link_write_reset`` and 329 um in ``u_link1``). At 150 MHz 20 are
       on it and 23 registers lie beyond 150 um (up to 207 um). The core
       clock loses in the same groups. 39 and 111 ``clk_core`` registers lie
       more than 150 um from a spare flip-flop on ``clk_core``, up to 271
       and 301 um, in ``u_seed_path``, ``u_dispatcher``, ``u_ingest`` and
       the read side of ``u_link1``.
     - Where a group has registers of both clocks within 150 um, its second
       flip-flop goes on the other clock (``flow/scripts/spare_cells.tcl``).
     - The floorplan check measures the reach for each clock, from every
       register to the nearest spare flip-flop on its own ungated clock. On
       the routed layouts of release 2.0 the worst is 137.1 um (137.5 MHz
       top) and 135.6 um (150 MHz top, on the link clock), with no register
       beyond 150 um (``make check-floorplan-final-tracker``).
   * - S6
     - serious
     - The second pass after the clock tree adds groups for the cells that
       the tree and repair put out of reach, and joins their flip-flops to
       the nearest ungated leaf with room, after the tree. That is the hang
       that row S1 removes. The layouts hold 32 such flip-flops, 2 in the
       150 MHz engine (``spare_g044``), 20 in the 137.5 MHz top
       (``spare_g129`` to ``spare_g138``) and 10 in the 150 MHz top
       (``spare_g127`` to ``spare_g131``), on leaves whose drivers lie 96 to
       448 um away. At the slow corner on the flow's final extraction, 16 of
       the 20 in the 137.5 MHz top are clocked more than 0.1 ns after the
       earliest of their ten nearest registers, up to 0.32 ns
       (``spare_g131_flop_0``, whose leaf an ``sg13g2_buf_1`` drives from
       444 um away with a slew of 0.34 ns). Of the 258 flip-flops that the
       tree balanced there, 12 exceed 0.1 ns, by up to 0.16 ns, with slews
       below 0.11 ns. The floorplan check of row S1 passes all of them. In
       the 137.5 MHz top most of these groups serve the buffer memories'
       130 tie cells. The first pass leaves them out because global
       placement put them over the memories, and legalization then put
       them at the memories' edges, beyond 140 um of every group.
     - The second pass runs after detailed placement, before the tree, so
       every spare flip-flop is a sink that the tree balances, and the grid
       covers every row as well as the placed cells, so that the cells of
       later stages land within reach. Counting a cell over a macro at the
       halo's edge, as proposed, put points in the channels between the
       engines and gave the tops 182 and 209 groups, so it was not kept.
     - The placed DEF now holds every group, and the floorplan check on the
       routed DEF compares the groups with the list taken from placement
       (no group added later) and finds every logic cell within reach.
       Sign-off's clock slew check had failed the late flip-flop
       ``spare_g131_flop_1`` at 215.78 ps (run K3), and passes on the
       release layouts (runs R11 to R14).
   * - S7
     - serious
     - The slack that a metal-only change needs (0.8 ns in the engine and
       0.9 ns at the top) is derived for a spare NAND2 of drive 2, the
       fastest gate of the group. The specification's method, which gives
       its own table within 0.03 ns, puts the group's other gates at the
       reach behind an ``sg13g2_o21ai_1`` driver as follows: inverter
       0.66 ns, buffer 0.69, NOR2 0.70, NAND2 0.75, AOI21 0.78, mux 0.86,
       OAI21 0.91 and XOR2 1.08 ns. A 150 MHz engine path with +0.9 ns
       meets the specification's rule and ends at -0.18 ns with the group's
       XOR2 at the reach.
     - The specification gives the added delay and the slack needed for
       each spare gate, from ``make spare-delay``: 0.7 to 1.2 ns in the
       engine and 0.8 to 1.3 ns at the top, the XOR2 the highest. The script
       had read the buffer, mux and XOR2 without their wire back (their
       output pin is ``X``), which this row's own figures showed; it now
       stops on any unannotated wire of the stage.
     - The specification's derivation (section Spare cells). The spare
       timing run puts a NAND2 alone at the reach; a spare XOR2 there was
       not run.
   * - S8
     - medium
     - Spare cells make 7.33% of the 137.5 MHz top's 26,548 cells (139
       groups) and 7.00% of the 150 MHz top's 26,388 (132 groups), against
       the bound of 4%. The grid placed 129 and 127 groups and the second
       pass 10 and 5 more. The specification still gives 114 and 127 groups
       and 6.2% and 6.7%. The engines hold 2.17% and 2.16% (45 groups
       each).
     - None in the hook. Three attempts (grid over the cells, grid over
       every row, groups dropped where others reach their cells) gave 7.0%
       to 8.1% and 6.4% at best. The share stands in ``signoff/pending`` as
       an open item with its figure.
     - The floorplan check's share of spare cells: 8.0% and 8.1% of the
       release tops' placed cells, 2.3% of the engines'.
   * - S9
     - low
     - The specification's recipe for a gated register (``Q`` to one input
       of the hold mux, the data to the other and the enable on the select)
       leaves ``RESET_B`` tied low, as the group has it, so the new register
       holds 0.
     - The specification's recipe now moves ``RESET_B`` to the reset net of
       the registers around it, or to a spare inverter whose input stays on
       the tie net, which gives a constant 1, and leaves ``SCD`` and ``SCE``
       low.
     - The equivalence check of the changed netlist against its RTL
       (sign-off's rtl check).
   * - T1
     - serious
     - In the cycle after event n+1's first seed loads and before event n's
       close reaches the track builder, an accepted record of event n fails
       ``one_open_event`` with the order kept, so a metal change could mend
       nothing.
     - The failing case ran first with the assertion reporting and the
       order checked at the port and in each engine. The order held, and the
       close was in the engine's pin register in every flagged cycle. The
       assertion now names the oldest event by ``close_first``, or by
       ``close_valid`` in that cycle, and a record of any other event fails.
     - Run record *Track order under long stalls*. ``test=stalls``, seeds 1
       and 2: two events of 48 seeds behind the port held low for 300 and
       3000 cycles, and small events behind a full track buffer, with the
       fault ``early_record_stalls_1`` in all four sign-off configurations
       (run record *Bench of release 2.0.1*).
   * - T2
     - serious
     - With the fix in one level, the other level's routed database equals
       its start, and the sign-off command stops a frozen check whose final
       layout equals its start, so that level could never pass.
     - Not applied: release 2.0.1 changes no layout.
     - ``make check-release20-build`` holds every netlist and routed DEF of
       both levels and grades to release 2.0's.
   * - T3
     - serious
     - The floorplan check fails on the first used spare (tied inputs, open
       outputs). A used spare flip-flop left off the chains breaks full scan,
       and a new scan link needs hold margin without a delay cell.
     - Not applied: no spare cell is used.
     - The floorplan check still holds every spare group to the tie and
       open-output rules.
   * - T4
     - minor
     - A kind that a group holds once can lie about 40 um beyond the 150 um
       reach measured to the group's nearest cell, outside the delay table.
     - Not applied: no spare cell is used. The reach is still measured to
       the group's nearest cell, and the specification's section Spare cells
       says so.
     - None.
   * - T5
     - minor
     - A new wire that taps an existing driver slows every path through it
       by up to about 0.4 ns, which a check of the spare's own branch misses.
     - Not applied: no wire is added.
     - None.

Record count (ECO 2)
--------------------

Rows U1 to U4 come from a review of the plan for ECO 2, which adds the
record count of release 2.1 to release 2.0.1's routed tops of both grades in
metal only. The configurations and targets that their last column names
belong to release 2.1 and are built from its tag ``v2.1`` (commit f8e148a).
From release 3.0 the count is part of the merge's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - U1
     - serious
     - A count built from ``word_go``, ``end_go`` and ``record_open`` loads
       the pops of all four input buffers and the output register's hold
       mux. At 150 MHz these paths lie below the 0.9 ns that a spare needed
       at the top (1.1 ns after row U3), and an AND-OR after the hold mux
       needs 1.0 ns more on ``out_data``. No cell can be resized in metal
       only.
     - The count takes its inputs from the merge's output register, one
       cycle late, and enters the track buffer's write data after that
       register, through a mux on each of bits 23:16 (specification, section
       Record count).
     - Sign-off timing of ``tracker_eco2`` and ``tracker150_eco2``, and
       sign-off's equivalence of each changed top with the patched RTL (run
       record *ECO 2: record count*).
   * - U2
     - serious
     - The east strip's groups are 140 to 180 um apart. A driver that reaches
       16 inputs over 467 um sees about 170 fF against the delay table's
       35 fF, and a ripple carry puts about ten spares in series.
     - A spare buffer on each tapped net (``out_valid``, bits 31 and 30 of
       ``out_data``, the east strip's core reset tree and the scan enable
       tree), so that
       each old driver gains one input. Every new path is timed whole over
       its real wires. The ripple carry fits the period in both grades, so
       no register splits it.
     - Sign-off timing of ``tracker_eco2`` and ``tracker150_eco2`` on their
       extracted wiring, with the slack of each new path in the run record
       *ECO 2: record count*.
   * - U3
     - minor
     - The specification's slack table adds 0.15 ns of route margin at the
       top, but the top's flow keeps 0.3 ns (``ROUTE_SETUP_MARGIN``), so the
       top's figures are 0.1 to 0.2 ns low.
     - The table uses 0.3 ns at the top, which gives 1.0 to 1.4 ns, and
       1.1 ns for the NAND2.
     - The specification's table (section Slack for a metal-only change)
       against the added delays that ``make spare-delay`` prints and
       ``ROUTE_SETUP_MARGIN`` in ``flow/tracker/config.mk``.
   * - U4
     - minor
     - The floorplan check fails every used spare (chain, ties, open
       outputs), and the used spares' cover is lost for the reach rule.
     - Every used cell is listed in the ECO's mapping and exempt from every
       spare rule. The reach is measured over the spares left, and each cell
       that lost its cover is listed (specification, section Used spare
       cells).
     - ``make check-floorplan-eco2-tracker`` and ``make scan-eco2-tracker``
       on both ECO tops. ``make check-spares-used-fails`` and
       ``make scan-spares-used-fails`` see the checks fail on used cells left
       on their tie nets or off the chains and on listed cells that are no
       spare gates.

Power recovery (release 3.0)
----------------------------

Rows V1 to V6 come from a review of the plan for release 3.0, which lowers
the power of both levels on new base layers: spare clock gates over
clusters of spare groups, clock gates on the top's register banks and on
the memories' read data, and a scan capture mode.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - V1
     - serious
     - A scan flip-flop's clock side takes about 3.5 uW at 137.5 MHz, and a
       clock gate's clock pin about as much. A gate for each spare group
       over its two flip-flops saves only about 0.17 mW an engine, while
       the tree still reaches every group.
     - Spare clock gates head gated sub-trees over clusters of neighbouring
       groups of one clock (specification, section Spare clock gates). The
       power goals of 32.0, 34.75, 163.0 and 176.0 mW are derived from the
       cost of a register's clock (section Power), and each measure's gain
       is estimated from the power breakdown before it is built.
     - The power breakdown by unit and measure (``runs/power.rst``), and
       sign-off's power goals of all four configurations on the whole
       workload run.
   * - V2
     - serious
     - A gated bank's enable reaches its gate earlier than a hold mux's
       select reaches the registers, by the tree delay below the gate. A
       FIFO entry's enable with 0.9 ns at 150 MHz keeps about 0.55 ns once
       gated, so a later metal-only change on it fails by up to 0.25 ns,
       and nothing shows it.
     - A bank is gated where its enable at 150 MHz keeps the tree delay
       below the gate plus the top's 1.1 ns for a spare. Where it keeps the
       tree delay alone it may be gated, and its enable joins the paths
       that cannot take a spare. Otherwise the bank keeps its hold mux
       (specification, sections Clock gating and Slack for a metal-only
       change).
     - The enable slack at 150 MHz of every candidate bank against the
       rule, in the specification's bank table, and sign-off timing of both
       tops in ``func``.
   * - V3
     - serious
     - In scan capture the link domain runs on ``clk_core``. ``func`` treats
       the domains as asynchronous and ``shift`` cuts the functional D
       paths, so no mode times hold of the FIFO storage read or of the Gray
       pointers into their synchronizers. With the link tree 0.3 ns early,
       hold fails by about 0.2 ns on the tester.
     - A ``capture`` mode at both levels: ``scan_en`` 0, ``test_mode`` 1,
       ``clk_core`` at 40 ns on every register and every port at 16 ns,
       with setup and hold at both corners (specification, section Clocks
       and modes).
     - Sign-off timing in ``capture`` of all four configurations, and
       ``make flat-timing``, which writes the paths between the domains to
       ``crossings.txt``. Sign-off's slack check on release 2.1's tops:
       worst capture hold +0.119 ns (137.5 MHz) and +0.112 ns (150 MHz) at
       the fast corner.
   * - V4
     - minor
     - A gate for each group adds 153 cells at the top, and about 2,700
       hold muxes leave it, so the spare share moves.
     - Spare clock gates serve clusters of groups, and the share is counted
       again on release 3.0's cells (specification, section Placement).
     - The floorplan check's share of spare cells, the spare clock gates
       included (``make check-floorplan-engine`` and
       ``make check-floorplan-tracker``).
   * - V5
     - minor
     - A shared spare clock gate could join ``clk_link`` groups with
       ``clk_core`` ones, and a later change on one of its flip-flops would
       make an unsynchronized crossing.
     - One clock for each spare clock gate (specification, section Spare
       clock gates).
     - The floorplan check's rules of one clock a spare clock gate and of
       every spare flip-flop on a gated leaf of its own clock
       (``make check-floorplan-engine`` and
       ``make check-floorplan-tracker``).
   * - V6
     - minor
     - A gate left open on a bank that is read only while its valid bit is
       set changes nothing at the ports, so no test or mutant can see it.
     - Such survivors are listed with that reason, and the bars are still
       met.
     - The mutant draws of sign-off's function checks at both levels
       (``make test``).
