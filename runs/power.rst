Power breakdown
===============

Sign-off gives one power figure for each layout and splits it only into
internal, switching, leakage, clock, sequential, combinational and macro
power. The breakdown splits the same figure by the kind of cell, by the unit
that the cell serves and by the register bank that the cell belongs to, so
that you can estimate what each power measure of release 3.0 is worth before
you build it.

Design
------

``scripts/power_breakdown.tcl`` repeats sign-off's power computation on the
same inputs. Give it the sign-off output folder of a layout in
``POWER_SIGNOFF`` and a folder for its tables in ``POWER_OUT``. It reads the
names of its inputs from ``power/power.tcl`` in that folder:

* the Liberty files of the power check (the kit's typical library and
  sign-off's own copies of the macro views, ``power/macro*.lib``),
* ``layout/final.odb``,
* the extracted parasitics of the typical corner
  (``parasitics/typ_1p20V_25C.spef``),
* the port loads (``power/ports.sdc``) and the workload's activity of every
  pin (``activity/activity.tcl``).

Paths under the folder in which sign-off ran are moved to the folder given,
so a run can be read after its build folder was renamed, as release 2.1's
was. No clock is defined, as in sign-off's power check, so the tree's slews
come from the extraction. The script writes the power of every cell
(``cells.tsv``), every connected pin with its net and activity (``pins.tsv``),
the Liberty function of every cell used (``functions.tsv``) and, last, the
clock-only power of every register and clock gate (``clock_only.tsv``). That
figure is the cell's internal power with all its pins but the clock held
still at their duty.

The four release 2.1 folders still hold their ``parasitics/``. If a folder
lacks it, run sign-off's power check again into a folder of its own, for
example ``signoff run signoff/engine.toml --only power --out
build/signoff/power-engine`` from the release's worktree.

``scripts/power_breakdown.py`` reads the tables and sign-off's
``report.json`` of the same run. It sorts every cell into one group, checked
in this order:

================  ==============================================================
Group             Cells
================  ==============================================================
Spare cells       instance name ``spare_g<N>_*``
Memories          macros whose cell is ``RM_*``
Engines           other macros (the four engines at the top)
Clock network     cells traced back from every clock pin: buffers, inverters,
                  clock gates (``*lgcp*``) and muxes on their data inputs
Hold cells        instance name ``hold<N>``, the names that hold repair gives
Registers         flip-flops and latches
Combinational     all the rest, the port buffers and timing repair included
================  ==============================================================

Hold cells are found by name, so the 22 delay cells of the 137.5 MHz engine
that carry other names (``input*``, ``load_slew*``) count as combinational. Each
engine at the top adds sign-off's ``power_mw`` of the engine run that the
top's sign-off used, given with ``--macro-mw engine=REPORT``.

A unit is the first level of an instance name (``u_merge``,
``u_step_pipeline``). Synthesis and the router give most cells a flat name,
so a cell without a unit in its name is shared among the units of the pins
that it drives, through other such cells, in proportion to their number.
Registers of the level's own module and port drivers count as "own logic".
The clock tree is shared among the units of its registers in the same way, so
the unit "spare cells" holds the spare cells and their share of the tree.

Every register outside the spares falls into a bank by its load enable:

* behind a clock gate, the bank is the net on the gate's ``GATE`` pin,
* otherwise the data cone of the register (up to six levels of logic, with
  buffers and inverters not counted, and at most 14 inputs) is evaluated as a
  truth table, and every net of the cone that holds the register (data input
  equal to the output) when forced to one value is a select of its hold mux.
  Of these the one with the lowest duty of its load value is taken, and nets
  behind buffers and inverters count as one,
* a register with no such net loads every cycle. This includes set and clear
  flags whose hold condition needs two nets.

The duty of an enable is the fraction of time that it is at its load value,
from the static probability of its driver pin in the activity table (three
decimals). The cells of a hold mux are those of the cone whose output depends
on the register and that feed only that cone. They are counted as removable
only where the data input no longer depends on the register while it loads.

The script prints the groups, the units, the bank summary and the measures
below, writes ``breakdown.json`` and ``banks.tsv`` (every bank with its
enable, duty, clock-only power and gating gain), and compares its total with
sign-off's ``power_mw``. It ends with ``power breakdown: PASS`` within 2% and
exits 1 otherwise, or on a missing table, a row it cannot read, a hardened
block with no power given or a missing read enable. On
``tests/cases/power_breakdown_low_report.json``, a report 3.5% below the
engine's figure, it prints
``power breakdown: FAIL: 32.634 mW is +3.60% from sign-off's 31.500 mW``.

Running it
~~~~~~~~~~

Run the engine first, because the top takes its clock gate's power from the
engine's breakdown (the top has no clock gate of its own). Release 2.1's
tables were made from this checkout's scripts on the sign-off folders of a
checkout of tag ``v2.1``, whose build folder is written ``$V21`` here::

    make power-breakdown LEVEL=engine POWER_SIGNOFF=$V21/signoff/release-engine \
      POWER_OUT=$V21/power/engine
    make power-breakdown LEVEL=tracker POWER_SIGNOFF=$V21/signoff/release-tracker_eco2 \
      POWER_OUT=$V21/power/tracker_eco2 \
      POWER_ENGINE_SIGNOFF=$V21/signoff/release-engine POWER_ENGINE_OUT=$V21/power/engine

The Tcl step takes 20 s on the engine and 45 s on the top, in about 0.5 GB.
The Python step takes 5 s on the engine and 90 s on the top, most of it in
the data cones. ``make power-breakdown LEVEL=engine`` and then ``make
power-breakdown LEVEL=tracker`` run both levels of a grade from its last
sign-off runs in ``build/signoff`` (add ``GRADE=150`` for the other grade,
built in ``build/grade150``), and write the tables to ``build/power``.

Release 2.1
-----------

The four layouts are release 2.1's signed-off ones. Every figure below comes
from the tables in ``$V21/power/``, the build folder of a checkout of tag
``v2.1``, made from these sign-off runs:

============  ===================  ==========================================================
Layout        Tables               Sign-off run (under ``$V21``)
============  ===================  ==========================================================
Engine 137.5  ``engine``           ``signoff/release-engine``
Engine 150    ``engine150``        ``grade150/signoff/release-engine150``
Top 137.5     ``tracker_eco2``     ``signoff/release-tracker_eco2`` (ECO 2), with the engines
                                   of ``release-engine``
Top 150       ``tracker150_eco2``  ``grade150/signoff/release-tracker150_eco2`` (ECO 2), with
                                   the engines of ``release-engine150``
============  ===================  ==========================================================

Each total equals sign-off's ``power_mw`` to within 0.0001%, because the
script reads the same files and computes the same cells' power. All power is
in mW.

Engine, 137.5 MHz (release-engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ======  ========  =========  =======  =======  ======
Group               Cells  Internal  Switching  Leakage    Total   Share
=================  ======  ========  =========  =======  =======  ======
Registers           4,365    14.067      0.915   0.0031   14.985   45.9%
Clock network       1,402     3.442      3.286   0.0006    6.729   20.6%
Memories                4     3.643      0.015   0.0006    3.659   11.2%
Combinational      21,765     2.095      4.437   0.0025    6.535   20.0%
Spare cells           672     0.556      0.000   0.0002    0.556    1.7%
Hold cells          1,023     0.111      0.061   0.0001    0.172    0.5%
Total                        23.913      8.715   0.0071   32.634    100%
Sign-off                                                  32.634
=================  ======  ========  =========  =======  =======  ======

Engine, 150 MHz (release-engine150)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ======  ========  =========  =======  =======  ======
Group               Cells  Internal  Switching  Leakage    Total   Share
=================  ======  ========  =========  =======  =======  ======
Registers           4,365    15.365      0.983   0.0031   16.352   46.1%
Clock network       1,341     3.810      3.475   0.0006    7.285   20.5%
Memories                4     3.979      0.019   0.0006    3.998   11.3%
Combinational      21,864     2.241      4.820   0.0026    7.063   19.9%
Spare cells           672     0.606      0.000   0.0002    0.606    1.7%
Hold cells            892     0.122      0.063   0.0001    0.185    0.5%
Total                        26.123      9.359   0.0072   35.489    100%
Sign-off                                                  35.489
=================  ======  ========  =========  =======  =======  ======

Top, 137.5 MHz (release-tracker_eco2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ======  ========  =========  =======  =======  ======
Group               Cells  Internal  Switching  Leakage    Total   Share
=================  ======  ========  =========  =======  =======  ======
Registers           4,135    21.814      0.446   0.0029   22.263   12.9%
Clock network       1,038     5.124      6.650   0.0004   11.774    6.8%
Memories                2     2.919      0.003   0.0003    2.922    1.7%
Engines                 4                                130.538   75.9%
Combinational      19,526     0.419      2.293   0.0023    2.714    1.6%
Spare cells         2,142     1.718      0.035   0.0005    1.753    1.0%
Hold cells            561     0.088      0.047   0.0001    0.136    0.1%
Total                        32.082      9.474   0.0064  172.100    100%
Sign-off                                                 172.100
=================  ======  ========  =========  =======  =======  ======

Top, 150 MHz (release-tracker150_eco2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ======  ========  =========  =======  =======  ======
Group               Cells  Internal  Switching  Leakage    Total   Share
=================  ======  ========  =========  =======  =======  ======
Registers           4,135    23.680      0.484   0.0029   24.167   13.0%
Clock network         923     5.247      6.721   0.0004   11.969    6.4%
Memories                2     3.190      0.002   0.0003    3.193    1.7%
Engines                 4                                141.956   76.2%
Combinational      19,169     0.441      2.410   0.0023    2.853    1.5%
Spare cells         2,128     1.860      0.045   0.0005    1.906    1.0%
Hold cells            505     0.092      0.048   0.0001    0.140    0.1%
Total                        34.510      9.711   0.0064  186.184    100%
Sign-off                                                 186.184
=================  ======  ========  =========  =======  =======  ======

The engines' line is four times the engine's ``power_mw`` (32.634 and
35.489 mW). The top's own part is 41.562 mW at 137.5 MHz and 44.228 mW at
150 MHz. At both levels the registers' power is almost all internal power of
the clock pin. A register with its data held still takes 5.0 uW on average
at 137.5 MHz and 5.4 uW at 150 MHz (an idle spare flip-flop 5.6 to 6.3 uW),
against 2.07 and 2.24 uW for the clock pin of a clock gate
(``sg13g2_slgcp_1``, the mean of the engine's 96). The rule of thumb of
3.5 uW for both is therefore low for a flip-flop and high for a gate, and the
estimates below use the measured figures.

Units
~~~~~

=========================  =========  ======  =========  ======
Engine unit                137.5 MHz   Share    150 MHz   Share
=========================  =========  ======  =========  ======
``u_step_pipeline``           19.595   60.0%     21.464   60.5%
``u_hit_map``                  5.002   15.3%      5.601   15.8%
``u_issue_schedule``           2.665    8.2%      2.959    8.3%
``u_config_store``             1.749    5.4%      1.657    4.7%
own logic                      1.123    3.4%      1.213    3.4%
spare cells                    1.095    3.4%      1.153    3.2%
``u_context_store``            0.850    2.6%      0.838    2.4%
``u_track_builder``            0.535    1.6%      0.586    1.7%
``u_reset_sync``               0.020    0.1%      0.018    0.1%
=========================  =========  ======  =========  ======

=========================  =========  ======  =========  ======
Top unit                   137.5 MHz   Share    150 MHz   Share
=========================  =========  ======  =========  ======
``u_engine0`` to ``3``       131.084   76.2%    142.698   76.6%
``u_ingest``                  11.992    7.0%     12.922    6.9%
``u_merge``                   11.087    6.4%     11.771    6.3%
``u_track_path``               4.670    2.7%      4.945    2.7%
spare cells                    3.421    2.0%      3.715    2.0%
own logic                      2.773    1.6%      2.822    1.5%
``u_seed_path``                2.476    1.4%      2.608    1.4%
``u_dispatcher``               2.245    1.3%      2.456    1.3%
``u_link1``                    1.087    0.6%      1.033    0.6%
``u_link0``                    1.070    0.6%      1.025    0.6%
``u_link_clock_mux``           0.062    0.0%      0.048    0.0%
reset synchronizers            0.130    0.1%      0.140    0.1%
=========================  =========  ======  =========  ======

Each engine unit at the top holds the engine's power and the top's cells that
drive its pins: its port buffers and its share of the top's tree (0.09 to
0.17 mW an engine at 137.5 MHz). The reset synchronizers are
``g_engine[*]`` and the four ``u_*_reset`` units.

Banks of the top
~~~~~~~~~~~~~~~~

The top has no clock gate. At 137.5 MHz, 2,828 of its 4,135 registers sit
behind a hold mux, in 214 banks of one select net each. Of these, 201 banks
(2,774 registers) load in less than half of the time, and 114 of them hold
8 bits or more (2,644 registers). At 150 MHz the figures are 221 banks
(2,764 registers), 205 under 50% (2,707) and 116 of 8 bits or more (2,554).
Synthesis copies some selects, so one RTL enable can show as two banks (for
example 29 and 3 bits of one merge queue entry). By register name, the banks
of 8 bits or more under 50% are these (137.5 MHz, release-tracker_eco2):

=================================================  =====  ====  ==============  ======
Registers                                          Banks  Bits  Duty            Gain
=================================================  =====  ====  ==============  ======
``u_ingest.u_config_stage.value``                     40   640  0.000           4.233
``u_merge.g_input[2].u_buffer.u_queue.data``           7   224  0.004 to 0.209  1.170
``u_merge.g_input[0].u_buffer.u_queue.data``           7   214  0.002 to 0.184  1.159
``u_merge.g_input[3].u_buffer.u_queue.data``           7   219  0.002 to 0.215  1.137
``u_merge.g_input[1].u_buffer.u_queue.data``           8   207  0.002 to 0.207  1.091
``u_dispatcher.seed_data`` and others                  4   174  0.058           0.906
``u_track_path.u_buffer.u_ahead.data``                 4   129  0.000           0.871
``u_link0.u_fifo.storage``                             8   216  0.032           0.539
``u_link1.u_fifo.storage``                             9   213  0.032 to 0.234  0.523
``u_seed_path.u_buffer.u_ahead.data``                  4   115  0.036 to 0.293  0.501
``u_dispatcher.queued_event`` and others               2    42  0.001 to 0.006  0.249
``u_merge.u_events.data``                              2    35  0.000 to 0.007  0.216
``u_merge.g_input[0..3].u_buffer.pin_data``            4   128  0.178           0.643
``u_ingest.link_event``                                2    25  0.004           0.150
``u_ingest.u_map_control.map_event`` and others        1    21  0.004           0.124
Five banks of 8 to 10 bits                             5    42  0.000 to 0.237  0.197
Total                                                114  2644                  13.708
=================================================  =====  ====  ==============  ======

The pointers and counters of the buffers hold by bit (each bit's own carry),
so they count as banks of one bit. Only 13 banks load in more than half of
the time, among them ``u_track_path.track_data`` (32 bits, duty 1.000) and
``u_merge.out_data`` (6 bits, 0.702).
``banks.tsv`` lists every bank with its enable net.

Of the 1,307 registers with no select net at 137.5 MHz, these take the most
clock power:

=========================================  ====  ===========  ===============
Registers                                  Bits  Clock power  Output changes
=========================================  ====  ===========  ===============
``u_ingest.u_hit_binning.link1_hits``       512        3.388  0.04% of cycles
``engine_wbus_data``                        128        0.795  4.8%
``u_ingest.u_config_stage.staged``           80        0.548  0.01%
``u_track_path.u_buffer.u_ram.read_data``    32        0.219  0
``engine_wbus_addr``                         32        0.196  8.4%
``u_ingest.wbus_data``                       32        0.195  4.8%
=========================================  ====  ===========  ===============

``link1_hits``, ``staged`` and ``committed`` are set and clear flags, whose
hold needs two nets (no clear and no set of that bit). A gate on the whole
``link1_hits`` array, opened by a clear or a hit of link 1, would save up to
3.4 mW, which none of the measures below counts.

Gains of the release 3.0 measures
---------------------------------

A gate on a bank saves, for the fraction of time that its enable is idle, the
clock-only power of its registers and their share of the switching of their
leaf clock nets, and it removes the hold mux. It costs the clock pin of the
gate and the gate's own share of a leaf net (2.43 uW in the 137.5 MHz engine,
2.94 uW at the 137.5 MHz top, 2.64 and 3.13 uW at 150 MHz). The gain of every
bank is in ``banks.tsv`` (``gating_saving_uw``).

======================================  ==============  ==============  ============  ============
Measure                                 Engine 137.5    Engine 150      Top 137.5     Top 150
                                                                        (own part)    (own part)
======================================  ==============  ==============  ============  ============
1. Top gates, banks >= 8 bits, < 50%    no such bank    no such bank    13.708        14.129
2. Read data after a read               0.253           0.280           0.346         0.371
3. Spare gates, 4 groups a gate         0.711           0.775           2.099         2.362
4. Further engine banks                 0.068 + 0.410   0.069 + 0.446
5. Hold cells (their cost)              0.172           0.185           0.136         0.140
5. Leaf buffers (their cost)            3.232           3.918           7.503         7.851
======================================  ==============  ==============  ============  ============

The columns are the layouts of release-engine, release-engine150,
release-tracker_eco2 and release-tracker150_eco2. For measure 4 the first
figure is the engine's hold-mux banks and the second its port registers.

Measures 1 to 4 touch different registers, so their gains add up. With
measures 2 and 3 the engine comes to about 31.67 mW at 137.5 MHz and 34.43 mW
at 150 MHz, under the goals of 32.0 and 34.75 mW. The top's own part comes to
about 25.4 mW at 137.5 MHz (goal 35.0 mW) and 27.4 mW at 150 MHz (goal
37.0 mW), and the whole top to about 152 and 165 mW (goals 163.0 and
176.0 mW). These are estimates from release 2.1's activity: each new gate
changes the tree that the router builds.

1. Top clock gates
~~~~~~~~~~~~~~~~~~

Gating the 114 banks of the table above saves 13.71 mW of the top's 41.56 mW
at 137.5 MHz (release-tracker_eco2), and 116 banks save 14.13 mW of 44.23 mW
at 150 MHz (release-tracker150_eco2). Their hold muxes take only 0.11 mW of
this, since a mux whose inputs are still draws little. The 40 banks of
``u_ingest.u_config_stage.value`` alone give 4.23 mW, because the
configuration is written once and then held. Gates on the 84 banks under
8 bits would add 0.39 mW (0.53 mW at 150 MHz).

2. Read data of the memory wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wrapper captures the read data every cycle. Captured only in the cycle
after a read, through one gate a wrapper, its registers save the fraction of
their clock power in which the memory's ``A_REN`` is low:

====================  ==================================  =========  ==========  =====  =====
Layout                Memory                              Registers  Read duty   Clock  Gain
====================  ==================================  =========  ==========  =====  =====
Engine 137.5          ``u_hit_map.g_bank[0..3]``          4 x 21     0.466       0.492  0.253
Engine 150            ``u_hit_map.g_bank[0..3]``          4 x 21     0.466       0.544  0.280
Top 137.5             ``u_seed_path.u_buffer.u_ram``      32         0.237       0.174  0.130
Top 137.5             ``u_track_path.u_buffer.u_ram``     32         0.000       0.219  0.216
Top 150               ``u_seed_path.u_buffer.u_ram``      32         0.237       0.188  0.140
Top 150               ``u_track_path.u_buffer.u_ram``     32         0.000       0.234  0.231
====================  ==================================  =========  ==========  =====  =====

Synthesis kept 21 of the 32 read data bits of each hit map bank. At the top
the measure in the four engines adds 1.01 mW (1.12 mW at 150 MHz).

3. Spare flip-flops behind spare gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare group holds two flip-flops. An idle spare flip-flop draws clock
power like any other (0.556 mW for the engine's 96 and 1.672 mW for the 299
idle ones at the top at 137.5 MHz). A spare gate with its enable tied low
stops them, and the tree then needs no leaf buffers for them. At 137.5 MHz,
43 cells of the engine's tree (0.143 mW) and 84 of the top's (0.365 mW) reach
spare flip-flops only, and the spares' share of leaf nets shared with other
registers is 0.042 and 0.177 mW. Each gate costs its clock pin and its share
of a leaf net, as for measure 1. The seven spare flip-flops that ECO 2 uses
at the top are left out.

=====================  =====================  =======================  =======================
Groups a gate          Engine 137.5: gates,   Top 137.5: gates,        Top 150: gates,
                       gain                   gain                     gain
=====================  =====================  =======================  =======================
1 (2 flip-flops)       48, 0.624              153, 1.764               152, 2.006
2 (4 flip-flops)       24, 0.682              77, 1.987                76, 2.243
3 (6 flip-flops)       16, 0.701              51, 2.064                51, 2.321
4 (8 flip-flops)       12, 0.711              39, 2.099                38, 2.362
=====================  =====================  =======================  =======================

The gain grows with the cluster because fewer gates are clocked, but the kit's
Liberty allows a fanout of 8, so a gate can drive the flip-flops of four groups
without a buffer behind it. Four groups a gate is the best cluster (12 gates
in each engine, 39 at the top at 137.5 MHz and 38 at 150 MHz). A larger
cluster gains little (0.06 mW at the top for eight groups) and needs a buffer
and long gated wires. When an ECO takes a spare flip-flop, its gate must be
tied open, which gives back the clock power of the other seven flip-flops of
the cluster (about 40 uW). The seven flip-flops of ECO 2 would cost at most
0.27 mW in that way.

4. Further engine banks
~~~~~~~~~~~~~~~~~~~~~~~

The engine already gates 3,895 of its 4,365 registers through 96 gates on 91
enables. Of its 17 hold-mux banks (65 registers), 16 (20 registers) are idle
in half the cycles or more, and gating them saves 0.068 mW (0.069 mW at
150 MHz). All are small: ``u_hit_map.clear_pointer`` (6 bits, duty 0.004),
``u_issue_schedule.cycle_count`` (5 bits) and ``u_issue_schedule.waiting``
(4 bits) are the largest. The larger gain is in the port registers, which
capture their inputs every cycle. ``wbus_*_q`` (44 bits) and ``seed_*_q``
(43 bits), loaded only with ``wbus_valid`` (duty 0.222) and ``seed_valid``
(duty 0.058), would save 0.410 mW at 137.5 MHz and 0.446 mW at 150 MHz. The
other 36 bits of ``u_issue_schedule.waiting`` load every cycle (0.234 mW of
clock power) and change in 0.7% of the cycles, but their enable is not a net
of the netlist, so no gain is given for them.

5. Hold cells and the tree's leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,023 hold cells of the 137.5 MHz engine draw 0.172 mW, 0.5% of the
engine and 0.69 mW in the four engines. Following each chain of hold cells to
its first pin, 530 of them delay a scan data pin (``SCD``) and draw
0.064 mW, because the scan links toggle with their registers in functional
mode. The others delay register data pins (286 cells, 0.045 mW), memory pins
(150, 0.048 mW), logic (32) and output ports (25). At 150 MHz there are 892
(0.185 mW, 390 on scan links with 0.057 mW). The top's own 561 and 505 hold
cells draw 0.136 and 0.140 mW.

The leaves of the tree cost more. The leaf buffers drive the registers'
clock pins directly:

============  ======  =========  ======  ========  ===============  ============
Layout        Leaves  Sinks per  One     Eight     Leaf buffers     Of which
                      leaf       sink    sinks     (all)            internal
============  ======  =========  ======  ========  ===============  ============
Engine 137.5     974  4.6            57        81  3.232            1.572
Engine 150       975  4.6            65       107  3.918            2.092
Top 137.5        801  5.6            59        74  7.503            3.575
Top 150          710  6.3            74       340  7.851            3.826
============  ======  =========  ======  ========  ===============  ============

The switching part is the load of the clock pins and wires, which stays as
long as the registers do. The internal part scales with the number of leaves.
With seven sinks a leaf on average it would drop by about 0.54 mW in the
137.5 MHz engine, 0.72 mW in the 150 MHz engine and 0.74 and 0.40 mW at the
tops. These figures are upper bounds, since a leaf behind a clock gate can
take only that gate's registers.

Caveats
~~~~~~~

* Duties come from the activity table with three decimals, so a duty shown
  as 0.000 is below 0.0005.
* The gains keep the leaf buffers' internal power where the registers leave a
  leaf, and leave out the change of the data pins' activity once a hold mux
  is gone.
* A register whose hold needs two nets, or whose cone is deeper than six
  levels, counts as loading every cycle, so measure 1 is a lower bound on what
  gates could reach.
* The clock gate's power at the top is the engine's, measured on the
  engine's gates of the same grade.

After the rebuild
-----------------

The four layouts of release 3.0 are those of the sign-off runs Z9 to Z12
(``runs/release30.rst``). Their tables were made with the make target, into
folders of their own so that the tables of release 3.0's first engine in
``build/power/engine`` stay as they are::

    make power-breakdown LEVEL=engine POWER_OUT=build/records30/power/engine
    make power-breakdown LEVEL=tracker POWER_OUT=build/records30/power/tracker \
      POWER_ENGINE_OUT=build/records30/power/engine
    make GRADE=150 power-breakdown LEVEL=engine POWER_OUT=build/records30/power/engine150
    make GRADE=150 power-breakdown LEVEL=tracker POWER_OUT=build/records30/power/tracker150 \
      POWER_ENGINE_OUT=build/records30/power/engine150

All four ended with ``power breakdown: PASS``, each total equal to
sign-off's ``power_mw`` to within 0.0001%. All power is in mW.

================  ====  =========  =============  ========  =======  =====  =====  =====  =======  ========
Layout            Run   Registers  Clock network  Memories  Engines  Comb.  Hold   Spare  Total    Sign-off
================  ====  =========  =============  ========  =======  =====  =====  =====  =======  ========
Engine 137.5      Z9    14.350     6.375          3.659              6.615  0.192  0.000  31.190   31.190
Engine 150        Z10   15.651     7.746          4.000              7.086  0.189  0.000  34.673   34.673
Top 137.5         Z11   10.096     7.565          2.922     124.762  2.356  0.167  0.000  147.869  147.869
Top 150           Z12   11.078     8.155          3.193     138.691  2.669  0.168  0.000  163.955  163.955
================  ====  =========  =============  ========  =======  =====  =====  =====  =======  ========

The spare cells now draw leakage alone (0.2 and 0.5 uW), and the spare
clock gates count in the clock network. The clock network of the tops holds
1,942 and 1,779 cells, against 1,038 and 923, because each gate heads a
subtree of its own. The top's own part, less its four engines, is
23.107 mW at 137.5 MHz and 25.264 mW at 150 MHz, against 41.562 and
44.228 mW in release 2.1 and goals of 35.0 and 37.0 mW.

=========================  =========  ======  =========  ======
Engine unit                137.5 MHz   Share    150 MHz   Share
=========================  =========  ======  =========  ======
``u_step_pipeline``           20.079   64.4%     21.659   62.5%
``u_hit_map``                  4.825   15.5%      5.370   15.5%
``u_issue_schedule``           2.695    8.6%      3.147    9.1%
own logic                      1.134    3.6%      1.514    4.4%
``u_config_store``             0.828    2.7%      1.150    3.3%
``u_context_store``            0.807    2.6%      0.893    2.6%
``u_track_builder``            0.565    1.8%      0.688    2.0%
spare cells                    0.240    0.8%      0.208    0.6%
``u_reset_sync``               0.019    0.1%      0.043    0.1%
=========================  =========  ======  =========  ======

=========================  =========  ======  =========  ======
Top unit                   137.5 MHz   Share    150 MHz   Share
=========================  =========  ======  =========  ======
``u_engine0`` to ``3``       125.365   84.8%    139.312   85.0%
``u_ingest``                   6.996    4.7%      7.698    4.7%
``u_merge``                    4.529    3.1%      5.211    3.2%
``u_track_path``               3.337    2.3%      3.678    2.2%
own logic                      3.182    2.2%      3.300    2.0%
``u_seed_path``                1.524    1.0%      1.753    1.1%
spare cells                    1.032    0.7%      1.037    0.6%
``u_dispatcher``               0.777    0.5%      0.905    0.6%
``u_link0``                    0.470    0.3%      0.443    0.3%
``u_link1``                    0.426    0.3%      0.404    0.2%
reset synchronizers            0.171    0.1%      0.152    0.1%
``u_link_clock_mux``           0.062    0.0%      0.063    0.0%
=========================  =========  ======  =========  ======

Measured gains
~~~~~~~~~~~~~~

The estimates are those of the section Gains of the release 3.0 measures,
from release 2.1's layouts. The measured gains compare the same units or
cells of release 2.1's breakdown with release 3.0's. A gain in a unit holds
its registers, its gates and its share of the tree, so it also carries the
change of the tree that the router built.

==========================================  ==============  ==============  ==============  ==============
Measure, estimated / measured               Engine 137.5    Engine 150      Top 137.5       Top 150
                                                                            (own part)      (own part)
==========================================  ==============  ==============  ==============  ==============
1. Top gates on 121 banks                                                   13.708/16.27    14.129/16.35
2. Read data after a read                   0.253/0.174     0.280/0.210     0.346/0.298     0.371/0.322
3. Spare gates, 4 groups a gate             0.711/0.855     0.775/0.945     2.099/2.389     2.362/2.678
Spacing square's stages                     0.45/0.926      0.45/0.507
Whole level, 2.1 to 3.0                     1.414/1.444     1.505/0.816     16.153/18.455   16.862/18.964
==========================================  ==============  ==============  ==============  ==============

* Measure 1 is the drop of the units that hold the gated banks
  (``u_ingest``, ``u_merge``, ``u_track_path``, ``u_seed_path``,
  ``u_dispatcher``, ``u_link0`` and ``u_link1``, 16.568 and 16.668 mW) less
  measure 2's registers in two of them. It exceeds the estimate because the
  estimate left out the leaf buffers that the gated registers no longer need
  and the change of the data pins once the hold muxes are gone. The 40
  configuration banks alone went from 3.762 to 0.423 mW of register power
  (4.102 to 0.458 mW at 150 MHz), and the merge's queues from 5.357 to
  1.409 mW (5.832 to 1.610 mW).
* Measure 2 is the power of the read data registers and their gates: in the
  engine 0.559 mW before and 0.352 + 0.033 mW after, at the top 0.368 mW
  before and 0.064 + 0.006 mW after (137.5 MHz). It falls short of the
  estimate in the engine by 0.08 mW, which was not traced further.
* Measure 3 is the unit "spare cells", the spare flip-flops with their
  share of the tree. Their 96 and 306 flip-flops drew 0.556 and 1.713 mW
  and now draw none. The spare clock gates take 0.025 and 0.083 mW.
* The spacing square's gating (commit 1b66346) was found on the breakdown
  of release 3.0's first engine (Z1), not on release 2.1's, and its
  estimate of about 0.45 mW is the commit's. At 137.5 MHz the measured gain
  is ``u_config_store`` from Z1 (1.754 mW) to Z9 (0.828 mW). At 150 MHz it
  is taken from release 2.1 (1.657 mW) to Z10 (1.150 mW), because no
  breakdown of Z2 was made.
* The whole level's estimate is the sum of the estimates of the measures
  built, with 0.45 mW for the spacing square in the engine. The 150 MHz
  engine gains less than estimated because its clock network grew from
  7.285 to 7.746 mW (1,341 to 1,434 cells) and its own logic and issue
  schedule by 0.30 and 0.19 mW, which the new tree and placement brought.
  At the top the engines add 5.776 and 3.265 mW of the whole top's gain of
  24.231 and 22.229 mW.

Not done
~~~~~~~~

The goals were met without the following, each of which stays as it was:

* The engine's port registers (``wbus_*_q``, ``seed_*_q``), estimated at
  0.410 and 0.446 mW, still capture their inputs in every cycle. A gate
  there would take its enable from the port's valid bit, ahead of the
  registers' edge by the tree delay, which changes the engine's input
  timing and its views.
* The engine's 14 and 15 small hold-mux banks (0.057 and 0.074 mW) and the
  top's 53 and 75 banks under 8 bits (0.255 and 0.376 mW) keep their muxes.
  The rule of section Clock gating of the specification takes banks of
  8 bits or more.
* The issue schedule's waiting queue (36 bits, 0.234 mW of clock power,
  changing in 0.7% of the cycles) loads in every cycle. Its entries shift
  and load under two conditions, so no one net enables it.
* The top's link hit flags, ``u_ingest.u_hit_binning.link1_hits`` (512 bits,
  3.388 mW at 137.5 MHz and 3.697 mW at 150 MHz), are set and clear flags
  that are clocked in every cycle. A gate on the whole array, opened by a
  clear or a hit of link 1, is the largest measure left, and it was not in
  the plan of the release.
* The hold cells (0.17 to 0.19 mW a layout) stay, because each holds a hold
  margin. The top's now number 1,270 and 1,310, most of them on scan links.
* The leaf structure of the tree stays as the tree builder makes it, with
  clusters of at most 8 sinks. Each gated subtree has leaves of its own, so
  the engine has 1,060 and 983 leaf buffers with 4.2 and 4.6 sinks a leaf,
  and the top 1,125 and 1,048 with 4.0 and 4.3. The leaf buffers of the top
  take 2.708 and 2.820 mW, against 7.503 and 7.851 mW in release 2.1.
