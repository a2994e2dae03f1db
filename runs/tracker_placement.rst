Top placement
=============

These runs placed the top with ``make place-tracker``. T1 to T3 used a trial
netlist: the top RTL of the working tree at 313314d, which still held units
not yet committed (ingest, map control, configuration stage, hit binning),
synthesized with the engine as a black box (17,466 cells, 3,931 registers),
with the engine views of the engine's placement P4 and the working tree's
``constraints/tracker_func.sdc``. T4 and T5 used the netlist of
``make synth-tracker`` at 11f15b4 (17,728 cells, 4,106 registers), the
engine views of P6 (``engine_placement.rst``) and the committed
constraints, and repair setup after placement as the engine does. Timing is
at the slow corner with ideal clocks.

For the trial netlist the outline hook stacked the 1,446.24 x 1,209.60 um
engines with 20.16 um channels between bands of 190.26 um and grew the die
to 1.5:1, which gives 4,297.92 x 2,865.24 um with strips of 672.48 um. The
top's own cells fill 7.6% of the strips and bands. The floorplan check passed: outline ratio
1.500, both channels 20.16 um, engines R0 west and MY east, the buffers in
their bands, ports on their edges, four own chains (three of 1,133 to 1,134
registers on ``clk_core`` and one of 530 on ``clk_link``) and 16 engine
chains joined to the top's scan ports.

Merge spread over the east strip (T1, T2)
-----------------------------------------

Placed by wire length alone, the merge's logic for one engine input was
pulled north and south towards both east engines' pins and both bands::

    0.317 ^ u_merge.g_input[1].u_buffer.pin_data[31]$_DFFE_PP_/Q   (3615, 805)
   14.147 ^ _17343_/Y (sg13g2_nor2b_1)                              (3515, 2661)
   16.086 v _17374_/Y (sg13g2_inv_2)                                (3518, 197)
   22.243 ^ u_merge.g_input[1].u_buffer.u_queue.data[80]$_DFFE_PP_/D (3615, 1448)

Holding the units in their strips (regions beside the engine array) kept the
merge east but did not shorten these paths. Timing-driven placement
shortened them.

Trial results
-------------

=====  ===================================  ========  =========  ===========================================
run    placement                            WNS (ns)  TNS (ns)   worst endpoint
=====  ===================================  ========  =========  ===========================================
T1     wire length                          -12.649   -3,695     ``u_merge.g_input[1]...u_queue.data[177]/D``
T2     wire length, units in strips         -16.047   -7,273     ``u_merge.g_input[1]...u_queue.data[80]/D``
T3     timing-driven, units in strips       -8.617    -3,198     ``u_ingest.stage_word[8]/D``
=====  ===================================  ========  =========  ===========================================

In T3 the worst path runs from an engine boundary register on the east side
to the ingest in the west strip in one cycle, through nets of 0.5 to 0.7 pF
that take 2.3 to 2.5 ns each::

    0.896 ^ engine_ready[0]$_DFF_PP0_/Q    fanout 2, 0.142 pF
    4.962 v rebuffer11809/Y (sg13g2_inv_8)
   11.836 v load_slew15268/X (sg13g2_buf_4)
   15.239 ^ u_ingest.stage_word[8]$_DFFE_PP_/D
   -8.617   slack (VIOLATED)

The failing endpoints of T3 lie in ``u_link1`` (245), ``u_merge`` (164),
``u_ingest`` (155), ``u_link0`` (101), ``u_dispatcher`` (61),
``u_seed_path`` (39) and ``u_track_path`` (18).

Compact regions (T4, T5)
------------------------

With the synthesized netlist and the units held anywhere in their
full-height strips, repair left -1.934 ns (T4). The merge's logic still
spread over the east strip, and the worst path crossed it twice::

    0.787 ^ u_merge.g_input[1].u_buffer.u_queue.valid[0]$_DFF_PP0_/Q   0.254 pF
    5.656 v rebuffer9744/Y (sg13g2_inv_4)     after a 0.441 pF net
    7.866 v rebuffer20386/Y (sg13g2_inv_4)    after a 0.444 pF net
    8.600 v u_merge.out_data[22]$_DFFE_PP_/D
   -1.934   slack (VIOLATED)

The regions now sit at the middle of their strips, beside the channel
between the engine rows, and are only as tall as their cells need at the
placement density with half as much again: 651 x 1,578 um west and
651 x 1,124 um east. The stream ports lie beside the west region (636 to
2,214 um) and the track ports beside the east one (863 to 1,987 um). The
engines' ports on the array's outer edges stay within reach, since each
engine boundary path has 4.0 ns for its wire. T5 met timing at placement,
and its worst paths are the buffers' read captures, which belong to the
seed and track paths but sit beside their memories in the bands (+0.24 to
+0.32 ns).

=====  ===================================  ========  =========  ===========================================
run    placement                            WNS (ns)  TNS (ns)   worst endpoint
=====  ===================================  ========  =========  ===========================================
T4     full-height strips, repaired         -1.934    -350.6     ``u_merge.out_data[22]/D``
T5     centred regions and ports, repaired  +0.243    0          ``u_seed_path...read_data[6]/D``
=====  ===================================  ========  =========  ===========================================

The floorplan check passed on T5 (die 4,275.84 x 2,850.12 um, 1.500:1,
channels 20.16 um, strips 661 um, four own chains and 16 engine chains).

Routing the top (T6 to T8)
--------------------------

``make route-tracker ENGINE_VIEW_STAGE=4_cts`` took the top through its
clock tree with engine views that carry the engines' tree latency. With the
bands at 190 um the seed buffer, 31 um wider than the west strip, left a
gap of 27 um between itself and ``u_engine0`` as the only entrance to the
north band, and global routing reported 2,675 nets for 2,404 tracks there.
The bands are now 260 um, which gives the buses about 100 um beside each
buffer memory (die 4,490.88 x 2,993.76 um). Global routing still ends
congested: 15.1% of the tracks are used, but 2.6% of the die is over its
capacity, with most overflow on the vertical layers (Metal2 19,005, Metal4
14,638). The congested gcells formed a band across the whole west strip
just below the top of the west region (y 2,000 to 2,250 um), on the nets of
``u_ingest.u_hit_binning.link1_hits``, the link FIFOs and the seed path's
read-ahead, and the router counted 6,263 nets that had to cross the
region's edge. Only the registers carried the units' names, so the regions
held them while the units' gates spread above and below, and every
register-to-gate net crossed the region's edge (T6).

A cell without a unit's name now joins a side when every placed neighbour
on its small nets (16 pins or fewer) is already on that side, over four
rounds, and cells on an engine's pins stay free. The west region then holds
13,270 cells in 759 x 1,711 um and the east one 7,607 in 759 x 1,161 um.
Global routing of T8 used 12.3% of the tracks with 7 overflows and no area
above 100%, and detailed routing ended with no violations and 4,821,002 um
of wire. A lower placement density (0.30, T7) only spread the congestion.

The price is timing: with the gates held in their regions, single-cycle
paths between units cross the die whole::

    0.347 ^ u_dispatcher.queued_event[15]$_DFFE_PP_/Q
    1.888 ^ remap15096/Y (sg13g2_a21oi_2)       event compare, west strip
    3.573 v rebuffer7873/Y (sg13g2_inv_16)       17 repeaters later
    8.080   u_merge.u_events.data[33]$_DFFE_PP_/D, east strip
   -1.364   slack (VIOLATED)

=====  =========================================  ========  ========  =========  =============
run    top floorplan                              place     tree      routing    route DRC
=====  =========================================  ========  ========  =========  =============
T6     named cells held, 260 um bands             +0.468    +0.060    2.6% over  not routed
T7     as T8, density 0.30                        -0.316    -0.936    5.1% over  not routed
T8     named cells and their logic held           -1.364    -2.144    none over  0
=====  =========================================  ========  ========  =========  =============

After global routing the worst path of T8 is the core reset from
``u_core_reset`` to the engine boundary registers (-1.013 ns, recovery):
repair strings buf_16 repeaters along the reset net by slew, about 35 of
them, where the engine's reset gets a placed tree (``fanout_trees.tcl``).
At the top the timing-driven placement has already buffered both the reset
and ``scan_en`` with inverter pairs, which that script leaves in place.

The top's clock tree spent skew on the failing paths on purpose: 1.36 to
5.04 ns of latency on ``clk_core`` over 12 to 20 levels (2.33 ns of skew),
and 1.54 to 2.92 ns on ``clk_link``, although ``-max_skew`` is 0.15 ns and
the builder reported that it passed. Its slack after the tree therefore
rests on that skew, and the bound needs a closer look once the cross-die
paths have registers.

Reset trees, clock tree and hold (T10 to T12)
---------------------------------------------

The first full run at the RTL of 55bbdf5 placed at +0.336 ns (T9) but ended
at -1.11 ns after routing. Its worst path was the release of the core reset
from ``u_core_reset`` to ``event_close`` in the east region, through about
50 repeaters in series::

    3.13 ^ u_core_reset.u_release.u_second/Q (sg13g2_sdfrbp_1)
    4.20 ^ load_slew17569/X (sg13g2_buf_16)
    7.19 ^ rebuffer7207/X (sg13g2_buf_8)
   10.39 ^ event_close$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
   -1.11   slack (VIOLATED)

Timing-driven placement had buffered the core reset (350 registers) and the
scan enable (4,133 scan enable pins) with inverter pairs, with buffers in
between. The tree script follows buffers alone, so it found neither net and
built no reset tree, and the placement and repair left 275 repeaters on the
core reset and 927 on the scan enable. ``tracker_trees.tcl`` now takes
every buffer and inverter behind such a net out, where all its loads see
the same polarity, and builds the tree itself. Its groups are split at the
widest gap along the longer side (the engine array between the regions)
when that gap is over 400 um, and only nets that span 400 um or less are
kept from repair. The engine's own tree script stays as it was. A first
version that kept every tree net from repair placed at -4.68 ns, with
1.5 pF leaf nets on the scan enable that straddled the die.

The scan enable is now free of hold checks in the top's flow
(``tracker_scan_timing.tcl``). It changes only between shift and capture,
and sign-off holds it by case analysis in both modes. With a port delay of
0 against 3 ns of clock latency, hold repair had strung delay cells on it.

The clock tree built with timing spent skew on purpose: 1.47 to 6.12 ns of
latency on ``clk_core`` over 12 to 20 levels (4.65 ns of skew), and 2,178
hold buffers after it. ``-useful_skew 0`` built the same tree.
``-no_timing`` builds it by geometry alone: 1.58 to 4.44 ns, and 678 hold
buffers at a margin of 0.1 ns. Most registers now sit at 3.0 to 3.5 ns,
which is what the engines' clock pins (1.7 to 2.1 ns) plus their internal
latency of 1.4 ns ask for. About 270 registers of the ingest and the
dispatcher at the top of the west region still arrive near 4 ns.

With this tree the top routed with setup met (T11), but 21 input ports
(``seed_data`` and the links) missed hold at the slow corner by up to
0.10 ns. Routing and extraction took about 0.2 ns of hold from what repair
at global routing had left. A hold margin of 0.25 ns (T12) closes them, at
the cost of 4,010 hold buffers after the tree. The worst path of T12 is
still the core reset's release, now into the track path's buffer::

    3.08 ^ u_core_reset.u_release.u_second/Q (sg13g2_sdfrbp_1)
    8.39 ^ reset_tree0_1_511780/X (sg13g2_buf_4)
    9.15 ^ u_track_path.u_buffer.write_pointer[0]$_DFFE_PP0P_/RESET_B
    0.12   slack (MET)

=====  =========================================  ========  ========  ========  ========  =====
run    change                                     place     tree      route     hold      DRC
=====  =========================================  ========  ========  ========  ========  =====
T9     as committed at 55bbdf5                    +0.336    +0.010    -1.11     +0.05     0
T10    reset and scan enable trees by region      -0.044    -0.005    n/a       +0.100    n/a
T11    as T10, clock tree without timing          -0.044    +0.030    +0.41     -0.10     0
T12    as T11, hold margin 0.25 ns                -0.044    -0.029    +0.12     +0.11     0
=====  =========================================  ========  ========  ========  ========  =====

The tree column is the worst slack after repair in ``cts_repair.tcl``, with
placement parasitics. Route is the worst setup slack of the flow's final
report, hold the worst hold slack there. T12 used 10.9% of the routing
tracks, with no area above 100%.

Not checked
-----------

T12 meets setup and hold after routing, but with little to spare: 0.12 ns
on the core reset, whose long net across the die is still buffered by
repair in series (about 30 repeaters, 5 ns). A reset synchronizer of its
own in the east region would take that net off the die. The hold margin of
0.25 ns costs 4,010 buffers, and the clock tree still runs 11 to 20 levels
deep. T4 and T5 used engine views without the engines' clock tree. Flat
timing across the levels was not run, and sign-off was not run on T12.

Engine input buffers, free regions and the reset pins (T16 to T19)
-------------------------------------------------------------------

U4 left two items open: antenna ratios up to 264 on Metal4 pieces that ran
into engine input pins, and hold in shift at ``scan_in[19]``. Each of T16
to T19 was taken to GDS by ``make finish-tracker ENGINE_VIEW_STAGE=6_final``
and checked by ``signoff run --only antenna,slack`` (with ``electrical`` and
``clocks`` from T18 on) in a folder of its own. The engine views now read the
routed engine's SPEF in place of placement estimates.

T16 replaced the diodes at the engine inputs by a ``sg13g2_buf_4`` beside
each pin, kept from repair, so that the net at the pin is short and driven.
Detailed placement then moved 260 of the 407 buffers more than 50 um, up to
784 um, because legalization keeps cells that do not belong to a region out
of it, and the strip regions reach the engines' keep-outs. One net still
failed the antenna check (``u_engine3/wbus_data[17]``, ratio 247). The
wider flow margin at the scan inputs gave ``scan_in[19]`` 4.5 ns of delay
cells, and sign-off's func mode then failed that path's crossing bound of
7.0 ns by 2.887 ns. Hold repair had also put two ``dlygate4sd3`` on
``track_ready`` for a shortfall of 0.014 ns at the fast corner, and setup
there missed by 0.24 ns::

    2.79   u_ingest.stage_word[19]$_DFFE_PP_/CLK (reference)
    5.73 v track_ready (in)
    6.99 v hold14762/X (sg13g2_dlygate4sd3_1)
    9.60   data arrival time
   -0.22   slack (VIOLATED)

T17 put the buffers into the region that they stand in, lowered the scan
inputs' func budget from 2.0 to 0.5 ns (they are held still in operation),
set the flow's hold margin for them to -0.5 ns against ``clk_link``, and
asks 0.2 ns less hold of ``track_ready`` in the flow only. Antenna and shift
hold passed. The core reset's recovery at the east strip's synchronizer
then failed by 0.113 ns: its net from the pin had collected 53 repeaters,
in clumps of up to 11 ``buf_1`` at one place, from the successive repairs.

T18 takes every buffer off the two reset pins' nets before global routing,
so that the repair after it buffers each net once (48 removed). The flow's
final slack rose to +0.74 ns and slack passed, but the clocks check failed
port skew: ``u_ingest.stage_word[6]``, the register at ``scan_out[17]``,
arrived 0.71 ns after the mean against a limit of 0.5 ns. Its clock tree
leaf stood 790 um away, just outside the west strip region, where
legalization had pushed it.

T19 releases both strip regions once global placement is done, after they
have placed the units. Clock leaves and repair buffers now stay where they
are put, the engine input buffers lie within 41 um of their pins, and the
tree's repair reached +0.543 ns with 3,828 hold buffers. All four checks
passed.

=====  ===========================================  ========  ========  ========  ===========================
run    change                                       tree      route     hold      sign-off checks run
=====  ===========================================  ========  ========  ========  ===========================
T16    buffers at engine inputs, SPEF engine views  n/a       -0.22     n/a       antenna 1 net, setup -2.887
T17    buffers in regions, scan budget 0.5 ns       +0.010    +0.07     n/a       recovery -0.113
T18    reset pins' nets rebuilt                     n/a       +0.74     n/a       port skew 0.713 ns
T19    regions released after global placement      +0.543    +0.59     +0.10     all four pass
=====  ===========================================  ========  ========  ========  ===========================

Tree is the worst setup slack after ``cts_repair.tcl`` where its log was
read, route and hold the flow's final report. The partial sign-off runs
of T16 to T19 are not in the runs table, since each ran only the checks
named here.

Second outline (T20 and T21)
----------------------------

The outline goal of 11,000,000 um2 at the RTL freeze is missed by the die of
T19 (4,490.88 x 2,993.76 um, 13,444,600 um2), whose bands of 260 um were set
only to open a way past the seed buffer. The specification's floorplan
section now sizes the bands from the 148 nets that cross each of them
(100 um), and stands the two buffer memories upright on the outer edges of
the strips. The die is 4,014.72 x 2,676.24 um, 10,744,354 um2.

T20 placed the strips' logic at the old density of 0.40. In the narrower
strips the west unit region then grew to 2,496 um, nearly the core's
height, and placement ended with a worst path of -6.72 ns from
``engine_ready[3]`` to ``event_buffer``, through a string of repair
buffers across the smeared logic. At a density of 0.55 the region is
1,815 um high, close to T19's 1,713 um, and the flow's final report gave
+0.61 ns. Flat timing on that layout then failed setup by 0.797 ns from
``u_engine1/track_data[26]`` to the merge: the engine's views had been
written from its placement, which has no clock tree, so the top read the
engines' outputs about 1 ns early and buffered those nets with ``buf_1``
and ``inv_1`` cells over 0.2 to 0.4 pF. The sign-off run on T20 was stopped.
The views are now written from the engine's final stage whenever it exists.

T21 is the same floorplan on the engine's final views (run S6). Global
routing ended with no overflow (its tightest gcell at 98% beside the east
strip's track buffer) and detailed routing with no violation.

=====  ===========================================  ========  ========  ========  ========  ====
run    change                                       place     tree      route     hold      DRC
=====  ===========================================  ========  ========  ========  ========  ====
T20    second outline, density 0.55                 +0.805    +0.051    +0.61     +0.09     0
T21    the same on the engine's final views         +0.503    +0.179    +0.71     +0.01     0
=====  ===========================================  ========  ========  ========  ========  ====

Place is the worst setup slack that the placement step logs, tree the one
after ``cts_repair.tcl``, route and hold the flow's final report. T21 has
7,700 repair buffers and 3,813 hold buffers.

