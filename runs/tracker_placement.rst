Top placement on a trial netlist
================================

These runs placed the top with ``make place-tracker`` on a trial netlist:
the top RTL of the working tree at 313314d, which still held units not yet
committed (ingest, map control, configuration stage, hit binning),
synthesized with the engine as a black box (17,466 cells, 3,931 registers).
The engine's abstract and timing views came from the engine's placement P4
(``runs/engine_placement.rst``), and the constraints were the working
tree's ``constraints/tracker_func.sdc``. Timing is at the slow corner with
ideal clocks, before any timing repair.

The outline hook stacked the 1,446.24 x 1,209.60 um engines with 20.16 um
channels between bands of 190.26 um and grew the die to 1.5:1, which gives
4,297.92 x 2,865.24 um with strips of 672.48 um. The top's own cells fill
7.6% of the strips and bands. The floorplan check passed: outline ratio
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

Results
-------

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

Cause and next work
-------------------

The top's logic reaches across the die within one cycle: the engines'
ready and free registers feed the ingest's hold-back in the west strip, and
each merge input mixes with the others over the height of the east strip.
About 4.3 mm of repeated wire takes 1 ns, so a path that crosses the die
twice cannot close at 7.27 ns without a register on the way, wherever the
cells are placed. The RTL needs a register stage on the engine status
signals into the ingest, and merge queues that meet only at the merge's
output.

Not checked
-----------

These runs used a trial netlist and constraints from a working tree, not the
synthesis target's netlist. No timing repair, clock tree or routing ran at
the top, and the engine views were written from a placed engine without a
clock tree.
