# MARCASITE-KFT track follower

The track follower is the core of a fiber-tracker trigger processor. It takes
the hits of one detector sector from two 32-bit link streams, bins them into
the hit maps of four identical engines, and follows seeded track segments
through eight detector layers with a linearized Kalman filter. Track records
leave on one 32-bit stream. The block is built for IHP SG13G2 at 137.5 MHz,
with about 107,000 cells before the clock tree and 18 two-port SRAMs, and the
same RTL is synthesized for sky130 as a reference.

![Routed top (run T21): engine and memory outlines, top-level routing and the TopMetal2 supply straps (make picture-tracker)](runs/tracker_routed.png)

Both levels are signed off. The engine passes its whole sign-off (SIGNOFF
PASS, runs S6 and S7) and the top passes its own (SIGNOFF PASS, run U6) on
the second outline, which meets the die area goal. The project's own checks
pass on that layout: scan shift through every chain, the four-state run,
flat timing across the levels, the floorplan check with its two bad cases,
the static drop budget and the sky130 netlist on the testbench. The pending
list in `signoff/pending` is empty. The RTL is frozen at commit adfc11f
(see the specification, section RTL freeze), and the layouts behind the
figures below were built by the flow scripts of commit 016eb0b.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from the engine's
sign-off runs S6 and S7 and the top's run U6, on layouts built by the flow
scripts of commit 016eb0b from the RTL frozen at adfc11f. Both levels also
pass `signoff run signoff/NAME.toml --release` (runs R1 for the engine and
R2 for the top), and `make signoff` was run whole from a clean clone of the
release commit, where it rebuilt both levels to GDS in 45 minutes and
ended with every step passed and both levels at SIGNOFF PASS.
`runs/release.rst` records those runs, their times and verdicts.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core`, engine | 7.27 ns | setup +0.585 ns, hold +0.130 ns at sign-off | S6, S7 |
| Clock `clk_core`, top | 7.27 ns | setup +0.492 ns, hold +0.040 ns at sign-off | U6 |
| Flat timing | both levels flat, both modes, slow and fast | setup +0.492 ns, hold +0.070 ns | `make flat-timing` on T21 |
| Block throughput | at most 4.0 cycles a candidate | 4.000 | bench `test=workload` |
| Per-layer step | at most 16 cycles | 16 | every bench run |
| Seed to track | at most 140 cycles | 137 | bench `test=latency` |
| Hit budget (no target) | | about 72 hits for 64 seeds at 4.000; 5.1 to 5.2 cycles a candidate with both links full | `make bench-noise` |
| Engine size | about 16,500 cells (first plan) | 22,338 cells at `CONTEXTS` = 10 | S7 |
| Top's own size | about 12,000 cells (first plan) | 17,864 cells | U6 |
| Engine outline | 52% at the floorplan, at most 1,740,000 um2 | 51.94%, 1,738,440 um2 | S7, floorplan check |
| Top outline | 1.5:1, channels at most 25 um, at most 11,000,000 um2 | 1.500, channels 20.16 um, 10,744,354 um2 | U6, T21 |
| Layers | Metal1 to Metal5 signals; TopMetal1 engine grid, TopMetal2 top grid | as specified | S7, U6 |
| Static IR drop | 2.5% a rail: 1.5% engine, 1.0% top | 0.066% engine, 0.098% top, 0.164% together | S7, U6, drop budget |
| sky130 netlist | passes the same testbench | 12 of 12 runs, same figures | `tests/gates/sky130` |
| Sign-off | SIGNOFF PASS at both levels | engine PASS, top PASS | S7, U6 |

Runs are listed in `runs/README.rst`, with a record of each in `runs/`.

What is closed and what is open:

* Closed: both levels sign off with the outline goals; the engine's hold
  margin (the flow's 0.1 ns now reaches sign-off, `runs/signoff_engine.rst`);
  the top's drop figure, explained in `runs/ir_drop.rst` (the fall from
  0.793% to 0.094% came from clock buffers lined up at the strip regions'
  edges in the earlier layout, not from the grid or the analysis); the hit
  budget, measured and stated in the specification and integration notes.
* Open: events with more than about 72 hits for 64 seeds slow the block
  below one candidate every 4 cycles (review row R24, no change in this
  version). The mutant survivors that remain are listed with their reasons
  in `runs/signoff_tracker.rst`. The smallest margin is the top's hold in
  shift at the fast corner (+0.040 ns). Engine synthesis lists every RTL
  file as an input, so any RTL change synthesizes it again.

## Kit port

The wrappers in `rtl/kit/` are the only files that differ between the kits.

| Wrapper | sky130 reference | IHP SG13G2 |
|---|---|---|
| `sram_2port_256x32` | `sky130_sram_1kbyte_1rw1r_32x256_8` | `RM_IHPSG13_2P_256x32_c2_bm_bist` |
| `clock_gate` | `sky130_fd_sc_hd__sdlclkp_1` | `sg13g2_slgcp_1` |
| `clock_mux` | `sky130_fd_sc_hd__mux2_1` | `sg13g2_mux2_1` |
| `synchronizer` | two `sky130_fd_sc_hd__dfrtp_1` | two `sg13g2_dfrbp_1` |

| Netlist | Cells |
|---|---|
| sky130, whole block synthesized flat | 74,823 (21,575 registers) |
| sky130, each level synthesized alone, summed | 74,467 |
| IHP, engine (each of four) | 22,338 |
| IHP, top's own | 17,864 |
| IHP, both levels summed | 107,234 |

The sky130 netlist has fewer cells because sky130_fd_sc_hd has full and half
adders, majority gates, enable flip-flops and many compound gates that IHP
SG13G2 lacks, not because flat synthesis shares logic: built level by level,
sky130 gives 74,467 cells against 74,823 flat. Limited to the IHP library's
gate functions it gives 104,217, within 3% of the IHP levels
(`make synth-counts`, run record `runs/synthesis_counts.rst`).

## Hand-off views

`make views` builds every view of both levels into `build/views/` from the
signed-off layouts: GDS, LEF, Liberty for the slow, typical and fast corners,
the routed netlist, DEF and database, sign-off's SPEF, and plain SDC for each
mode and corner. It also times each level with the plain SDC and with the
committed constraints and fails where their slacks differ by more than 1 ps.
`make views-tables` writes the pin and clock tables of the integration
notes, and `make picture-tracker` draws the picture above. The integration
notes (`doc/integration.rst`) list each file and how to use it.

## Using the repository

You need the `signoff` command, which is the project's sign-off, together
with OpenROAD and the OpenROAD flow scripts, Yosys, Verilator, KLayout, the
IHP SG13G2 and sky130 kits, and the team's synthesis, place-and-route,
simulation and equivalence tools. `tools/README.rst` names those tools,
their versions and the step that each one runs.

    make test            # the checks that run on every landing
    make synth-engine    # synthesis of one level (also synth-tracker, synth-sky130)
    make place-engine    # the engine through global placement (also place-tracker)
    make finish-engine   # the engine to GDS (also finish-tracker)
    make scan-engine     # scan shift through every chain (also scan-tracker)
    make xstate          # four-state simulation from an unknown start
    make flat-timing     # the top and its four engines timed flat
    make views           # hand-off views of both levels in build/views/
    make bench-noise     # the hit budget runs (also bench-contexts)
    make synth-counts    # cell counts of each level for both kits
    make signoff         # both levels from RTL to sign-off, with every check

`make test` runs the unit benches, the sign-off command's function checks
with coverage and mutants at both levels, the engine through global
placement with its equivalence check and floorplan check, and the early
sign-off of both levels. It ends with a line `N passed, M failed`. Every
result goes into `build/`.

`bash tests/gates/sky130/run.sh` runs the testbench on the sky130 netlist
and compares its figures with the RTL's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `engine/`, `top/`, and the kit layer `kit/ihp/` and `kit/sky130/` |
| `tb/` | the reference model and the self-checking top-level testbench |
| `tests/` | unit benches, simulation models of kit cells, test cases and the check scripts |
| `constraints/` | IHP constraints of both levels, by mode |
| `flow/` | layout settings by level and the flow's hook scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run records, the runs table and the layout picture |
