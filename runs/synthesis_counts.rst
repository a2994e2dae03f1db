Synthesis counts by kit
=======================

The sky130 reference netlist of the whole block has about 30% fewer cells
than the IHP netlists of its levels (74,823 against 4 x 22,342 + 17,866),
although both come from the same RTL with the same register policy. These
runs find the cause. It is the cell library, not flat synthesis: the sky130
library has full and half adders, majority gates, enable flip-flops and many
compound AND-OR gates that IHP SG13G2 lacks, so the same logic takes fewer
sky130 cells.

Runs
----

``make synth-counts`` synthesizes each run below into
``build/h2/synth/RUN/`` with the settings of ``make synth-engine``,
``synth-tracker`` and ``synth-sky130`` (same barred cells, registers kept as
written, same polarity, high effort) on 4 threads (``COUNTS_THREADS``), and
tabulates the cells of each netlist by kind in ``build/h2/synth/table.txt``.
The IHP engine gave the same counts on 3, 4 and 8 threads. The netlists are
not written, and the signed-off netlists in ``build/synth/`` are left as
they are. A sky130 top is built with the engine as a black box, as the IHP
top is.

=================================  ======  ========  ==================  ================================
Run                                Kit     Level     Clock               Cells allowed
=================================  ======  ========  ==================  ================================
``ihp_engine``, ``ihp_tracker``    IHP     by level  own constraints     as for sign-off
``ihp_engine_12.5``,               IHP     by level  12.5 ns, every      as for sign-off
``ihp_tracker_12.5``                                 clock
``sky130_flat``                    sky130  flat      12.5 ns             as for sign-off
``sky130_engine``,                 sky130  by level  12.5 ns             as for sign-off
``sky130_tracker``
``sky130_*_bar_adders``            sky130  by level  12.5 ns             no full or half adders, majority
                                                                         gates or enable flip-flops
``sky130_*_ihp_functions``         sky130  by level  12.5 ns             only the functions of the IHP
                                                                         library, in every drive strength
=================================  ======  ========  ==================  ================================

``ihp_engine``, ``ihp_tracker`` and ``sky130_flat`` give the same counts as
the netlists in ``build/synth/`` (22,342, 17,866 and 74,823 cells). The
README's 74,331 is from an earlier sky130 build, and its IHP figures 22,338
and 17,864 are those of runs S5 and U5, four and two cells below synthesis.

Counts by kind
--------------

Registers are flip-flops without an enable, enable registers the sky130
``edfxtp`` cells, adders the full adders, half adders and majority gates.
Logic is every other gate except XOR, XNOR, buffers, inverters and ties.
No run has a scan register, because scan cells are swapped in after the
floorplan on both kits.

Engine:

===================  ========  ========  ========  ===========  =============
Kind                 IHP       IHP       sky130    sky130 bar   sky130 IHP
                     own       12.5 ns             adders       functions
===================  ========  ========  ========  ===========  =============
cells                22,342    22,112    16,001    19,462       22,014
registers            4,361     4,361     4,316     4,361        4,361
enable registers     0         0         45        0            0
adders               0         0         1,187     0            0
XOR and XNOR         1,938     1,925     670       1,900        1,947
buffers              757       1,217     4         4            4
inverters            1,571     1,161     1,010     891          1,424
other logic          13,613    13,346    8,667     12,204       14,176
===================  ========  ========  ========  ===========  =============

Top, engines as black boxes:

===================  ========  ========  ========  ===========  =============
Kind                 IHP       IHP       sky130    sky130 bar   sky130 IHP
                     own       12.5 ns             adders       functions
===================  ========  ========  ========  ===========  =============
cells                17,866    17,958    10,463    13,713       16,161
registers            4,135     4,135     1,393     4,135        4,135
enable registers     0         0         2,742     0            0
adders               0         0         36        0            0
XOR and XNOR         190       194       151       152          148
buffers              1,013     1,593     20        20           20
inverters            2,993     2,490     621       1,362        678
other logic          9,531     9,542     5,496     8,040        11,176
===================  ========  ========  ========  ===========  =============

Each count includes the macros (4 in an engine, 2 in the top), the two tie
cells and, in the engine, 96 clock gates.

Whole block, four engines and the top:

=============================================  ========  ==========
Build                                          Cells     Registers
=============================================  ========  ==========
IHP by level, own constraints                  107,234   21,579
IHP by level, 12.5 ns                          106,406   21,579
sky130 by level, IHP functions only            104,217   21,579
sky130 by level, no adders or enable flops     91,561    21,579
sky130 by level                                74,467    21,579
sky130 flat                                    74,823    21,575
=============================================  ========  ==========

Cause
-----

Flat synthesis shares no logic across the levels. The flat sky130 netlist
has 356 cells more than its levels built apart, and the same registers but
for four. Most of the difference is buffers, 384 in the flat netlist against
36 in the levels.

The clock does not explain it either. At the sky130 part's 12.5 ns the IHP
levels come to 106,406 cells, 0.8% below their own constraints at 7.27 ns.

The cell library explains it. Without full and half adders, majority gates
and enable flip-flops, the sky130 block grows by 17,094 cells to 91,561. In
the engine each adder cell becomes XOR gates and AND-OR logic (1,187 adder
cells against 3,461 more cells). In the top, where 2,742 of the 4,135
registers load with an enable, each enable flip-flop becomes a plain one
with a multiplexer in gates (3,250 more cells). Restricted further to the
gate functions that IHP SG13G2 has (no ``a22o``, ``o22ai``,
``a2bb2oi``, ``o221ai``, ``a211oi`` and the like), sky130 grows to 104,217
cells, 2.8% below the IHP levels. The remaining 2,189 cells to the IHP
levels at 12.5 ns differ in kind more than in number: the IHP netlists hold
6,461 buffers against 36, and 4,954 fewer other gates.

The two counts therefore measure the libraries more than the design. They
are not a like-for-like comparison of logic, and the sky130 count says
nothing about how the IHP layout will fill.

Not checked
-----------

The netlists of these runs were not written, simulated or proved equal to
the RTL. Only the sign-off builds of ``build/synth/`` are. All counts are
before layout, so they hold no clock tree, hold buffers or repair buffers.
The cell sets were barred by name, so a sky130 function that IHP has under
another name may have been barred, and cell areas were not compared.
