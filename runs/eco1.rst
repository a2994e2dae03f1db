ECO 1: dead layers
==================

ECO 1 makes a layer with a window of 0 dead (specification, section ECO 1:
dead layers). It was made on the routed engines of release 1.1 in both
grades by the flow stage ``flow/scripts/eco1_dead_layers.tcl``, and the tops
of release 1.1 took the new engines' views and GDS. Runs E1 to E4 are the
sign-off runs of the four ECO configurations.

Netlist difference
------------------

Synthesis of the patched RTL with the frozen script gives exactly four more
registers than release 1.1's netlist (``u_stage8.q[50]``,
``u_stage10.q[50]``, ``u_stage12.q[85]``, ``u_stage14.q[65]``) and 11 more
cells. The equivalence checker, run between the two synthesized netlists,
found the next-state functions that differ::

   diagnosis: points that differ, with registers paired by name or behaviour (4):
     u_step_pipeline.u_stage15.q[12]$_DFF_P_:data, u_step_pipeline.u_stage15.q[13]$_DFF_P_:data,
     u_step_pipeline.result_finished$_DFF_PP0_:data, u_step_pipeline.result_pruned$_DFF_PP0_:data
   registers without partner: u_stage14.q[65], u_stage12.q[85], u_stage10.q[50], u_stage8.q[50]

Its diagnosis stops at the first output that differs, so it does not list
the stage 8 hit register, whose function also changes (hit and not dead).
The edit script was written from that difference and from the RTL patch.
Sign-off's equivalence check then proved the final netlists equal to the
synthesized patched netlists (``equiv``) and to the patched RTL (``rtl``).

What the ECO changed
--------------------

==========================  ==================  ==================
Figure (sign-off frozen)    137.5 MHz (E1)      150 MHz (E3)
==========================  ==================  ==================
Cells added                 20                  20
Cells removed               8                   7
Cells resized               0                   0
Cells moved                 0                   0
Nets rerouted               79                  71
Fillers that gave way       46                  44
Delay cells on new links    0                   1
==========================  ==================  ==================

The cells added are the four flag registers, the zero detector (five
cells), the hit gate, the ``or2`` of hit and dead, and the copies of the
gates between the stage 14 hit register and the miss count (9 at 137.5 MHz,
8 at 150 MHz, of which 8 and 7 originals were removed, since the mask logic
still reads the first). At 150 MHz the stage 12 flag's neighbour sits on a
clock leaf with 8 sinks already, so the flag took the nearest leaf of the
same clock gate, and its new scan link to ``u_stage12.q[10]`` met hold by
0.096 ns on the flow's extraction, below the margin of 0.1 ns. One
``sg13g2_dlygate4sd1_1`` on that link brought it to 0.120 ns.

Paths touched, slack in ns (sign-off, slow corner for setup, fast for hold):

===================================  =====================  =====================
Endpoint                             137.5 MHz, 1.1 / 1.2   150 MHz, 1.1 / 1.2
===================================  =====================  =====================
stage 8 hit, setup                   2.421 / 2.202          1.694 / 1.334
stage 8 dead flag, setup             new / 5.119            new / 3.954
miss count bit 0, setup              5.443 / 4.790          4.555 / 3.829
miss count bit 1, setup              5.355 / 4.629          4.592 / 3.732
prune flag, setup                    3.341 / 3.027          2.914 / 2.756
finish flag, setup                   3.291 / 3.078          2.983 / 2.820
stage 8 hit, hold                    0.353 / 0.418          0.292 / 0.453
miss count bits, hold                0.210 / 0.279          0.224 / 0.317
===================================  =====================  =====================

Before and after
----------------

=======================  =============================  =============================
Figure                   137.5 MHz, S8 and U7 / E       150 MHz, V4 and V6 / E
=======================  =============================  =============================
Engine setup             +0.541 / +0.541 ns (E1)        +0.305 / +0.306 ns (E3)
Engine hold              +0.123 / +0.123 ns (E1)        +0.130 / +0.130 ns (E3)
Engine power             31.0 / 31.0 mW                 33.6 / 33.6 mW
Engine drop              0.065% / 0.065%                0.087% / 0.087%
Top setup                +0.376 / +0.376 ns (E2)        +0.115 / +0.115 ns (E4)
Top hold                 +0.090 / +0.090 ns (E2)        +0.066 / +0.066 ns (E4)
Top power                162.6 / 162.6 mW               175.0 / 175.0 mW
Top drop                 0.122% / 0.122%                0.120% / 0.120%
Engine hold cells        740 / 740                      905 / 905, and one delay cell
Engine chains            1091, 1091, 1091, 1088 /       1091, 1091, 1091, 1088 /
                         1093, 1093, 1091, 1088         1091, 1093, 1091, 1090
=======================  =============================  =============================

The engine's LEF is the same file as release 1.1's in both grades
(``cmp``). Its Liberty views have the same tables, whose values differ by at
most 0.37 ps at 137.5 MHz and 3.37 ps at 150 MHz (slow corner); which
arcs moved was not traced. The top's DEF
and netlist are those of release 1.1 line for line (``make
check-eco1-top``), and no top path broke, so the top took no repair.

What failed on the way
----------------------

* The first ECO stage named new nets after their cells, which Verilog
  cannot hold (``Cannot add cell \eco1_counted because a signal with the
  same name``), and created register names with plain brackets, which the
  extraction then could not match (``net u_stage8.q\[50\]$_DFF_P_ not
  found``, 35 nets without parasitics). Nets now end in ``_net`` and bus
  brackets are escaped as synthesis writes them.
* Removing only the fillers near each new cell left no room in dense rows,
  and the legalizer moved five new cells over 12 rows, one by 441 um. Every
  filler is now taken out, the new cells are placed beside their
  neighbours with every start cell locked, and the fillers clear of them go
  back under their own names.
* Sign-off's frozen check reads a DEF, not the router's database, whose
  schema OpenROAD cannot read, so each ``[frozen]`` start is release 1.1's
  ``6_final.def``.
* A first hold repair with the flow's ``repair_timing`` inserted 616 hold
  buffers across the engine to lift one endpoint by 1 ps, which is not a
  repair of the touched paths. It was replaced by a delay cell on each new
  scan link below the margin.
* The 150 MHz engine failed sign-off's fanout limit on one clock leaf (9
  sinks against 8), from the flag register added beside its neighbour. The
  stage now takes the nearest leaf of the same clock gate with room.
* Sign-off's frozen check stops on the top with "frozen.start is the final
  layout itself", because the top's final DEF equals release 1.1's, and its
  ``cells_moved`` and ``cells_added`` goals then have no figure. These are
  rows of ``signoff/pending`` (reason ``tool:``), and ``make check-eco1-top``
  stands in.

Not checked
-----------

The equivalence proof of the engine leaves 406 of 14,363 compare points
(the covariance multiplier's register) to 20,000 random cycles, as in
release 1.1. Capture with ``scan_en`` low and ``test_mode`` high is not
simulated, as before.
