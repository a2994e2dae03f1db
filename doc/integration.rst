Integration notes
=================

The track follower is delivered as one hardened top level, ``tracker``, that
holds four copies of the hardened engine. You place it as a block of the
trigger processor chip, with its stream ports on the west edge, its track
port on the east edge and its test ports on the south edge.

The block comes in two grades, with ``clk_core`` at 137.5 MHz or at 150 MHz.
Both have the same die, the same pin positions and the same engine outline,
so either drops into the same place in your floorplan. They differ only in
their layouts and timing views. Take the views of the grade that you build
and do not mix the two grades' files.

Views
-----

``make views`` builds the hand-off views of both levels of the 137.5 MHz
grade into ``build/views/``, and ``make GRADE=150 views`` those of the
150 MHz grade into ``build/grade150/views/``, where LEVEL is ``tracker`` or
``engine``, MODE is ``func``, ``shift`` or ``capture`` and CORNER is
``slow``, ``typ`` or ``fast``. Run it
after both levels have been signed off, because the SPEF files are
sign-off's extraction. It stops where a SPEF is older than its layout.

=====================  ==============================================
View                   Files
=====================  ==============================================
GDS                    ``LEVEL.gds``
LEF                    ``LEVEL.lef``, abstracts of both levels
Liberty                ``LEVEL_CORNER.lib``, each corner written in a
                       session of its own, from the functional
                       constraints without the input drivers
Netlist                ``LEVEL.v``, the routed Verilog netlists
DEF                    ``LEVEL.def``, the routed layouts
Database               ``LEVEL.odb``, the router's own databases
SPEF                   ``LEVEL_CORNER.spef``, extracted parasitics
SDC                    ``LEVEL_MODE_CORNER.sdc``, plain constraints
Spare cells            ``spares_LEVEL.csv``, every spare cell and its
                       place
=====================  ==============================================

The engine's views are the ones that the top was built and signed off
with. The ``.odb`` files are written by the router, and OpenROAD of the
version on the build machine cannot read them, so read the DEF with the
LEF files there.

Release 2.0 lays out both levels of both grades again, from release 1.1's
RTL with the dead layers of release 1.2 and with groups of spare cells for
later changes in metal only. Release 1.2's views are built from its tag
``v1.2`` (commit e2f9651). Between release 1.2 and 2.0 these change:

=======================  ==============================================================
View                     Change in release 2.0
=======================  ==============================================================
``engine.lef``,          the outline, die and pin positions are release 1.0's, so the
``tracker.lef``          abstracts should keep their size and pins; they have not yet
                         been compared with release 1.2's
``LEVEL_*.lib``          written again from the new layouts, with the same pins; the
                         values change
``LEVEL.gds``, ``.v``,   new layouts of both levels, with the spare groups, and with
``.def``, ``.odb``,      the dead-layer logic synthesized among the rest instead of
``.spef``                release 1.2's ECO cells
``spares_LEVEL.csv``     new: the spare cells of each level
SDC                      the constraints did not change; the hand-off files carry the
                         new trees' arrivals
Scan chains              stitched again, so the lengths change (section Scan)
=======================  ==============================================================

The function at the ports is release 1.2's, with the meaning of a window of
0 described in the interface's section on dead layers.

Release 2.0.1 changes only an assertion of the RTL and the testbench, so
every view is release 2.0's: the netlists and routed DEFs of both levels and
grades equal release 2.0's, which ``make check-release20-build`` checked at
that release. The interface now states the order of a close against the
next event's first seed and the drain after the track port has been held
low, which release 2.0's logic already had.

Release 2.1 put the record count into bits 23:16 of the track end word
(interface description, section Track words) as a change in metal only on
release 2.0.1's tops, so only the top's views changed, and chain 16 grew by
8 registers to 1210. Its views are built from its tag ``v2.1`` (commit
f8e148a).

Release 3.0 lays out both levels of both grades again, for lower power.
The record count is now part of the merge's RTL, the top's register banks
that load in few cycles and the read data of every memory take clock gates,
and the spare flip-flops are clocked through spare clock gates that stay
shut. The function at the ports is release 2.1's, and no port, pin
position, clock, reset or cycle count changes. Between release 2.1 and 3.0
these views change:

=======================  ==============================================================
View                     Change in release 3.0
=======================  ==============================================================
``engine.lef``,          the same outline and pins: the die and pin positions stay
``tracker.lef``          release 1.0's
``LEVEL_*.lib``          written again from the new layouts, with the same pins; the
                         values change
``LEVEL.gds``, ``.v``,   new layouts of both levels, with the clock gates, the record
``.def``, ``.odb``,      count synthesized among the rest and the spare clock gates
``.spef``
``LEVEL_MODE_CORNER``    a third mode, ``capture``, for each level and corner; every
``.sdc``                 file carries the new trees' arrivals
``spares_LEVEL.csv``     the spare clock gates are listed beside the groups' cells
Scan chains              stitched again, so the lengths change (section Scan)
=======================  ==============================================================

Release 3.1 changes the ingest's handling of event numbers that repeat or
go back (specification, section Ingest) and lays out the top of both grades
again. The engines' views are release 3.0's. The top's LEF, pins, die,
macro places and clocks are unchanged. Its GDS, netlist, DEF, SPEF, Liberty
and SDC files are new, its chains are stitched again (section Scan), and
the 150 MHz top has one spare group more, ``spare_g152``, which its
``spares_tracker.csv`` lists.

Spare cells
~~~~~~~~~~~

``make views`` writes ``spares_engine.csv`` and ``spares_tracker.csv`` from
each level's routed database. After a first comment line that names its
source, each file has the columns ``instance``, ``cell``, ``x_um``, ``y_um``
and ``orientation``, one line a spare cell. The place is the cell's lower
left corner and its orientation as the DEF gives them, in the level's own
coordinates. The top's list holds only its own spares, so find an engine's
spares in the die through the placement of that engine instance
(``u_engine0`` and ``u_engine1`` in ``N``, ``u_engine2`` and ``u_engine3``
in ``FN``).

Each group of 14 cells is named ``spare_gNNN_ROLE``, and the
specification's section Spare cells lists the roles and how each cell is
connected. From release 3.0 the lists also hold the spare clock gates
(``sg13g2_slgcp_1``), each of which clocks the spare flip-flops of a
cluster of neighbouring groups. Their names are ``spare_cNNN_gate``,
numbered from ``spare_c000_gate`` in each level, and each one drives the net
``spare_cNNN_clk`` to the clock pins of its flip-flops. The engine has 12
(``spare_c000_gate`` to ``spare_c011_gate``), and the top 43 at 137.5 MHz
and 42 at 150 MHz.

For a change in metal only, take the inputs that you use off the group's
tie net, wire the cells and keep every cell where it is. The gates, tie
cells and tie nets are dont_touch, and the layout database refuses to
rewire a dont_touch cell or net, so take those marks off the cells and nets
that you rewire. A change that uses a spare flip-flop must also open its
cluster's spare clock gate, by moving the gate's ``GATE`` pin to a spare
inverter whose input stays on the tie net, and must move the flip-flop's
``RESET_B`` off the tie net. The specification's section Spare cells gives
these steps, the setup slack that a change needs and the paths that have
less.

Constraints
-----------

The committed constraints by mode live in ``constraints/``
(``tracker_func.sdc``, ``tracker_shift.sdc`` and ``tracker_capture.sdc``
for the block, ``engine_func.sdc``, ``engine_shift.sdc`` and
``engine_capture.sdc`` for the partition). Both grades use the same files.
The functional ones read the core period and the bounds derived from it from
``constraints/core_clock.tcl``, which picks the grade by the variable
``CORE_GRADE`` (``137.5`` or ``150``) and stops without it. The hand-off
files carry the grade's numbers, so they need no variable. They place every port budget at the
mean arrival of the clock tree, through a helper on the build machine, so
you should take the hand-off SDC files instead. ``scripts/plain_sdc.tcl``
writes them from the routed DEF, sign-off's extraction and the committed
constraints, and the first line of each file names it.

Every port delay in a hand-off file is a number that counts from the clock's
edge at its port. It is the committed budget with the tree's arrival at the
register that the budget counts from added at an input and taken off at an
output, late for ``-max`` and early for ``-min``. The header of each file
gives these arrivals. Because they differ by corner, each corner has a file
of its own, so read the file of the corner that you time. The files
propagate the clocks and keep the committed clocks, uncertainties, case
analysis, derates, drivers, loads, bounds and false paths with their comments.
A bound with ``-ignore_clock_latency`` leaves the tree out of an output's
budget, so where such a bound reaches an output, the file adds a bound on that
output that is lowered by the same arrival (``scan_out[19]`` in the top's
functional mode).

``make views`` also times each level in each mode, ``capture`` included,
at every corner with the hand-off file and with the committed constraints,
and stops if the worst setup or hold slack, or the worst slack through any
port, differs by more than 1 ps. ``make views-sdc-fails`` sets one input budget of the engine
50 ps late and sees that comparison fail. On the layouts of release 1.1 (137.5 MHz:
top run T22, engine run S8; 150 MHz: top run G6, engine run G3, each signed
off in the release runs R3 to R6) every run agreed with the committed
constraints to within 1 ps, and the worst slacks were the ones that
sign-off reported:

=======  =====  ======  ==============  ==============  ==============  ==============
Level    Mode   Corner  Setup 137.5     Hold 137.5      Setup 150       Hold 150
=======  =====  ======  ==============  ==============  ==============  ==============
tracker  func   slow    +0.376          +0.328          +0.115          +0.333
tracker  func   fast    +2.768          +0.090          +1.945          +0.069
tracker  shift  slow    +16.248         +0.332          +14.428         +0.197
tracker  shift  fast    +20.718         +0.093          +20.038         +0.066
engine   func   slow    +0.541          +0.376          +0.305          +0.361
engine   func   fast    +2.550          +0.123          +2.544          +0.130
engine   shift  slow    +20.455         +0.376          +20.872         +0.361
engine   shift  fast    +22.484         +0.123          +22.659         +0.130
=======  =====  ======  ==============  ==============  ==============  ==============

All slacks are in ns. The typical corner agreed as well. The worst setup
slacks of release 2.0's layouts at the slow corner in ``func`` are +0.531 ns
(engine) and +0.386 ns (top) at 137.5 MHz, and +0.297 ns and +0.310 ns at
150 MHz (release runs R11 to R14). Release 1.1 had no ``capture`` mode.
On release 3.1's layouts (sign-off runs R37 to R40, ``runs/release31.rst``)
sign-off reported these worst slacks in ``capture``, where every register
runs on ``clk_core`` at 40 ns:

========  ======  ==============  ==============  ==============  ==============
Level     Corner  Setup 137.5     Hold 137.5      Setup 150       Hold 150
========  ======  ==============  ==============  ==============  ==============
tracker   slow    +15.535         +0.317          +15.978         +0.302
tracker   fast    +20.401         +0.091          +20.576         +0.103
engine    slow    +20.641         +0.338          +20.352         +0.365
engine    fast    +22.587         +0.119          +22.424         +0.131
========  ======  ==============  ==============  ==============  ==============

The setup column holds the recovery checks of the reset pins where those
are the worst. ``make views`` and ``make GRADE=150 views`` on these layouts
compared all 18 hand-off files of each grade, the six of ``capture``
among them, with the committed constraints, and every one agreed to within
1 ps.

The first table's figures, the supply straps and the clock arrivals below
come from release 1.1's layouts and change with each layout, while the pin
positions stay those of release 1.0. ``make views-tables`` writes the pin, supply and
clock tables again from the views (``scripts/pin_table.py`` and
``scripts/latency_table.py``).

Pins
----

Every signal pin is on Metal2 or Metal3 at the block's edge. The positions
come from the top's routed abstract of run T21.

.. include:: tracker_pins.rst

Power grid
----------

The block's supply pins are the horizontal TopMetal2 straps in the second
table above: 3.6 um wide, VDD and VSS alternating 37.8 um apart, each
running from 20.16 um inside the west edge to 20.16 um inside the east edge.
The block has no ring. Your grid must reach every strap of both nets. As
TopMetal2 is the top metal, join the straps at their ends or lay your own
TopMetal2 straps on the same tracks, and keep other TopMetal2 wiring off the
block.

Below the straps, the block's own grid has vertical TopMetal1 straps of
2.2 um at a pitch of 75.6 um and Metal1 rails along the cell rows. The
engines' TopMetal1 supply pins are joined straight to the TopMetal2 straps,
and Metal5 straps cross the top's two memories to reach their Metal4 supply
pins. The static drop limit of 2.5% a rail is shared as 1.0% at the top and
1.5% in the engine, counted from the TopMetal2 straps, so your grid's own
drop up to the straps comes on top of it.

Clocks and resets
-----------------

Drive ``clk_core`` at the grade's frequency, 137.5 MHz or 150 MHz, and
``clk_link`` at 62.5 MHz from independent sources. The two clocks are asynchronous to each other. Both
resets are active low and can be asserted at any time, without a clock, but
must be held for at least 64 ns, which is 4 periods of ``clk_link``, and
8.8 periods of ``clk_core`` at 137.5 MHz or 9.6 at 150 MHz. The block
releases each reset through a synchronizer in every domain that it clears,
so you can release them at any time too.

The table gives the insertion delay of each clock from its port, at the
registers, memories and engine clock pins of the top, from the earliest
arrival to the latest, with the mean in brackets. The arrivals include the
5% derates. The engine's registers are the arrival at the engine's clock pin
plus the engine's own tree, from the engine's timing run at the same corner,
so their earliest and latest are bounds. If you balance your tree against the
block, use the mean at the top's registers, which is the arrival that the
port budgets count from. The first table is the 137.5 MHz grade's (top run
T22), the second the 150 MHz grade's (run G6).

.. include:: tracker_clocks.rst

.. include:: tracker_clocks150.rst

The port budgets are the same absolute delays in both grades: 7.2 ns on the
link streams against ``clk_link``, 3.6 ns on the seed stream and 2.9 ns on
the track stream against ``clk_core``, each counted from the mean arrival
at the top's registers. At 150 MHz they leave the block's own paths 0.6 ns
less than at 137.5 MHz.

Hold ``scan_en`` and ``test_mode`` low in normal operation.

Latency and flow control
------------------------

Each stream moves one word at a rising edge of its clock at which both
``valid`` and ``ready`` are high. You must hold a word and its ``valid``
until it moves. The block's ``ready`` outputs come from registers and can
fall in the same cycle in which a word is taken. ``track_ready`` is the one
input that is not registered at the pin, so it must meet its 2.9 ns budget.

Without contention, the first track word of a seed moves at most 140 cycles
of ``clk_core`` after the seed enters. A track record is three words with
no other word between them, and the end word of an event follows its last
record. The block follows one candidate every 4 cycles in the sustained
workload.

After ``rst_core_n`` is released, the engines clear their hit maps for 256
cycles of ``clk_core`` before the block takes hits, and the link ports stall
meanwhile. ``link0_ready`` and ``link1_ready`` stay low until both ends of
their FIFO are out of reset, and ``seed_ready`` and ``track_valid`` are low
during the core reset. Until all 40 layer constants have been committed after
a core reset, every event comes out as its end word alone, so load the table
first. ``rst_link_n`` clears the link receivers, both link FIFOs and every
staged configuration entry, and leaves the committed constants, the seeds,
the engines and the track path as they are.

Hit budget
----------

An event of 64 seeds can carry about 72 hits, 36 on each link, while the
block follows one candidate every 4 cycles. With more hits the engines wait
for their hit maps. At 96 hits an event the block loses up to 2.5%, and with
hits at the full rate of both links (230 an event) it takes 5.1 to 5.2 cycles
a candidate. These figures come from the noise run of the specification's
throughput section at 137.5 MHz, with the hits spread at random over the two
links. Events of other sizes were not run, and no noise run was made at
150 MHz, where a link brings fewer hits a core cycle. In that grade the
block holds one candidate every 4 cycles with 64 hits an event when at most
36 of them come on either link.

Scan
----

Every register is a scan register on one of 20 chains, and the unused
spare flip-flops are on none. For shift, hold
``scan_en`` and ``test_mode`` high and both resets high, and clock
``clk_core`` at 25 MHz or slower. The link domain then takes ``clk_core``
through its clock mux, so ``clk_link`` is not used. Drive ``scan_in`` and
sample ``scan_out`` against ``clk_core``, with the 16 ns budgets of the
``shift`` constraints. Every clock gate takes ``scan_en`` as its test
enable, so all of them are open while it is high. The spare clock gates are
the exception: both their enables are tied low, and their flip-flops are on
no chain.

=======================  ===========================  =======================
Chains                   Registers                    Clock in shift
=======================  ===========================  =======================
``scan_in[4e+i]`` to     chain i of engine e          ``clk_core``
``scan_out[4e+i]``       (``u_engine0`` to
                         ``u_engine3``)
``scan_in[18:16]`` to    the top's ``clk_core``       ``clk_core``
``scan_out[18:16]``      registers
``scan_in[19]`` to       the top's ``clk_link``       ``clk_core``, through
``scan_out[19]``         registers                    the clock mux
=======================  ===========================  =======================

The top's own chains pass no register of an engine. The chains are stitched
by place, so their lengths come with each layout. The specification's
section Test gives release 2.0's lengths. Those of release 3.1 are the same
in both grades: 1093, 1093, 1093 and 1090 for chains 0 to 3 of each engine,
and 1206, 1206, 1205 and 530 for the top's chains 16 to 19.

For the capture cycle, hold ``scan_en`` low and ``test_mode`` high and clock
``clk_core`` at 25 MHz or slower. Every register then takes its functional
data on ``clk_core``, the link domain again through the clock mux, and every
clock gate follows its functional enable. Drive and sample every port
against ``clk_core`` with the 16 ns budgets of the ``capture`` constraints,
as in shift. Sign-off times capture for setup and hold at the slow and fast
corners at both levels, including the paths between the two domains,
which only this mode times on one clock (specification, section Clocks and
modes).

Port of the kit layer
---------------------

Only the wrappers under ``rtl/kit/`` instantiate kit cells or macros. The
file lists ``rtl/ihp.f`` and ``rtl/sky130.f`` select one folder, and
everything above it is the same RTL.

=========================  ======================================  ====================================
Wrapper                    sky130 reference                        IHP SG13G2 production
=========================  ======================================  ====================================
``sram_2port_256x32``      ``sky130_sram_1kbyte_1rw1r_32x256_8``   ``RM_IHPSG13_2P_256x32_c2_bm_bist``
                           (1RW+1R: port 1 reads, port 0 writes;   (two-port: A reads, B writes; BIST
                           read data after the falling edge,       inputs at 0, ``A_DLY`` and ``B_DLY``
                           captured at the next rising edge)       at 1; ``A_DOUT`` registered)
``clock_gate``             ``sky130_fd_sc_hd__sdlclkp_1``          ``sg13g2_slgcp_1``
``clock_mux``              ``sky130_fd_sc_hd__mux2_1``             ``sg13g2_mux2_1``
``synchronizer``           two ``sky130_fd_sc_hd__dfrtp_1``        two ``sg13g2_dfrbp_1``
=========================  ======================================  ====================================

Both memory wrappers give read data in a register two cycles after the
address, so the RTL above them sees one latency on both kits. From release
3.0 that register is clocked only in the cycle after a read, through a
``clock_gate`` inside the wrapper, and holds the last data read between
reads. The wrapper's ``test_enable`` input, driven by ``scan_en``, opens the
gate for scan shift. The read data are internal to the block and change
nothing at its ports.
