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
issues, scan shift and reset all behave as specified.

Bench runs are named by their plusargs (``test=workload`` and so on) and are
listed in ``design.json``, and those of ECO 1 in ``designs/tracker_eco1.json``.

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
