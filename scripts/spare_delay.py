#!/usr/bin/env python3
# Spare gate delay at the reach
import argparse, os, re, subprocess, sys

LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                   "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
M2 = (2.53519, 0.169121)   # ohm/um, fF/um, the flow's layer values
M3 = (1.54329, 0.182832)
VIA = 20.0                 # ohm a cut (technology LEF, as layer_rc.tcl sets it)
CSCALE = 1.12              # sign-off's slow RC corner (ROUTE_RC_SCALES)
SEGMENTS = 10
SHORT = 5.0                # um, driver to load before the change

# cell, input on the path, output, side inputs held at a constant
CELLS = {
    "buf_2": ("sg13g2_buf_2", "A", "X", {}),
    "inv_1": ("sg13g2_inv_1", "A", "Y", {}),
    "nand2_1": ("sg13g2_nand2_1", "A", "Y", {"B": 1}),
    "nor2_1": ("sg13g2_nor2_1", "A", "Y", {"B": 0}),
    "a21oi_1": ("sg13g2_a21oi_1", "A1", "Y", {"A2": 1, "B1": 0}),
    "o21ai_1": ("sg13g2_o21ai_1", "A2", "Y", {"A1": 0, "B1": 1}),
    "xnor2_1": ("sg13g2_xnor2_1", "A", "Y", {"B": 0}),
    "a21oi_1.A1": ("sg13g2_a21oi_1", "A1", "Y", {"A2": 1, "B1": 0}),
}

# spare cell, its input on the path, other inputs held at a constant, output
SPARES = {
    "nand2_2": ("sg13g2_nand2_2", "A", {"B": 1}, "Y"),
    "inv_2": ("sg13g2_inv_2", "A", {}, "Y"),
    "buf_2": ("sg13g2_buf_2", "A", {}, "X"),
    "nor2_2": ("sg13g2_nor2_2", "A", {"B": 0}, "Y"),
    "a21oi_2": ("sg13g2_a21oi_2", "A1", {"A2": 1, "B1": 0}, "Y"),
    "o21ai_1": ("sg13g2_o21ai_1", "A1", {"A2": 0, "B1": 1}, "Y"),
    "xor2_1": ("sg13g2_xor2_1", "A", {"B": 0}, "X"),
    "xor2_1.B": ("sg13g2_xor2_1", "B", {"A": 1}, "X"),
    "xor2_1.inverting": ("sg13g2_xor2_1", "A", {"B": 1}, "X"),
    "mux2_2.A1": ("sg13g2_mux2_2", "A1", {"A0": 0, "S": 1}, "X"),
    "mux2_2": ("sg13g2_mux2_2", "A0", {"A1": 0, "S": 0}, "X"),
    "mux2_2.S": ("sg13g2_mux2_2", "S", {"A0": 0, "A1": 1}, "X"),
    "a21oi_2.B1": ("sg13g2_a21oi_2", "B1", {"A1": 0, "A2": 0}, "Y"),
    "o21ai_1.B1": ("sg13g2_o21ai_1", "B1", {"A1": 1, "A2": 1}, "Y"),
}

def wire(name, length, source, sinks):
    """Half Metal2, half Metal3, two vias at each end and one between the layers."""
    res, caps, count = [], {}, 0
    def node():
        nonlocal count
        count += 1
        return f"{name}:{count}"
    prev = node(); res.append((source, prev, 2 * VIA))
    for layer in (M2, M3):
        seg = length / 2 / SEGMENTS
        for _ in range(SEGMENTS):
            nxt = node()
            res.append((prev, nxt, layer[0] * seg))
            for n in (prev, nxt):
                caps[n] = caps.get(n, 0) + layer[1] * seg * CSCALE / 2
            prev = nxt
        if layer is M2:
            nxt = node(); res.append((prev, nxt, VIA)); prev = nxt
    for sink in sinks:
        res.append((prev, sink, 2 * VIA))
    lines = [f"*D_NET {name} {sum(caps.values()):.5f}", "*CONN", f"*I {source} O"]
    lines += [f"*I {s} I" for s in sinks] + ["*CAP"]
    lines += [f"{i} {n} {c:.5f}" for i, (n, c) in enumerate(caps.items(), 1)] + ["*RES"]
    lines += [f"{i} {a} {b} {r:.4f}" for i, (a, b, r) in enumerate(res, 1)] + ["*END\n"]
    return "\n".join(lines)

def pins(inst, spec, path_net, out_net, ports):
    cell, pin_in, pin_out, side = CELLS[spec]
    conns = [f".{pin_in}({path_net})", f".{pin_out}({out_net})"]
    for pin, value in side.items():
        conns.append(f".{pin}(tie{value})")
        ports.add(f"tie{value}")
    return f"  {cell} {inst} ({', '.join(conns)});"

def run(driver, load, out_to, back, slew, both, tag, spare="nand2_2"):
    ports = set()
    body = [pins("drv", driver, "a", "n", ports)]
    ld_pin = CELLS[load][1]
    if out_to is None:
        body.append(pins("ld", load, "n", "y", ports))
        nets = [wire("n", SHORT, f"drv:{CELLS[driver][2]}", [f"ld:{ld_pin}"])]
    else:
        cell, pin_in, side, pin_out = SPARES[spare]
        conns = [f".{pin_in}(n)", f".{pin_out}(s)"]
        for pin, value in side.items():
            net = "n" if both and spare == "nand2_2" else f"tie{value}"
            if net != "n":
                ports.add(net)
            conns.append(f".{pin}({net})")
        body.append(f"  {cell} sp ({', '.join(conns)});")
        body.append(pins("ld", load, "s", "y", ports))
        sinks = ["sp:A", "sp:B"] if both and spare == "nand2_2" else [f"sp:{pin_in}"]
        nets = [wire("n", out_to, f"drv:{CELLS[driver][2]}", sinks), wire("s", back, f"sp:{SPARES[spare][3]}", [f"ld:{ld_pin}"])]
    ports = sorted(ports)
    header = ", ".join(["a", "y"] + ports)
    verilog = (f"module stage ({header});\n  input a{''.join(', ' + p for p in ports)};\n  output y;\n"
               "  wire n, s;\n" + "\n".join(body) + "\nendmodule\n")
    spef = ('*SPEF "IEEE 1481-1998"\n*DESIGN "stage"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "spare_delay.py"\n'
            '*VERSION "1"\n*DESIGN_FLOW "NETLIST_TYPE_VERILOG"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
            '*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n' + "\n".join(nets))
    open(f"{tag}.v", "w").write(verilog)
    open(f"{tag}.spef", "w").write(spef)
    cases = "".join(f"set_case_analysis {p[-1]} [get_ports {p}]\n" for p in ports)
    tcl = (f"read_liberty {LIB}\nread_verilog {tag}.v\nlink_design stage\nread_spef {tag}.spef\n"
           "create_clock -name virtual -period 10\nset_input_delay 0 -clock virtual [get_ports a]\n"
           f"set_input_transition {slew} [get_ports a]\n{cases}"
           "set_output_delay 0 -clock virtual [get_ports y]\nset_load 0.006 [get_ports y]\n"
           "set_timing_derate -late 1.05 -cell_delay\nset_timing_derate -late 1.05 -net_delay\n"
           "report_parasitic_annotation -report_unannotated\n"
           "report_checks -rise_to [get_ports y] -fields {slew cap input_pin} -digits 4\n"
           "report_checks -fall_to [get_ports y] -fields {slew cap input_pin} -digits 4\n")
    open(f"{tag}.tcl", "w").write(tcl)
    out = subprocess.run(["sta", "-no_splash", "-exit", f"{tag}.tcl"], capture_output=True, text=True)
    open(f"{tag}.rpt", "w").write(out.stdout + out.stderr)
    # Stop where a wire of the stage has no parasitics
    if re.search(r"\b(drv|sp)/\w+", out.stdout.split("Startpoint")[0]):
        sys.exit(f"{tag}: a wire of the stage has no parasitics\n{out.stdout}")
    times = [float(t) for t in re.findall(r"^\s+([0-9.]+)\s+data arrival time", out.stdout, re.M)]
    if len(times) != 2:
        sys.exit(f"{tag}: no arrivals\n{out.stdout}\n{out.stderr}")
    return max(times)

parser = argparse.ArgumentParser()
parser.add_argument("--drivers", default="buf_2,inv_1,nand2_1,nor2_1,a21oi_1,o21ai_1")
parser.add_argument("--load", default="nand2_1")
parser.add_argument("--distances", default="5,75,150")
parser.add_argument("--back", type=float, help="wire back to the load, else the same as the distance")
parser.add_argument("--slew", type=float, default=0.10)
parser.add_argument("--spares", help="spare cells to compare at the last distance, behind the first driver")
args = parser.parse_args()
print(f"input slew {args.slew} ns, load {args.load}, 6 fF after it, C x{CSCALE}, late derate 1.05")
if args.spares:
    driver = args.drivers.split(",")[0]
    distance = float(args.distances.split(",")[-1])
    base = run(driver, args.load, None, None, args.slew, False, f"{driver}_base")
    for spare in args.spares.split(","):
        added = run(driver, args.load, distance, distance, args.slew, False, f"{driver}_{spare.replace('.', '_')}", spare) - base
        print(f"spare {spare:8} behind {driver} at {distance:g} um: {added:.3f} ns")
    sys.exit(0)
for driver in args.drivers.split(","):
    base = run(driver, args.load, None, None, args.slew, False, f"{driver}_base")
    cells = []
    for distance in (float(d) for d in args.distances.split(",")):
        back = args.back if args.back is not None else distance
        one = run(driver, args.load, distance, back, args.slew, False, f"{driver}_{distance:g}_one")
        both = run(driver, args.load, distance, back, args.slew, True, f"{driver}_{distance:g}_both")
        cells.append(f"{distance:g}/{back:g} um: {one - base:.3f} one, {both - base:.3f} both")
    print(f"{driver:8} base {base:.3f}  " + "; ".join(cells))
