Release 2.0: spare cells and the dead layers in the RTL
=======================================================

Release 2.0 builds both levels of both grades again from the RTL of release
1.1 with the dead-layer change, in release 1.0's outline, die, pin positions
and macro places, and adds the spare cell groups of the specification
(section Spare cells). Runs N1 to N34 are the layout runs that decided
something, with the figures of the flow's routed extraction. Runs K1 to K8
are sign-off runs of their layouts, and the release runs R11 to R14 are in
``runs/release.rst``.

First groups
------------

N1 to N4 built the four layouts with the first pass of the spare hook
alone, on a grid of row step 135 um over the cells of global placement. The
engines passed every layout check of sign-off (K1, K2: 22 of 22 items,
setup +0.631 and +0.321 ns, hold +0.128 and +0.129 ns). The tops had cells
out of reach in their routed DEFs, all of them added after placement::

   137.5 MHz top: 18 cells beyond 150 um, worst 210.7 um at clkbuf_2_0_0_clk_core (60.5, 236.3)
   150 MHz top:   84 cells beyond 150 um, worst 260.2 um

The clock tree's upper buffers, repair buffers and hold cells land where
the tree and the paths need them, and that can be a row with no cell from
placement. A second pass was added, first after the clock tree (N5 to N8),
which left 6 hold cells at the 137.5 MHz top's east pins at up to 169.6 um,
and then with each signal pin counted as a point of logic (N9 to N12),
which left no cell beyond the reach.

Review row S6 then showed that a group added after the tree hangs its
flip-flops on a leaf that the tree did not balance for them. Sign-off of
N17 found one of them as a clock slew fault (K3)::

   fail slew/func/typ_1p20V_25C: 215.78 ps (at most 150), spare_g131_flop_1/CLK; 3 of 4413 pins over

The second pass now runs after detailed placement, before the tree, and
the grid covers every row as well as the placed cells (N29 on), so that the
cells of later stages land within reach. In N29 to N34 every spare
flip-flop is a sink of the tree. A draft that counted the cells left over a
macro at the macro's halo edge (N19 to N22) gave the tops 182 and 209
groups, because those edges lie in the channels between the engines, where
no cell can stand. It was taken back.

Resets across the top
---------------------

The groups move the top's placement, and three runs in a row showed the
150 MHz top's reset releases as its worst paths, each at another register.
In N12 engine 2's boundary reset stood in the south band with its registers
in the north band (-0.49 ns after the route repair, and -0.78 ns before it
in a draft that only rebuffered that net),
in N26 the core reset reached ``event_close`` 0.06 ns inside its recovery
check, and in N32 engine 2's ``engine_ready`` stood in the south-west
corner, 3 mm from its synchronizer (-0.54 ns). Each path ran through pairs
of ``sg13g2_buf_16`` every 68 um, 0.1 ns each::

   load_slew14860/X (sg13g2_buf_16) ^ 4.318
   load_slew14932/X (sg13g2_buf_16) ^ 4.423
   load_slew14861/X (sg13g2_buf_16) ^ 4.531
   ...
   load_slew14941/X (sg13g2_buf_16) ^ 6.733

The repair buffers every net ahead of a reset pin so that a switching
neighbour cannot flip it, which no limit of the project asks for, and at
that spacing a reset crosses the die in about 4 ns. Three fixes followed,
each kept:

* The top's boundary registers of each engine (``engine_wbus_valid``,
  ``engine_close``, ``engine_release``, ``engine_buffer``, ``engine_ready``
  and ``engine_free``) move beside the engine pin that they serve after
  detailed placement, as the plan puts a register at the pin on both sides
  of the boundary, and the engine's boundary reset moves among them
  (``flow/scripts/tracker_detail_place.tcl``).
* Before global routing the repair's buffers come off every reset net, from
  both reset pins and from every synchronizer, and the repair buffers each
  net once (``flow/scripts/tracker_route_prep.tcl``). 244 and 191 buffers
  came off in N27 and N28.
* The reset trees' own buffers stay.

=====  =======  ========================================  ============  =========  ========
Run    Grade    Change                                    Groups, top   Setup (ns) Hold (ns)
=====  =======  ========================================  ============  =========  ========
N18    150      boundary reset moved after placement      134           +0.150     +0.131
N26    150      groups of the second pass before the      134           +0.039     +0.123
                tree
N28    150      repair buffers off every reset net        134           +0.224     +0.139
N32    150      grid over every row                       152           -0.518     +0.123
N34    150      boundary registers at the engine pins     152           +0.311     +0.129
N33    137.5    boundary registers at the engine pins     153           +0.169     +0.139
=====  =======  ========================================  ============  =========  ========

Setup and hold are the flow's after its route repair, at the slow and fast
corner.

Release 2.0 against release 1.2
-------------------------------

Figures of the sign-off runs (release 1.2: R7 to R10 with the ECO
layouts; release 2.0: K5, K6 and the record runs of the tops on N35 and
N36). Hold cells are those of ``make hold-census-*``.

=========================  ============  ============  ============  ============
Figure                     Engine 137.5  Engine 150    Top 137.5     Top 150
=========================  ============  ============  ============  ============
Setup, 1.2 / 2.0 (ns)      0.541/0.531   0.306/0.297   0.376/0.386   0.115/0.310
Hold, 1.2 / 2.0 (ns)       0.123/0.128   0.130/0.125   0.090/0.119   0.066/0.112
Placed cells, 1.2 / 2.0    28,187/29,227 28,314/29,134 25,025/27,402 24,886/26,860
Spare cells, 2.0           672           672           2,142         2,128
Utilization, 1.2 / 2.0 %   70.7/71.7     70.6/71.7     72.6/73.0     72.6/73.0
Power, 1.2 / 2.0 (mW)      31.0/32.6     33.6/35.5     162.6/172.1   175.0/186.0
Drop, 1.2 / 2.0 (%)        0.065/0.077   0.087/0.063   0.122/0.089   0.120/0.114
Hold cells, 1.2 / 2.0      740/1,023     905/892       603/561       626/505   
Wire, 1.2 / 2.0 (mm)       1,373/1,383   1,372/1,376   3,150/3,407   2,994/3,038
Router violations          0/0           0/0           0/0           0/0
=========================  ============  ============  ============  ============

No level loses more than 20 ps of setup or 10 ps of hold. The engines lose
10 and 9 ps of setup, within their run-to-run spread, and the 150 MHz
engine 5 ps of hold. Power rises by 5 to 6% at every level, mostly in the
sequential and clock parts (engine 137.5: 14.6 to 15.6 mW and 6.1 to
6.7 mW): the 96 spare flip-flops of each engine and the 306 of the top are
clocked every cycle on the ungated tree. The engines' hold cells rise from
740 to 1,023 at 137.5 MHz, mostly on scan links (541 before a scan data
input), because the fixed groups push chain neighbours apart. The top's
wire grows by 8% at 137.5 MHz, where its route repair now keeps 0.3 ns.


Spare share
-----------

The top's groups make 8.0% and 8.1% of its placed cells, against the bound of 4%.
Three attempts were made:

* the grid over the placed cells alone with the second pass (N25, N26):
  138 and 134 groups, 7.2% and 7.0%
* the grid over every row (N33, N34): 153 and 152 groups, 8.0% and 8.1%,
  taken because it holds the reach for the cells of later stages
* dropping every group whose cells all lie within reach of other groups,
  worked on N33's routed DEF by a scratch script: 121 groups, 6.4%

The top's logic lies in two strips about 530 and 450 um wide and in two
bands under 130 um tall, and a group reaches a diamond 300 um across, so
most of each diamond covers no logic. The bound stays in ``signoff/pending``
with this figure.

The route repair's setup margin
-------------------------------

Sign-off of N33 (K7) read the 137.5 MHz top at +0.075 ns where the flow's
extraction had +0.169 ns after its repair to a margin of 0.15 ns::

   setup/func/slow_1p08V_125C 0.075028 ns (at least 0), u_engine1/track_data[26] to u_merge.g_input[1].u_buffer.pin_data[26]$_DFFE_PP_/D

The path runs the tracks of engine 1 along the south band to the merge,
about 3 mm through five small repeaters. The top's route repair now keeps
0.3 ns in hand (``ROUTE_SETUP_MARGIN``), and N35 gave +0.462 ns in the flow
and +0.386 ns at sign-off (K9), against +0.376 ns in release 1.2. At
150 MHz the repair stops at the buffer memory's read data (+0.311 ns, N36,
and +0.310 ns at sign-off, K10), which no repair of a few cells changes.

What was not run
----------------

The comparison's power figures come from the workload run of each
release's bench, and release 2.0's workload run also holds the dead-layer
phase, so part of the difference is the bench's.
