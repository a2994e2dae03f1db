Hold cells on the top's scan links, release 3.0
===============================================

Release 3.0's routed tops carry 1,270 hold cells (137.5 MHz) and 1,310 (150
MHz), against 561 and 505 in release 2.1, and the hold census puts 536 and
569 of them before a scan data pin (``SCD``), against 103 and 51. The flow
stitches the top's four chains by location after global placement, before
the clock tree, and release 3.0 put 121 register banks behind clock gates
(``sg13g2_slgcp_1``). This record traces each scan link of both routed tops
of release 3.0 to the leaf buffer and the clock gate of its two registers,
with the clock arrival at each end and the hold cells on the link, and
estimates what another stitching order would save. No layout, constraint or
flow script was changed.

How it was run
--------------

``make scan-hold-trace-tracker`` (and ``GRADE=150``) runs
``scripts/scan_hold_trace.tcl`` in the router's shell on the routed DEF,
with the fast corner's Liberty, sign-off's fast parasitics and one scene for
each of ``constraints/tracker_shift.sdc`` and ``tracker_func.sdc``. It
follows every ``SCD`` pin back through buffers, inverters and hold cells to
the register that launches it, and each register's clock pin up to its leaf
buffer and the first clock gate above that. Each link is timed for hold in
both modes, and the table of links is written to
``build/scanhold/tracker*/links.tsv``. A run takes about 30 seconds.

``make scan-hold-before-route-tracker`` runs the same script on an earlier
stage (see below).

The trace fails unless its hold slack of every link between registers is
within 2 ps of sign-off's own figure for that end (``sta.tsv`` of the
``fast_1p32V_m40C`` timing run). Both tops agree on all 4,141 such links in
both modes::

    scan hold trace: shift against sign-off: 4141 links compared, 0 more than 2 ps apart, 0 untimed here
    scan hold trace: func against sign-off: 4141 links compared, 0 more than 2 ps apart, 0 untimed here

With the 150 MHz sign-off folder given for the 137.5 MHz layout, 3,901 of
4,141 links were more than 2 ps apart and the target failed, as it should.

The links into a register number 4,451 and 4,449. The chain heads (4 from
the scan input ports, with 5 and 2 hold cells) and the spare registers' tied
scan inputs (306 and 304) are left out of the counts below, and out of the
comparison with sign-off. The links with hold cells (537 and 569) agree with
the census's counts before ``SCD`` (536 and 569), which counts one pin per
chain of hold cells. On these links sit 654 and 763 hold cells.

Links and hold cells
--------------------

A link joins two registers of one leaf buffer, two leaf buffers under one
gate (or both on the ungated tree), or two gates (one side may be ungated).
Skew is the capture clock less the launch clock, after the clock
reconvergence pessimism, in shift at the fast corner.

==============================  ==============  ==============  ==============  ==============
Links, 137.5 / 150 MHz          Links           With hold       Hold cells      Median skew
                                                cells                           (ns)
==============================  ==============  ==============  ==============  ==============
One leaf buffer                 1,159/1,165     1/0             1/0             0.000/0.000
Two leaves under one gate       826/899         50/61           87/83           0.007/0.007
Two gates                       2,156/2,077     484/507         566/680         0.029/0.028
All links between registers     4,141/4,141     535/568         654/763         0.014/0.014
==============================  ==============  ==============  ==============  ==============

The links within one gate (the first two rows) split into 941 and 1,037 in
the gated subtrees, with no hold cell, and 1,044 and 1,027 on the ungated
trees, with 88 and 83 cells. The 2,860 registers under the 123 gates that
hold scan registers and the 1,281 on the ungated trees (the link domain's
among them) are the same in both grades. Links between gates have a skew of
0.06 to 0.07 ns at the 90th percentile, and those with hold cells 0.056 and
0.062 ns at the median.

Every register of ``clk_core`` sees the same clock arrival in shift and
func. The link domain's 529 links see the clock through the link clock mux
in shift (1.20 to 1.37 ns at 137.5 MHz, 1.33 to 1.51 ns at 150 MHz) and from
``clk_link`` in func (0.51 to 0.61 ns and 0.40 to 0.48 ns). Both ends move
alike, so their slack is the same in both modes to within 0.1 ps. The links
from the scan input ports are timed in shift only, because their port budget
in func moves when both modes are loaded in one session.

Cause
-----

Within one leaf buffer a link has 0.19 ns of hold slack at the fast corner
without any hold cell (the median of its slack less the hold cells' delay,
called bare slack here). A skew of 0.03 to 0.06 ns between two gates takes
that to 0.13 to 0.16 ns, close above the flow's hold margin of 0.1 ns.

The repair after routing put most of the cells there, and it pads ends that
meet its margin by a little. ``make scan-hold-before-route-tracker`` runs
the same trace on the state that this repair started from (the global
routing database with the flow's own fast extraction of the routed wires)
and counts the hold cells that each link has in the routed top and not yet
there. In that timing the links within one leaf buffer have 0.193 and 0.194
ns of slack at the median and none less than 0.159 ns, while a fifth of the
links between gates have less than 0.15 ns. By their func slack before the
repair:

==============================  ==============  ==============  ==============
137.5 / 150 MHz                 Links given     Cells added     Links left
                                cells                           alone
==============================  ==============  ==============  ==============
Under the margin                3/18            8/29            0/0
0 to 0.025 ns over it           59/64           97/112          1/0
0.025 to 0.05 ns over it        264/231         282/283         145/147
0.05 to 0.075 ns over it        34/104          34/104          1,084/1,051
0.075 ns or more over it        1/10            1/10            2,550/2,516
==============================  ==============  ==============  ==============

Of the 422 and 538 cells that this repair put on scan links, 414 and 509
went to links that already met its margin. The flow's log of that step counts
63 and 82 ends with hold violations before it, and 540 and 753 cells added
in all. The repairs after the clock tree and at global routing, on estimated
wires, had put the other 232 and 225 cells on these links.

Sign-off's timing of the routed tops agrees. By bare slack in shift:

======================================  ==============  ==============
Links with hold cells, 137.5 / 150 MHz  Links           Hold cells
======================================  ==============  ==============
Bare slack under 0.1 ns                 51/75           121/131
Bare slack 0.1 to 0.15 ns               416/455         463/593
Bare slack over 0.15 ns                 68/38           70/39
======================================  ==============  ==============

Bare slack takes the cells' delay off sign-off's slack and keeps their load.
By this measure 533 and 632 of the hold cells sit on links that would meet
the 0.1 ns margin at sign-off without them.

Worst links
-----------

The 20 links with the most hold delay are listed below. Leaf buffers are
named by their number (``clkbuf_leaf_85_clk_core`` is 85,
``clkbuf_leaf_8__00336_`` of a gated subtree is ``8__00336_``) and gates by
the last two parts of their instance name. Clocks are in shift at the fast
corner, in ns. Func has the same arrivals on all of these links, and row 1
of the 150 MHz top, a chain head, was timed in shift only. Bare is the slack
without the link's hold cells.

137.5 MHz:

==  ======================================  ======================================  =====  =====  ==================================  ===================================  ======  =======  ======  ======
#   Launch                                  Capture                                 Cells  Delay  Launch leaf, gate                   Capture leaf, gate                   Launch  Capture  Slack   Bare
==  ======================================  ======================================  =====  =====  ==================================  ===================================  ======  =======  ======  ======
1   u_ingest.u_hit_binning.link1_hits[285]  u_ingest.u_hit_binning.link1_hits[456]  3      0.532  85, ungated                         234, ungated                         1.223   1.579    +0.421  -0.111
2   u_ingest.u_hit_binning.link1_hits[280]  u_dispatcher.seed_valid[3]              3      0.524  85, ungated                         234, ungated                         1.223   1.580    +0.391  -0.133
3   u_ingest.u_hit_binning.link1_hits[29]   u_ingest.u_hit_binning.link1_hits[457]  3      0.524  84, ungated                         234, ungated                         1.224   1.579    +0.400  -0.124
4   u_ingest.u_hit_binning.link1_hits[8]    u_ingest.u_hit_binning.link1_hits[269]  3      0.522  81, ungated                         235, ungated                         1.223   1.578    +0.389  -0.133
5   u_ingest.u_hit_binning.link1_hits[491]  u_ingest.u_hit_binning.link1_hits[78]   3      0.522  72, ungated                         236, ungated                         1.223   1.576    +0.392  -0.130
6   u_ingest.u_hit_binning.link1_hits[28]   u_ingest.u_hit_binning.link1_hits[268]  3      0.521  84, ungated                         235, ungated                         1.224   1.578    +0.391  -0.130
7   u_ingest.u_hit_binning.link1_hits[235]  u_ingest.u_hit_binning.link1_hits[492]  3      0.520  72, ungated                         240, ungated                         1.223   1.578    +0.393  -0.128
8   u_ingest.u_hit_binning.link1_hits[411]  u_ingest.u_hit_binning.link1_hits[462]  2      0.495  80, ungated                         236, ungated                         1.223   1.576    +0.377  -0.118
9   u_ingest.u_hit_binning.link1_hits[105]  u_ingest.u_hit_binning.link1_hits[393]  2      0.490  76, ungated                         284, ungated                         1.222   1.568    +0.367  -0.123
10  u_ingest.u_hit_binning.link1_hits[466]  u_ingest.u_hit_binning.link1_hits[51]   2      0.489  65, ungated                         277, ungated                         1.220   1.573    +0.360  -0.129
11  u_dispatcher.g_engine[2].held_tag[1]    u_ingest.u_hit_binning.link1_hits[203]  2      0.488  8__00336_, g_engine[2].u_seed_gate  235, ungated                         1.238   1.578    +0.371  -0.117
12  u_ingest.u_hit_binning.link1_hits[210]  u_ingest.u_hit_binning.link1_hits[401]  2      0.487  65, ungated                         276, ungated                         1.220   1.573    +0.354  -0.133
13  u_ingest.u_hit_binning.link1_hits[391]  u_ingest.u_hit_binning.link1_hits[132]  2      0.485  78, ungated                         285, ungated                         1.223   1.566    +0.362  -0.123
14  u_ingest.u_hit_binning.link1_hits[139]  u_dispatcher.g_engine[3].held_data[25]  2      0.478  76, ungated                         2__00338_, g_engine[3].u_seed_gate   1.222   1.568    +0.362  -0.116
15  u_ingest.u_hit_binning.link1_hits[138]  u_dispatcher.g_engine[1].held_data[25]  2      0.476  76, ungated                         4__00334_, g_engine[1].u_seed_gate   1.222   1.569    +0.351  -0.125
16  u_ingest.u_hit_binning.link1_hits[296]  u_ingest.u_hit_binning.link1_hits[301]  3      0.469  72, ungated                         241, ungated                         1.223   1.582    +0.335  -0.134
17  u_ingest.u_hit_binning.link1_hits[433]  u_dispatcher.g_engine[3].held_index[6]  6      0.439  71, ungated                         2__00338_, g_engine[3].u_seed_gate   1.222   1.568    +0.326  -0.113
18  u_ingest.u_hit_binning.link1_hits[9]    u_dispatcher.g_engine[3].held_data[22]  3      0.438  84, ungated                         11__00338_, g_engine[3].u_seed_gate  1.224   1.589    +0.300  -0.138
19  u_ingest.u_hit_binning.link1_hits[26]   u_dispatcher.g_engine[3].held_data[26]  4      0.434  81, ungated                         11__00338_, g_engine[3].u_seed_gate  1.223   1.589    +0.292  -0.142
20  u_ingest.u_hit_binning.link1_hits[387]  u_ingest.u_hit_binning.link1_hits[385]  4      0.433  78, ungated                         260, ungated                         1.223   1.578    +0.297  -0.136
==  ======================================  ======================================  =====  =====  ==================================  ===================================  ======  =======  ======  ======

The 137.5 MHz top's worst links all leave the hit binning registers on leaf
buffers 65 to 85 of the ungated tree (1.22 ns) for registers about 0.35 ns
later (1.57 to 1.59 ns), either on leaves 234 to 285 of the same tree or
under the engine seed gates. On the worst link the capture clock passes 23
buffers against the launch's 22, two of them leaf buffers
(``clkbuf_leaf_35_clk_core`` and ``clkbuf_leaf_53_clk_core``) that drive
further buffers, and two slow stages of 0.20 and 0.12 ns. After the
reconvergence pessimism the skew of these links is 0.31 to 0.34 ns. These
links needed 0.21 to 0.24 ns each to reach the margin (4.5 ns in all) and
got 9.8 ns of delay cells in 57 cells.

150 MHz:

==  ==============================================  ==============================================  =====  =====  ==================================  ==================================  ======  =======  ======  ======
#   Launch                                          Capture                                         Cells  Delay  Launch leaf, gate                   Capture leaf, gate                  Launch  Capture  Slack   Bare
==  ==============================================  ==============================================  =====  =====  ==================================  ==================================  ======  =======  ======  ======
1   scan_in[19]                                     u_link0.pin_data[20]                            2      0.282  -, -                                9__00439_, ungated                  -       1.490    +0.559  +0.277
2   done_q_event[14]                                engine_wbus_op[4]                               1      0.260  275, ungated                        183, ungated                        1.352   1.546    +0.349  +0.089
3   u_dispatcher.g_engine[1].held_data[11]          u_dispatcher.g_engine[3].held_data[11]          1      0.253  7__00334_, g_engine[1].u_seed_gate  5__00338_, g_engine[3].u_seed_gate  1.349   1.509    +0.348  +0.095
4   u_dispatcher.g_engine[1].held_index[2]          u_dispatcher.g_engine[3].held_index[1]          1      0.252  4__00334_, g_engine[1].u_seed_gate  5__00338_, g_engine[3].u_seed_gate  1.349   1.509    +0.348  +0.096
5   u_ingest.u_hit_binning.link1_hits[429]          u_ingest.u_hit_binning.link1_hits[173]          1      0.246  232, ungated                        155, ungated                        1.348   1.527    +0.308  +0.062
6   u_dispatcher.g_engine[1].held_index[5]          u_dispatcher.g_engine[3].held_data[14]          1      0.244  5__00334_, g_engine[1].u_seed_gate  5__00338_, g_engine[3].u_seed_gate  1.346   1.509    +0.320  +0.076
7   engine_wbus_addr[1]                             engine_wbus_addr[7]                             1      0.172  184, ungated                        95, ungated                         1.403   1.498    +0.376  +0.204
8   u_ingest.wbus_data[13]                          u_ingest.wbus_data[31]                          4      0.161  70, ungated                         158, ungated                        1.322   1.529    +0.220  +0.059
9   u_merge.g_input[2].u_buffer.u_queue.data[67]    u_merge.g_input[2].u_buffer.u_queue.data[111]   3      0.141  2__00335_, g_entry[2].u_gate        3__00347_, g_entry[3].u_gate        1.348   1.520    +0.232  +0.091
10  u_merge.g_input[2].u_buffer.u_queue.data[84]    u_merge.g_input[2].u_buffer.u_queue.data[118]   3      0.140  2__00335_, g_entry[2].u_gate        2__00347_, g_entry[3].u_gate        1.348   1.527    +0.217  +0.077
11  u_dispatcher.g_engine[1].held_data[18]          u_dispatcher.g_engine[3].held_data[0]           1      0.137  0__00334_, g_engine[1].u_seed_gate  5__00338_, g_engine[3].u_seed_gate  1.343   1.509    +0.253  +0.116
12  u_dispatcher.g_engine[1].held_data[2]           u_dispatcher.g_engine[3].held_index[5]          1      0.137  0__00334_, g_engine[1].u_seed_gate  5__00338_, g_engine[3].u_seed_gate  1.343   1.509    +0.254  +0.117
13  u_merge.g_input[0].u_buffer.u_queue.data[98]    u_merge.g_input[0].u_buffer.u_queue.data[69]    3      0.136  4__00341_, g_entry[3].u_gate        1__00331_, g_entry[2].u_gate        1.349   1.502    +0.208  +0.072
14  u_merge.g_input[2].u_buffer.u_queue.data[64]    u_merge.g_input[2].u_buffer.u_queue.data[114]   3      0.136  4__00335_, g_entry[2].u_gate        5__00347_, g_entry[3].u_gate        1.356   1.530    +0.222  +0.086
15  u_link0.u_fifo.g_write_sync[3].u_sync.u_first   u_link1.u_fifo.g_write_sync[0].u_sync.u_first   1      0.135  80, ungated                         160, ungated                        1.326   1.505    +0.217  +0.082
16  u_dispatcher.g_engine[1].held_data[31]          u_ingest.u_hit_binning.link1_hits[136]          1      0.134  2__00334_, g_engine[1].u_seed_gate  156, ungated                        1.336   1.526    +0.220  +0.086
17  u_dispatcher.g_engine[1].held_buffer            u_dispatcher.g_engine[3].held_data[13]          1      0.132  3__00334_, g_engine[1].u_seed_gate  3__00338_, g_engine[3].u_seed_gate  1.347   1.509    +0.240  +0.108
18  u_link0.u_fifo.g_write_sync[0].u_sync.u_second  u_link1.u_fifo.g_write_sync[1].u_sync.u_second  1      0.132  80, ungated                         159, ungated                        1.326   1.499    +0.214  +0.082
19  u_merge.out_data[20]                            u_merge.g_input[3].u_buffer.u_queue.data[186]   1      0.132  106, ungated                        3__00438_, g_entry[5].u_gate        1.333   1.497    +0.236  +0.104
20  u_dispatcher.g_engine[1].held_index[4]          u_dispatcher.g_engine[3].held_index[7]          1      0.131  4__00334_, g_engine[1].u_seed_gate  4__00338_, g_engine[3].u_seed_gate  1.349   1.504    +0.242  +0.112
==  ==============================================  ==============================================  =====  =====  ==================================  ==================================  ======  =======  ======  ======

The 150 MHz top has no group of links with such skew. Its worst links carry
one to four cells for skews of 0.06 to 0.14 ns, and 11 of the 20 join two
engines' seed gates (``g_engine[1]`` to ``g_engine[3]``) or two entries of a
merge queue.
Their bare slack is +0.06 to +0.28 ns, so only 0.25 ns of their 3.5 ns of
delay was needed to reach the margin. The first row is the head of the link
domain's chain, which the flow's constraints pad on purpose.

Other stitching orders
----------------------

Both estimates take each kind of link at the hold cells per link that it has
today. Stitched after the clock tree, leaf by leaf, the registers of each
leaf buffer are chained first (no hold cell in 1,159 and 1,165 such links),
and one link per leaf buffer (922 and 839) joins two leaves at today's rate
for links between leaves (0.22 and 0.26 cells a link). Stitched gate by gate
before the tree, the registers of each gated subtree are chained first (no
hold cell in 941 and 1,037 such links), the ungated registers keep their
rate (0.084 and 0.081), and each of the 123 gated subtrees costs two links
between gates at today's rate for those (0.26 and 0.33).

Power is that of sign-off's power run at the typical corner on its
functional workload, where a scan link toggles with its register's output.
The hold cells on links between registers draw 24.0 and 40.0 uW there, 0.037
and 0.052 uW a cell. For shift, each cell's energy per toggle on the workload
is scaled to 12.5 million toggles a second (random data at half the 25 MHz
shift clock), and cells that never toggle on the workload take the mean of
their cell type. That gives 92.9 and 91.4 uW in shift. A saved cell is
priced at the mean of the cells on these links.

======================================  ==============  ==============  ==============
137.5 / 150 MHz                         Now             Leaf by leaf    Gate by gate
======================================  ==============  ==============  ==============
Hold cells on links between registers   654/763         205/215         173/184
Hold cells saved                        n/a             449/548         481/579
Power saved on the workload (uW)        n/a             16.5/28.7       17.7/30.3
Power saved in shift (uW), estimated    n/a             63.8/65.7       68.4/69.4
======================================  ==============  ==============  ==============

Both orders remove about three in four of these cells. The power saved is
well under 0.1% of the top's power in function (147.87 and 163.95 mW).
Gate by gate needs only the gate of each register when the chains are
stitched, while leaf by leaf needs the built tree and a stitch after it,
which the flow does not have now. Either way the links between the ungated
tree's deep and shallow leaves stay where the chain crosses them, unless the
order also follows the clock arrival there.

The padding is a larger lever than the order. The repair after routing put
414 and 509 cells on links that already met its margin in its own timing,
and 533 and 632 cells sit on links that meet 0.1 ns at sign-off without
them. A hold repair that keeps nothing in hand above its margin would leave
those out whatever the order. Both changes together would leave about the
cells of the links under the margin (121 and 131 at sign-off).

What was not checked
--------------------

* Neither estimate was built. The rates are today's, and a new order moves
  links, wires and the tree, so the counts can differ.
* Bare slack takes the hold cells' delay off the sign-off slack and keeps
  their load.
* Only the repair after routing was replayed. The repairs after the clock
  tree and at global routing time estimated wires, and the slack that they
  saw on each link is not known from this trace.
* The replay reads the global routing database, which lacks the antenna
  diodes that detailed routing added, so a few nets (input ports and one
  engine output) have parasitics for pins that it does not have. No scan
  link is among them.
* Only the fast corner was traced. The slow and typical corners have more
  hold slack on these links (the worst link of the 137.5 MHz top has
  +0.421, +0.723 and +1.292 ns at the fast, typical and slow corner in
  sign-off's reports).
* Release 2.1's layouts were not traced. Its figures here are the hold
  census's 103 and 51 from its release record.
* The shift power is an estimate from the workload's energy per toggle and an
  assumed toggle rate, not a power run with shift activity.
* The engines' own chains and hold cells are outside this trace, and the
  hold cells on links are counted whether or not they also drive other pins.
