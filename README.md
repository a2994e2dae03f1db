# MARCASITE-KFT track follower

The track follower is the core of a fiber-tracker trigger processor. It takes
the hits of one detector sector from two 32-bit link streams, bins them into
the hit maps of four identical engines, and follows seeded track segments
through eight detector layers with a linearized Kalman filter. Track records
leave on one 32-bit stream. The block is built for IHP SG13G2 at 137.5 MHz,
with about 108,000 cells before the clock tree and 18 two-port SRAMs, and the
same RTL is synthesized for sky130 as a reference.

![Routed top with its four engines](runs/tracker_routed.png)

Both levels pass their whole sign-off runs (SIGNOFF PASS: engine run S5,
top run U5), and the project's own checks pass on that layout: scan shift
through every chain, the four-state run, flat timing across the levels, the
static drop budget and the sky130 netlist on the testbench. The pending list
in `signoff/pending` is empty. `make signoff` from a clean clone rebuilt
both levels to GDS and ended with every step passed, so the block is signed
off. The RTL is frozen at commit adfc11f (see the specification, section RTL
freeze).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core`, engine | 7.27 ns | setup +0.596 ns, hold +0.012 ns at sign-off | S5 |
| Clock `clk_core`, top | 7.27 ns | setup +0.282 ns, hold +0.122 ns at sign-off | U5 |
| Block throughput | at most 4.0 cycles a candidate | 4.000 | bench `test=workload` |
| Per-layer step | at most 16 cycles | 16 | every bench run |
| Seed to track | at most 140 cycles | 137 | bench `test=latency` |
| Engine size | about 16,500 cells (first plan) | 22,338 cells at `CONTEXTS` = 10 | S5 |
| Top's own size | about 12,000 cells (first plan) | 17,864 cells | U5 |
| Engine utilization | 52% at the floorplan | 51.95% | P10 |
| Top outline | 1.5:1, channels at most 25 um | 1.500, channels 20.16 um | T14 |
| Static IR drop | 1.5% engine plus 1.0% top | 0.066% engine, 0.094% top | S5, U5 |
| sky130 netlist | passes the same testbench | 12 of 12 runs, same figures | `tests/gates/sky130` |
| Flat timing | both levels flat, both modes, slow and fast | setup +0.358 ns, hold +0.024 ns | `make flat-timing` on T19 |
| Sign-off | SIGNOFF PASS at both levels | engine PASS, top PASS | S5, U5 |

Runs are listed in `runs/README.rst`, with a record of each in `runs/`.
The smallest margins are the engine's own hold at the fast corner (+0.012 ns
alone, +0.024 ns in flat timing) and the top's setup on the core reset's
bound into the east strip (+0.282 ns).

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
| sky130, whole block synthesized flat | 74,331 (21,573 registers) |
| IHP, engine (each of four) | 22,338 |
| IHP, top's own | 17,864 |

The sky130 count is of one flat netlist, so synthesis shares logic that the
IHP levels keep apart, and the two counts are not a like-for-like
comparison.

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
