ECO 2: record count
===================

ECO 2 puts the number of track records sent since the previous end word into
bits 23:16 of the end word (specification, section Record count). It is made
in metal only on release 2.0.1's routed tops of both grades, with the top's
spare cells, by the flow stage of ``tools/layout_eco2.mk``
(``flow/scripts/eco2_connect.tcl``, ``eco2_route.tcl``, ``eco2_load.tcl``
and ``scripts/eco2_wiring.py``). The spares and pin moves come from
``scripts/eco2_mapping.py``, which reads the routed top through
``scripts/eco2_layout.tcl`` and writes ``eco/eco2/connections*.txt``,
``spares*.txt`` and ``registers*.txt``. W runs are the stage's attempts and
Y runs the sign-off of the two ECO configurations.

Spares used
-----------

Both grades use 57 spare cells in 11 groups of the east strip: eight
flip-flops, 8 XOR2, 8 muxes, 13 NOR2, 9 inverters, 6 NAND2 and 5 buffers
(specification, section Release 2.1: record count in metal). Each used
cell's distance to the existing cell that it joins is in
``eco/eco2/spares.txt`` and ``spares_150.txt``:

===================================  ===============  ===============
Join (centre to centre, Manhattan)   137.5 MHz        150 MHz
===================================  ===============  ===============
Buffer beside ``out_valid``          110.3 um         96.6 um
Buffer beside bit 30                 96.0 um          126.8 um
Buffer beside bit 31                 85.3 um          119.3 um
Buffer beside a reset tree driver    105.5 um         211.7 um
Buffer beside a scan enable driver   122.0 um         40.3 um
Selects, to their word bit's cells   187 to 886 um    146 to 358 um
Scan link into the count             125.7 um         517.6 um
Scan link out of the count           341.6 um         27.5 um
===================================  ===============  ===============

The selects and two scan links lie beyond the spare reach of 150 um. The
groups stand at least 135 um apart and a group holds one mux, so eight
selects cannot all stand within reach of the word bits (the register of bit
21 at 137.5 MHz stands 480 um from its own hold gate). Every path through
them was timed whole (below). The cells that the held wiring blocks are in
``eco/eco2/avoid*.txt`` with the router fault that showed each.

Stage runs
----------

======  ==================================================  ==============  ==============
Run     Change                                              137.5 MHz       150 MHz
======  ==================================================  ==============  ==============
W1      wiring taken off at each pin that left a net        4 faults        6 faults
W2      dead ends taken off as well                         10 faults       8 faults
W3      3 um of low wiring cleared around each cut pin      8 faults        5 faults
W4      lone via pads joined, blocked spares left unused    0 faults        2, then 0
W5      hold paths kept on the registers, shared points     0 faults        0 faults
W6      antennas bridged (2 bridges), taps off macro nets   0 faults        0 faults
======  ==================================================  ==============  ==============

A fault is a router violation on the new wiring, as ``eco2_wiring.py drc``
judges it after leaving out the violations among held wiring alone and the
held pads on pins that a net keeps but that the routing copy sets apart. In
W1 the new net of a register output was shorted to that register's old
Metal2 wire, which still ran over the pin::

   eco wiring: violation Short net:eco2_word_1 net:u_merge.out_data\[17\] (3727.5800, 723.5150) - (3727.7800, 724.2250) on Layer Metal2

Clearing 3 um of low wiring around each cut pin and the dead ends behind it
cured those; the via pads that the cut left alone on Metal2 and then on
Metal3 (Min Area) were joined to the new wiring. Four spare buffers and two
flip-flops of the 150 MHz top, and one buffer of the 137.5 MHz top, could
only be reached across held wiring, and are now left unused.

Sign-off
--------

Y1 and Y2 were the first sign-off of the W4 layouts. The 137.5 MHz top
passed DRC, LVS, frozen, goals and slack, and failed four checks:

* ``equiv`` and ``rtl``: ``differs registers u_merge.out_data[16]`` to
  ``[23]``. The stage had moved every load of a word bit but its scan input
  behind the select, its register's own hold gate among them, so a register
  that held its word took the count back. W5 keeps each register's hold
  path (found as a load that reaches its own D within two gates) on the
  register's output.
* ``antenna``: ``eco2_bit31`` (Metal2 ratio 222 against 200) and
  ``eco2_scan_enable``. W6 routes again with bridges (``repair_antennas
  -jumper_only``), which left 0 violations on both tops.
* ``electrical``: slew 2.91 ns against 2.51 ns at ``spare_g125_flop_0/SCE``
  and ``spare_g135_flop_0/SCE``: the scan enable buffer had taken a tree net
  2.5 mm to the west. The reset and scan enable buffers now stand beside a
  tree driver near the count.

The 150 MHz top (Y2, stopped before its DRC, since its layout was being made again) also failed ``antenna`` on two nets and ``parasitics``: ``1 of 24624 loaded nets have no
or partial parasitics (unrouted or open?): reset_tree1_1_111088``. Its new
wiring met the kept wiring only through two 5 nm patches, which extraction
does not follow. The splice now gives new and kept wiring shared points and
checks that every changed net is one piece by shared points too.

Y3 and Y4 sign off the W6 layouts with ``--record``: ``SIGNOFF PASS
tracker_eco2: 32 passed`` and ``SIGNOFF PASS tracker150_eco2: 32 passed``.
R19 and R20 run them against the release bars: ``SIGNOFF PASS
tracker_eco2: 33 passed`` and ``SIGNOFF PASS tracker150_eco2: 33 passed``.

What changed
------------

===========================  ===========================  ===========================
Figure                       137.5 MHz (Y3)               150 MHz (Y4)
===========================  ===========================  ===========================
Cells added, removed         0, 0                         0, 0
Cells moved, resized         0, 0                         0, 0
Nets rerouted                82 (bound 82)                82 (bound 82)
Metal1 wire                  +14.9 um                     +14.1 um
Metal2 wire                  +10,366 um                   +8,914 um
Metal3 wire                  +7,444 um                    +7,163 um
Metal4 and Metal5 wire       unchanged                    unchanged
Frozen layers                Via3 to TopMetal2 unchanged  Via3 to TopMetal2 unchanged
Chain 16 (``scan_in[16]``)   1202 to 1210 registers       1202 to 1210 registers
Logic cells that lost cover  0                            0
===========================  ===========================  ===========================

Whole-level timing at sign-off, release 2.0.1 (R17, R18) against ECO 2:

===============================  ===================  ===================
Slack (ns)                       137.5 MHz            150 MHz
===============================  ===================  ===================
Setup, func, slow                +0.386 / +0.387      +0.310 / +0.312
Setup, func, fast                +2.756 / +2.755      +2.180 / +2.180
Setup, shift, slow               +14.911 / +14.911    +18.330 / +18.330
Hold, func, slow                 +0.368 / +0.368      +0.401 / +0.401
Hold, func, fast                 +0.139 / +0.139      +0.133 / +0.133
Hold, shift, fast                +0.119 / +0.119      +0.112 / +0.112
Power (mW)                       172.04 / 172.10      186.13 / 186.18
Static drop                      0.089% / 0.089%      0.114% / 0.114%
===============================  ===================  ===================

No worst path moved: the count's paths and every path through a tapped
driver have more slack than the level's worst. The new scan links met hold
without a delay cell. The paths through each used spare and each tapped net
are in `Paths through the change`_.

Paths through the change
------------------------

Flat timing of both levels (``make flat-timing-eco2``, and
``make flat-timing-eco2-before`` on release 2.0.1's top, on sign-off's
extraction) gives the worst path through every used spare's output, every
register whose output moved and every tapped net. The tables give release
2.0.1's slack and then ECO 2's, functional mode, setup at the slow corner and
hold at the fast one, and each tapped net's wire before and after. They are
printed by ``scripts/eco2_paths.py`` from the runs' ``through.txt``.

137.5 MHz:

===========================================  ================  ===============  =========
Through                                      Setup, slow (ns)  Hold, fast (ns)  Wire (um)
===========================================  ================  ===============  =========
register ``u_merge.out_data[16]$_DFFE_PP_``  +5.396 / +4.591   +0.248 / +0.289
register ``u_merge.out_data[17]$_DFFE_PP_``  +5.446 / +5.123   +0.239 / +0.213
register ``u_merge.out_data[18]$_DFFE_PP_``  +5.415 / +4.661   +0.235 / +0.264
register ``u_merge.out_data[19]$_DFFE_PP_``  +5.379 / +5.044   +0.193 / +0.223
register ``u_merge.out_data[20]$_DFFE_PP_``  +5.372 / +4.914   +0.166 / +0.232
register ``u_merge.out_data[21]$_DFFE_PP_``  +4.581 / +3.248   +0.241 / +0.359
register ``u_merge.out_data[22]$_DFFE_PP_``  +5.576 / +5.151   +0.182 / +0.222
register ``u_merge.out_data[23]$_DFFE_PP_``  +5.490 / +4.939   +0.213 / +0.251
tapped ``u_merge.out_valid``                 +3.410 / +2.210   +0.167 / +0.199  66 / 152
tapped ``u_merge.out_data[30]``              +5.371 / +2.100   +0.185 / +0.216  224 / 310
tapped ``u_merge.out_data[31]``              +4.729 / +2.246   +0.184 / +0.209  68 / 148
tapped ``net14737``                          +4.300 / +4.261   +0.589 / +0.598  99 / 204
tapped ``scan_enable_0_34110443``            none / none       none / none      100 / 225
tapped ``u_merge.out_data[28]``              +5.415 / +5.171   +0.167 / +0.226  291 / 494
every used spare's output                    new / +2.100      new / +0.206
===========================================  ================  ===============  =========

150 MHz:

===========================================  ================  ===============  ==========
Through                                      Setup, slow (ns)  Hold, fast (ns)  Wire (um)
===========================================  ================  ===============  ==========
register ``u_merge.out_data[16]$_DFFE_PP_``  +4.831 / +4.546   +0.173 / +0.250
register ``u_merge.out_data[17]$_DFFE_PP_``  +4.868 / +4.477   +0.192 / +0.240
register ``u_merge.out_data[18]$_DFFE_PP_``  +4.545 / +4.220   +0.178 / +0.198
register ``u_merge.out_data[19]$_DFFE_PP_``  +4.350 / +4.255   +0.232 / +0.196
register ``u_merge.out_data[20]$_DFFE_PP_``  +4.484 / +4.403   +0.182 / +0.193
register ``u_merge.out_data[21]$_DFFE_PP_``  +4.512 / +4.088   +0.197 / +0.248
register ``u_merge.out_data[22]$_DFFE_PP_``  +4.581 / +4.220   +0.189 / +0.219
register ``u_merge.out_data[23]$_DFFE_PP_``  +4.578 / +4.006   +0.249 / +0.247
tapped ``u_merge.out_valid``                 +3.091 / +2.091   +0.144 / +0.207  34 / 125
tapped ``u_merge.out_data[30]``              +5.009 / +1.796   +0.224 / +0.253  228 / 307
tapped ``u_merge.out_data[31]``              +4.667 / +1.518   +0.190 / +0.224  621 / 717
tapped ``net15567``                          +4.225 / +4.040   +0.569 / +0.580  214 / 435
tapped ``net12660``                          none / none       none / none      342 / 346
tapped ``engine_wbus_data[127]``             +4.309 / +3.692   +0.348 / +0.540  780 / 1587
every used spare's output                    new / +1.518      new / +0.197
===========================================  ================  ===============  ==========

The worst new path at 150 MHz runs from bit 31 of the output register
through its buffer, the decode and the carry to count bit 7, with 1.518 ns
of setup, so the ripple carry fits and no register splits it. Each path
through a tapped driver lost 0.04 to 3.3 ns of setup, and every one stays above the
level's worst path. Scan enable is constant in both modes, so its nets have
no timed path. In shift mode the worst hold on the new scan links is
+0.226 ns at 137.5 MHz (count bit 0 to bit 1), without a delay cell. Flat
timing of both ECO tops passes in both modes at both corners: setup +0.306
and +0.290 ns, hold +0.119 and +0.112 ns.

Equivalence
-----------

Sign-off's ``equiv`` (final netlist against the synthesized patched RTL)
and ``rtl`` (against the patched RTL) pass on both ECO tops. ``make
equiv-eco2`` gives the used spare flip-flops the register names of
``eco/eco2/registers.txt`` in a copy of the ECO netlist and proves it equal
to the synthesized patched netlist register by register::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

in both grades, in about a minute each. With two names of the map swapped
the same job ends ``Verdict: NOT-EQUIVALENT (exit 1)``. A first job in
mode replace, against the RTL itself, was still searching after 25 minutes
and was stopped.

Testbench
---------

``eco/eco2/tb.patch`` gives the model the count and has the event ledger
check bits 23:16 and 29:24 of every end word in every run: 1,217 end words
over the 12 runs, two of them after 256 records or more. The runs add events
of 255, 256 and 257 records and one of none (edges), a core reset in
mid-event twice (resets, seeds 1 to 3), and a record whose word 0 leaves in
the cycle after an end word, which the events runs require (145 times over
all runs). The figures stay 4.000, 16 and 137 cycles at both periods.

The faults ``eco2_unpatched_merge`` (the end word without the count) and
``eco2_count_after_end`` (a count that misses such a record) fail ``edges``
("counts 0 records, 3 came out") and ``events`` seed 1 ("counts 7 records,
8 came out") in both configurations, and sign-off's ``faults`` check passes
on both. Mutant draws of both configurations:

====  ===========  ===============  ======================
Draw  All (26/30)  Control (14/20)  Survivors
====  ===========  ===============  ======================
1     29           16               14, 92, 98, 101, 105
2     28           18               20, 27, 104, 105
3     29           17               9, 90, 98, 107
====  ===========  ===============  ======================

Coverage is 100% of lines and 99.45% of branches; the two branches left are
the ``test_mode`` arms of the reset synchronizers. The survivors are of the
kinds that the bench record of release 2.0 argues unobservable (resets that
are never needed, the ``test_mode`` selects, the clear pointer, waiting
queue entries beyond five), matched by description and not examined one by
one again. One drawn mutant fell in the count (draw 2, 11), and the latency
run killed it. The sky130 netlist and the four-state run are under Checks.

Checks
------

* Floorplan check on both ECO tops, with the used spares listed: every line
  passes but the spare share (8.02% and 8.12%, pending since release 2.0).
  57 used cells wired in, 8 used flip-flops reset from ``u_east_reset``,
  shifted by ``scan_en`` and on ``scan_in[16]``, 0 cells lost cover. The bad
  cases of a used spare left on its tie net and of cells that are no spares
  fail (``make check-spares-used-fails``).
* Scan shift through every chain of both ECO tops: 21 passed, 0 failed.
* Four-state run on the patched RTL: 6 passed, 0 failed.
* Hold census of the ECO tops: 561 and 505 hold cells, as in release 2.0.1,
  since no cell was added.
* The sky130 netlist of the patched RTL (75,604 cells) passes the 12 runs of
  the patched testbench with the RTL's cycle counts (``make
  gates-eco2-sky130``).
* ``make views-eco2`` writes the ECO top's views, and its plain SDC gives
  the committed slacks in 12 of 12 timing runs; the spare list marks the 57
  used cells.

What failed or was not checked
------------------------------

* The selects and two scan links lie beyond the 150 um reach (above).
* The router's own patches (5 nm slivers beside some new vias) stay in the
  layout; sign-off's DRC passes with them.
* The bench cannot see an end word in the cycle right after a record's last
  word at the merge's output register: the end word leaves two cycles later
  at the earliest there, so that adjacency appears only at the port after a
  stall (87 and 90 times in the stalls runs).
