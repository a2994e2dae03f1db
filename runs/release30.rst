Release 3.0: power recovery and the capture mode
================================================

Release 3.0 builds both levels of both grades again, on new base layers, to
bring the power of every configuration under the goals of the specification
(section Power): 32.0 and 34.75 mW for the engine, 163.0 and 176.0 mW for
the top with its four engines. It also adds a scan ``capture`` mode. The
changes since release 2.1 (e4ff7a7) are these:

* The merge counts the records of each track into its end word in the RTL
  (release 2.1 made this change in metal, as ECO 2), c748ab5.
* A ``capture`` mode at both levels, with flat timing of the paths between
  the link and core domains in it (e450b9f, b091d03).
* Each memory wrapper clocks its read data register only in the cycle after
  a read, through a clock gate (5446491).
* The spare flip-flops sit behind spare clock gates, one
  ``sg13g2_slgcp_1`` for each cluster of up to four groups of one clock
  (0c57ead).
* 121 register banks of the top load through a clock gate in place of their
  hold mux (447aa47), chosen by enable duty and slack at 150 MHz (f5ffc57).
* The engine's spacing square loads its three stages only when a spacing
  write passes them (1b66346).
* A top clock gate with an asynchronous reset behind it opens while reset is
  asserted (076d096).
* The link FIFO's storage is one packed array, the scan stitcher follows
  inverter pairs, the routed extraction's loads are repaired, and the spare
  groups stand at the places of the grade's committed list (4ce292d).

Z runs are sign-off runs and D runs the final layouts. Their flow figures
are in ``runs/README.rst``. Setup is the worst setup slack at the slow
corner and hold the worst hold slack of any mode, both from sign-off.

=====  =======  =====  ==========================================  =======  =======  ========  ==========================
Run    Level    Grade  What                                        Setup    Hold     Power     Verdict
=====  =======  =====  ==========================================  =======  =======  ========  ==========================
Z1     engine   137.5  first build (0c57ead)                       +0.787   +0.113   32.084    FAIL: power goal
Z2     engine   150    first build (0c57ead)                       +0.302   +0.123   34.879    FAIL: power goal
Z3     engine   137.5  spacing square gated (1b66346)              +0.688   +0.119   31.190    FAIL: gatesim
Z4     engine   150    spacing square gated (1b66346)              +0.291   +0.131   34.673    FAIL: gatesim
Z5     engine   137.5  Z3's layout, top gates open in reset        +0.688   +0.119   31.190    PASS
Z6     engine   150    Z4's layout, top gates open in reset        +0.291   +0.131   34.673    PASS
Z7     tracker  137.5  first top, run c (076d096)                  +0.243   +0.080   148.07    FAIL: rtl, crossings,
                                                                                               electrical
Z8     tracker  150    first top, run c (076d096)                  +0.156   +0.091   163.88    FAIL: rtl
Z9     engine   137.5  D1, final (run d), ``--record``             +0.688   +0.119   31.190    PASS
Z10    engine   150    D3, final (run d), ``--record``             +0.291   +0.131   34.673    PASS
Z11    tracker  137.5  D2, final (run d), ``--record``             +0.533   +0.095   147.87    PASS
Z12    tracker  150    D4, final (run d), ``--record``             +0.175   +0.084   163.95    PASS
=====  =======  =====  ==========================================  =======  =======  ========  ==========================

Slacks are in ns and power in mW. The ``record`` check of Z1 to Z4, Z7 and
Z8 also failed, on figures that the release changes on purpose (power,
timed endpoints, exceptions and, at the top, synthesized cells and wire).
Z9 to Z12 wrote the new figures with ``--record`` (commit 4008bfc).

Power of the first engines (Z1, Z2)
-----------------------------------

Both first engines passed every check but the power goal::

   fail power_mw: 32.084 (at most 32)
   fail power_mw: 34.879 (at most 34.75)

The power breakdown of Z1 (``runs/power.rst``) gave ``u_config_store``
1.754 mW, as much as in release 2.1 (1.749 mW), although the constants are
written once. The three pipeline stages of the spacing square took the
write bus in every cycle, with their 86 registers at 0.496 mW and their
products switching behind them. Commit 1b66346 clocks each stage through the
pipeline register's clock gate only when a spacing write passes it. The unit
then takes 0.828 mW and the stages' registers 0.030 mW (Z9), and the
engines came to 31.190 and 34.673 mW (Z3, Z4).

Gate-level runs from a random start (Z3, Z4)
--------------------------------------------

Sign-off's gate-level runs of the engine put its netlist into the top's RTL
and start the registers in random states. Every one of the 24 runs failed,
from the seeds 2 and 3::

   fail synth/test=workload: fails from seed2, seed3: %Error: ram_fifo.sv:196:
     Assertion failed in tracker_tb.dut.u_seed_path.u_buffer.stored_counted

The new gated registers of the top with an asynchronous reset (the seed
buffer's pointers and count among them) sit behind gates that are closed
while reset is asserted. A run that starts from a random state and holds
reset low from time 0 gives them no clock edge and no falling reset edge,
so they kept their random values and the count disagreed with the pointers
at 83 ns. Commit 076d096 opens each such gate while reset is asserted, so
that its registers also clear at a clock edge. The engines' layouts did not
change, and Z5 and Z6 passed with gatesim 24 of 24.

First full tops (Z7, Z8)
------------------------

Besides ``record``, Z7 failed three checks and Z8 one:

* ``rtl`` at both grades. Sign-off's RTL reader took the link FIFO's
  unpacked storage array, written from eight gated processes, as a memory::

     error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

  The storage is now one packed array, which the reader takes as registers.
* ``crossings`` at 137.5 MHz. Scan chain 18 ended on a synchronizer's first
  stage::

     fail reset/rst_core_n: ... stage 1 of 2 (g_engine[1].u_boundary_reset.u_release.u_first)
       must feed one flip-flop of its own clock and nothing else, and feeds
       g_engine[1].u_boundary_reset.u_release.u_second, scan_out[18]

  Timing-driven placement had put an inverter pair between the two stages,
  and the stitcher's test for a synchronizer did not look through it. The
  test now follows buffers and inverter pairs between the two stages
  (``flow/scripts/scan_stitch.tcl``).
* ``electrical`` at 137.5 MHz. Two repeaters on the long track wires from
  ``u_engine0`` to the merge drove too much load on the routed extraction::

     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer5423/X 358.1 fF (at most 300),
       max_cap10848/X 304.8 fF (at most 300)

  ``repair_design`` now runs on the routed extraction before the setup
  repair (``flow/scripts/route_repair.tcl``).

Z8 also showed every spare group of the 150 MHz top moved from its release
2.0 place, because the hook chooses the grid's phase from the placed logic
and the logic had changed. The groups are now placed from the committed list
of the grade (``SPARE_GROUP_LIST`` in ``flow/tracker/config.mk`` and
``flow/engine/config.mk``, read by ``flow/scripts/spare_cells.tcl``), so both
tops keep release 2.0's 153 and 152 groups.

Final runs (D1 to D4, Z9 to Z12)
--------------------------------

The four layouts were rebuilt from RTL at 4ce292d and signed off with
``--record``::

   SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS engine150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS tracker150: 31 passed; not applicable: frozen, rebuilt, record

The engines' figures equal those of Z3 and Z4. Every power goal
is met, with 0.81, 0.08, 15.13 and 12.05 mW to spare.

Release 3.0 against release 2.1
-------------------------------

Release 2.1's figures are those of its release runs (R21 and R22 for the
engines, R19 and R20 for the ECO 2 tops), read from the sign-off folders of
a checkout of tag ``v2.1`` (its ``build/signoff``). Release 3.0's are Z9 to Z12. Hold cells are
those of the hold census, the spare share that of the floorplan check, on
the placed engine and the routed top.

=============================  ===============  ===============  ===============  ===============
Figure, 2.1 / 3.0              Engine 137.5     Engine 150       Top 137.5        Top 150
=============================  ===============  ===============  ===============  ===============
Setup (ns)                     +0.531/+0.688    +0.297/+0.291    +0.387/+0.533    +0.312/+0.175
Hold (ns)                      +0.128/+0.119    +0.125/+0.131    +0.119/+0.095    +0.112/+0.084
Power (mW)                     32.63/31.19      35.49/34.67      172.10/147.87    186.18/163.95
Synthesized cells              22,349/22,559    22,725/22,756    17,827/12,385    17,870/12,396
Placed cells                   29,227/29,307    29,134/29,629    27,402/23,263    26,860/23,286
Hold cells                     1,023/1,043      892/984          561/1,270        505/1,310
Wire (mm)                      1,383/1,403      1,376/1,363      3,425/3,238      3,054/3,197
Spare share (%)                2.38/2.56        2.30/2.55        8.02/9.67        8.12/9.60
=============================  ===============  ===============  ===============  ===============

The top loses 5,400 synthesized cells, most of them the hold muxes of the
gated banks. Its hold cells more than double. The increase is on the scan
links, with 536 and 569 hold cells before a scan data pin against 103 and 51
in release 2.1, where chains stitched by place now join registers on
different gated subtrees. Its cause was not traced further. The engine
loses 9 ps of hold at 137.5 MHz and 6 ps of setup at 150 MHz, within the
run-to-run spread. Three losses exceed 20 ps of setup or 10 ps of hold, all
at the top.

**Top 150, setup, -138 ps.** The worst path in both releases is the track
buffer memory's read data into its register, ``u_track_path.u_buffer.u_ram.u_macro``
to ``read_data[27]`` (``read_data[10]`` in release 2.1):

=============================================  ============  ============
Item                                           2.1           3.0
=============================================  ============  ============
Clock at the memory's ``A_CLK``                2.670 ns      3.266 ns
Clock at the register, less the period         2.447 ns      2.928 ns
Clock reconvergence pessimism                  0.203 ns      0.228 ns
Memory clock to ``A_DOUT``                     5.566 ns      5.635 ns
Load on ``A_DOUT``, repeater                   5 fF, buf_4   35 fF, buf_16
Repeater and wire                              0.211 ns      0.195 ns
Library setup time                             0.338 ns      0.331 ns
Slack                                          +0.313 ns     +0.175 ns
=============================================  ============  ============

The register now takes its clock through the wrapper's read gate
(``u_read_gate``) and a subtree of three levels. The tree is deeper, 3.11 ns
of latency against 2.60 ns, and the two clock paths part at the seventeenth
level, after which each branch takes about 0.8 ns (0.5 ns in release 2.1).
The 5% derates on these longer unshared branches, and a nominal skew that
now brings the register's edge 30 ps before the memory's (33 ps after it in
release 2.1), cost 91 ps. The memory also drives 35 fF into a stronger
repeater, 54 ps more. The path keeps +0.175 ns and the grade's other paths
more, so no fix was made. It cannot take a spare in either release.

**Top 137.5, hold, -24 ps.** Release 2.1's worst hold path was
``u_link0.u_fifo.write_gray[0]`` into its synchronizer at +0.119 ns, and
release 3.0's is ``u_link0.u_fifo.read_running`` into
``u_link0.u_fifo.u_read_release.u_first`` at +0.095 ns, in ``shift`` and
``capture`` at the fast corner. That path had +0.133 ns in release 2.1.
It is a direct wire from a ``clk_core`` register into a link register,
whose clock comes through the link clock mux:

=============================================  ============  ============
Item                                           2.1           3.0
=============================================  ============  ============
Launch clock at ``read_running``               1.259 ns      1.212 ns
Capture clock at ``u_first``                   1.383 ns      1.357 ns
Clock reconvergence pessimism                  0.075 ns      0.062 ns
Clock to Q and wire                            0.139 ns      0.135 ns
Library hold time                              0.093 ns      0.093 ns
Slack                                          +0.133 ns     +0.095 ns
=============================================  ============  ============

The capture clock arrives 145 ps after the launch clock, against 124 ps,
and 13 ps less of it is shared. The link tree below the mux now takes
0.45 ns over seven levels, with leaf buffers that drive further levels
(``clkbuf_leaf_3__00439_`` and ``clkbuf_leaf_10__00439_``), where release
2.1's took 0.27 ns over six. The tree builder most likely deepened it to
balance the link registers against the FIFO storage behind its 16 new
gates. The path keeps +0.095 ns, so no fix was made.

**Top 150, hold, -28 ps.** Release 2.1's worst hold path was
``u_link1.u_fifo.read_running`` into its release synchronizer at
+0.112 ns. Release 3.0's is ``track_ready`` into
``u_track_path.track_data[2]`` at +0.084 ns in ``shift`` and ``capture``
(+0.085 ns in ``func``), which had +0.227 ns in release 2.1 (rerun with
OpenSTA on release 2.1's netlist, extraction and sign-off SDC):

=============================================  ============  ============
Item                                           2.1           3.0
=============================================  ============  ============
Input budget from the clock at                 1.174 ns      1.354 ns
Capture clock at ``track_data[2]``             1.332 ns      1.506 ns
Data from the port                             0.341 ns      0.190 ns
Cells on the data path                         8             6
Library hold time                              0.094 ns      0.097 ns
Slack                                          +0.227 ns     +0.085 ns
=============================================  ============  ============

The input budget counts from the clock pin of the register nearest the
tree's mean arrival, now a gated register of the merge queue
(``u_merge.g_input[1].u_buffer.u_queue.data[114]``), and the spread
between that pin and the capture register stays about 0.15 ns. The loss is
in the data path. ``track_ready`` also enables the track buffer's gated
entries and pointer (``track_ready`` to ``read_pointer[7]`` is the worst
setup path of the 137.5 MHz top in flat timing). Its six cells now start
with an ``sg13g2_buf_8`` and two repeater inverters, where release 2.1's
eight started with an ``sg13g2_buf_1`` and four inverters. The path keeps
+0.084 ns, so no fix was made.

Capture mode
------------

Capture clocks both domains from ``clk_core`` at 40 ns, the link domain
through the clock mux, so only there do the paths between the domains get
a hold check on one clock. ``make flat-timing`` and ``make GRADE=150
flat-timing`` were run after Z11 and Z12, on sign-off's extraction of both
levels (``build/flat/*_capture/crossings.txt`` and
``build/grade150/flat/*_capture/crossings.txt``). Release 2.1's figures
come from sign-off's ``slack`` and ``constrained`` checks with this release's
``capture`` mode, and from ``make flat-timing`` in ``capture``, on its
engines and ECO 2 tops, in the build folder of a checkout of tag ``v2.1``
(``signoff/cap-*`` and ``flat/``, and the same under ``grade150/``). All six sessions of each grade passed.

=================================  ======  ========  ===============  ===============
Paths                              Grade   Corner    Setup 2.1/3.0    Hold 2.1/3.0
=================================  ======  ========  ===============  ===============
FIFO storage to the read side      137.5   slow      +35.242/+35.523  +0.491/+0.737
FIFO storage to the read side      137.5   fast      +37.965/+38.091  +0.163/+0.288
Write pointers to synchronizers    137.5   slow      +38.947/+38.861  +0.273/+0.330
Write pointers to synchronizers    137.5   fast      +39.405/+39.390  +0.119/+0.126
Read pointers to synchronizers     137.5   slow      +38.672/+38.716  +0.511/+0.410
Read pointers to synchronizers     137.5   fast      +39.377/+39.382  +0.135/+0.112
FIFO storage to the read side      150     slow      +35.571/+35.682  +0.956/+0.617
FIFO storage to the read side      150     fast      +38.081/+38.138  +0.349/+0.214
Write pointers to synchronizers    150     slow      +38.901/+38.914  +0.381/+0.280
Write pointers to synchronizers    150     fast      +39.409/+39.417  +0.147/+0.109
Read pointers to synchronizers     150     slow      +38.804/+38.771  +0.450/+0.468
Read pointers to synchronizers     150     fast      +39.413/+39.383  +0.131/+0.137
=================================  ======  ========  ===============  ===============

The worst hold between the domains is +0.112 ns at 137.5 MHz
(``u_link0.u_fifo.read_gray[0]`` into ``g_read_sync[0].u_sync.u_first``)
and +0.109 ns at 150 MHz (``u_link1.u_fifo.write_gray[0]`` into
``g_write_sync[0].u_sync.u_first``), both at the fast corner. In release
2.1 they were +0.119 ns (``u_link0.u_fifo.write_gray[0]`` into its
synchronizer) and +0.131 ns (``u_link1.u_fifo.read_gray[3]`` into its
synchronizer). The worst storage paths run into the event numbers of
``u_ingest.g_link[*]`` at both grades. Release 2.1's storage hold at
137.5 MHz, fast, is a scan link inside the storage (``storage[7][31]`` to
``storage[7][5]/SCD``), not a read path.

Sign-off times ``capture`` at every corner of all four configurations. Its
worst items:

=============  ================================================  ================================================
Configuration  Setup (slow)                                      Hold (fast)
=============  ================================================  ================================================
engine         +20.641 ns, ``rst_core_n`` to                     +0.119 ns, ``seed_data[14]`` to its register
               ``u_issue_schedule.waiting[3]`` (recovery)
engine150      +20.351 ns, ``rst_core_n`` to                     +0.131 ns, ``u_step_pipeline.u_stage7.q[184]``
               ``u_step_pipeline.valid[10]`` (recovery)          to ``u_stage11.q[122]/SCD``
tracker        +14.294 ns, ``rst_core_n`` to                     +0.095 ns, ``u_link0.u_fifo.read_running`` to
               ``u_track_path.u_buffer.u_stored_gate``           ``u_read_release.u_first``
tracker150     +15.291 ns, ``rst_core_n`` to ``u_engine3``       +0.084 ns, ``track_ready`` to
                                                                 ``u_track_path.track_data[2]``
=============  ================================================  ================================================

Review row V3 gives +0.119 and +0.112 ns as the worst capture hold of
release 2.1's tops at the fast corner. Release 3.0's tops keep +0.095 and +0.084 ns, both on the
paths traced above. In flat timing the 150 MHz top's worst capture hold is
+0.109 ns, because the flat run times ``track_ready`` against the mean
arrival of both levels' registers.

Spare share
-----------

The floorplan check counts the spare cells, the spare clock gates included,
against the placed cells (``build/logs30/own-d-*-check-floorplan*.log``):

==========  =====  ==========  ===================================  ===================================
Level       Grade  Gates       At placement                         Routed
==========  =====  ==========  ===================================  ===================================
engine      137.5  12          2.56% (684 of 26,676)                2.33% (684 of 29,297)
engine      150    12          2.55% (684 of 26,862)                2.31% (684 of 29,618)
top         137.5  44          11.22% (2,186 of 19,485)             9.67% (2,186 of 22,597)
top         150    42          11.05% (2,170 of 19,634)             9.60% (2,170 of 22,606)
==========  =====  ==========  ===================================  ===================================

The engines pass the bound of 1.5% to 4%. The tops fail it, with 8.02% and
8.12% in release 2.1 (routed ECO 2 tops). Their groups stayed at release
2.0's 153 and 152, the spare clock gates add 44 and 42 cells, and the gated
banks took about 5,400 hold mux cells out of synthesis. The bound stays a
pending row in ``signoff/pending`` (d6ab705) with these figures.

Gated enables at 150 MHz
------------------------

Each of the top's 123 functional clock gates (121 banks and the two memory
read gates) was timed in the final 150 MHz top at the slow corner in
``func``, with OpenSTA, sign-off's extraction and the engine's slow view::

   CORE_GRADE=150 FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
   GATE_NETLIST=build/grade150/flow/tracker/results/ihp-sg13g2/tracker/base/6_final.v \
   GATE_SPEF=build/grade150/signoff/tracker150/parasitics/slow_1p08V_125C.spef \
   GATE_ENGINE_LIB=build/grade150/flow/engine/views/engine_slow.lib \
   GATE_TABLE=build/records30/gate_enables150.txt \
     sta -no_init -exit scripts/gate_enable_slack.tcl

``scripts/gate_enable_slack.tcl`` writes the setup slack at each gate's
``GATE`` pin and the tree delay T below it, from the gate's ``CLK`` pin to
the latest clock pin of its registers. A gated enable keeps the tree delay
and the 1.1 ns that a spare needs when its slack as a hold mux select, the
``GATE`` slack plus T, is T + 1.1 ns or more, that is when the ``GATE``
slack is 1.1 ns or more. Sign-off's own slacks at the three pins compared
agree to within 2 ps. On release 2.1's 150 MHz top the script finds the
worst setup slack of its sign-off, +0.312 ns, and then stops with ``no clock
gate of the top`` and exit 1, as it does on a missing input. T lies between 0.32 and 0.62 ns, against the 0.35 ns
that the choice assumed.

===========================================================  =====  ============  ================  ================
Gates                                                        Count  T (ns)        GATE slack (ns)   As select (ns)
===========================================================  =====  ============  ================  ================
``u_track_path.u_buffer.u_stored_gate``                      1      0.346         +0.925            +1.271
``u_dispatcher.u_index_gate``                                1      0.381         +1.027            +1.407
``u_link1.u_fifo.u_read_gate``                               1      0.362         +1.027            +1.389
``u_ingest.g_link[1].u_event_gate``                          1      0.386         +1.047            +1.433
``u_link0.u_fifo.u_read_gate``                               1      0.330         +1.104            +1.434
``u_ingest.g_link[0].u_event_gate``                          1      0.391         +1.106            +1.498
``u_track_path.u_buffer.u_ahead.g_entry[*].u_gate``          4      0.53 to 0.55  +1.18 to +1.56    +1.73 to +2.10
``u_ingest.u_stage_gate``                                    1      0.433         +1.202            +1.635
``u_merge.g_input[*].u_buffer.u_queue.g_entry[*].u_gate``    28     0.44 to 0.58  +1.29 to +2.28    +1.75 to +2.78
``u_seed_path.u_buffer.u_ahead.g_entry[*].u_gate``           4      0.42 to 0.47  +1.42 to +1.93    +1.84 to +2.40
``u_dispatcher.g_engine[*].u_seed_gate``                     4      0.56 to 0.62  +1.61 to +2.55    +2.22 to +3.17
the other 58 gates of ``clk_core``                           58     0.34 to 0.58  +1.63 to +5.32    +2.00 to +5.80
``u_link*.u_fifo.g_entry[*].u_gate`` and ``u_write_gate``    18     0.32 to 0.56  +13.52 to +14.26  +14.06 to +14.58
===========================================================  =====  ============  ================  ================

Four enables keep the tree delay but not the 1.1 ns as well, and join the
paths that cannot take a spare at the reach: the track buffer's ``stored``
count (+0.925 ns, from ``track_ready``), the dispatcher's ``index``
(+1.027 ns), link 1's read pointer (+1.027 ns) and link 1's
``link_event`` (+1.047 ns). Link 0's read pointer and ``link_event`` keep
+1.104 and +1.106 ns, 4 and 6 ps above the bound. Of the 50 banks that the
choice listed from release 2.1's netlist, 47 now keep 1.1 ns or more, most
likely because each enable now ends at one gate pin in place of a select
net across the whole bank. ``u_dispatcher.index``, gated on +2.20 ns as a
select, keeps +1.03 ns at its gate (+1.41 ns as a select). The full table is
``build/records30/gate_enables150.txt``.

Mutants
-------

Sign-off's mutant check draws 30 mutants of all kinds and 20 of the control
logic. Draws 1 to 3 were run on the final RTL at both levels
(``build/signoff/mut*``, ``build/logs30/mut*.log``). Draw 1 is also the
draw of Z9 to Z12. Every draw meets the bars of 85% and 70%:

=====  =======  =================  ==================  =============================================
Draw   Level    All                Control             Survivors (control after the semicolon)
=====  =======  =================  ==================  =============================================
1      engine   27 of 30 (90%)     18 of 20 (90%)      5, 10, 25; 101, 109
1      tracker  28 of 30 (93%)     19 of 20 (95%)      10, 16; 101
2      engine   26 of 30 (87%)     19 of 20 (95%)      1, 7, 20, 29; 90
2      tracker  28 of 30 (93%)     17 of 20 (85%)      12, 21; 104, 105, 109
3      engine   29 of 30 (97%)     17 of 20 (85%)      20; 90, 93, 97
3      tracker  29 of 30 (97%)     17 of 20 (85%)      10; 90, 98, 108
=====  =======  =================  ==================  =============================================

Mutants that change only a RAM's idle pins, unused reads, the order of
words or scan mode are set aside and redrawn (draw 1 engine: 21, draw 2
engine: 2 and 25, draw 3 engine: 92). By cause, from reading the RTL:

* Gate held open on a bank read only while valid (review row V6): draw 1
  engine 109 (``square_valid`` inverted), draw 2 tracker 12 (``square_load``
  inverted) and 109 (its address compare stuck at 1), draw 3 engine 90
  (``square_multiply`` inverted) and 97 (``write_valid`` stuck at 1 in
  ``square_load``). Each opens a gate of the spacing square's stages
  (``config_store.sv``) in other cycles or a cycle late. A stage is read only
  while the valid bit behind it is set, and its input stays still between
  spacing writes, so the extra loads take the value that it holds and the
  square reaches its entry at most two cycles late.
* A reset left out of a register whose input is low throughout reset, while
  the bench clocks it, so that it clears at the first edge:
  ``evt_close_q``, ``evt_release_q``, ``evt_ready``, ``evt_free``,
  ``wbus_valid_q`` and ``square_multiply`` (draw 1 tracker 10 and 101,
  draw 2 engine 90, draw 2 tracker 105, draw 3 tracker 98 and 90).
* A change in test mode only, which the function runs hold low: draw 3
  tracker 10 (a boundary reset synchronizer's bypass).
* The issue schedule's waiting queue (``issue_schedule.sv`` lines 216 to
  233), not traced further: draw 1 engine 101, draw 2 engine 1, 20 and 29,
  draw 2 tracker 104, draw 3 engine 20 and 93. Four of them change only a
  load in a cycle without an issue (line 219), which the bench may never
  take.
* Not traced further: draw 1 engine 10 (a gate on layer 7's noise constant
  held open by ``SCE``) and draw 3 tracker 108 (layer 7's entry enables
  inverted), both only on the constants of the last layer, draw 1 engine 5
  (a bit of the offset table's constant) and 25 (a tie compare of the
  nearest hit), draw 2 engine 7 (a hit map memory clocked on the falling
  edge, which the simulator without delays does not tell apart), draw 1
  tracker 16 and draw 2 tracker 21 (the hit map's rotating clear pointer).

What was not checked
--------------------

* The causes of the mutants above come from reading the RTL, and none was
  proved. The waiting queue, layer 7 and clear pointer survivors may show a
  gap in the bench.
* The rise of the top's hold cells on scan links was not traced to its
  cause.
* The engine's equivalence in Z9 and Z10 rests on 20,000 random cycles for
  413 and 407 of 14,375 compare points, as sign-off notes.
* The hold paths of release 2.1 that its reports did not print were timed
  again with OpenSTA on its netlists, sign-off SPEF and effective SDC,
  outside sign-off. Those slacks agree with release 2.1's ``sta.tsv``.
* The hand-off SDC files of ``make views`` were not compared with sign-off
  in ``capture`` on release 3.0's layouts for this record.
* The release runs of release 3.0 (``--release``), the clean-clone build
  and CI were running while this record was written, and none of their
  results is used here.
