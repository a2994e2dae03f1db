Integration notes
=================

The track follower is delivered as one hardened top level, ``tracker``, that
holds four copies of the hardened engine. You place it as a block of the
trigger processor chip, with its stream ports on the west edge, its track
port on the east edge and its test ports on the south edge.

Views
-----

``make views`` builds the hand-off views of both levels into
``build/views/``, where LEVEL is ``tracker`` or ``engine`` and CORNER is
``slow``, ``typ`` or ``fast``. Run it after both levels have been signed
off, because the SPEF files are sign-off's extraction.

=====================  ==============================================
View                   Files
=====================  ==============================================
GDS                    ``tracker.gds``, ``engine.gds``
LEF                    ``LEVEL.lef``, abstracts of both levels
Liberty                ``LEVEL_CORNER.lib``, each corner written in a
                       session of its own, from the functional
                       constraints without the input drivers
Netlist                ``LEVEL.v``, the routed Verilog netlists
SPEF                   ``LEVEL_CORNER.spef``, extracted parasitics
SDC                    ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
=====================  ==============================================

The engine's views are the ones that the top was built and signed off
with. The SDC files source ``/opt/signoff/sdc.tcl``, which places the port
budgets at the clock tree's mean arrival, so a tool that reads them needs
that file.

Constraints by mode live in ``constraints/``: ``tracker_func.sdc`` and
``tracker_shift.sdc`` for the block, and ``engine_func.sdc`` and
``engine_shift.sdc`` for the partition.

Clocks and resets
-----------------

Drive ``clk_core`` at 137.5 MHz and ``clk_link`` at 62.5 MHz from
independent sources. The two clocks are asynchronous to each other. Both
resets are active low and can be asserted at any time, but must be held for
at least 64 ns. After a core reset the block needs 256 cycles of ``clk_core``
to clear its hit maps before it takes hits; the link ports stall meanwhile.

Hold ``scan_en`` and ``test_mode`` low in normal operation. For scan, set
both high and clock ``clk_core`` at 25 MHz or slower. ``clk_link`` is then
not used.

Hit budget
----------

An event of 64 seeds can carry about 72 hits, 36 on each link, while the
block follows one candidate every 4 cycles. With more hits the engines wait
for their hit maps. At 96 hits an event the block loses up to 2.5%, and with
hits at the full rate of both links (230 an event) it takes 5.1 to 5.2 cycles
a candidate. These figures come from the noise run of the specification's
throughput section, with the hits spread at random over the two links.
Events of other sizes were not run.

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
address, so the RTL above them sees one latency on both kits.
