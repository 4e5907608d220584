# Four-state reset simulation

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import BUILD, PLATFORM, ROOT, Check, cell_models, module_ports, run

CONTROL = {
    "tile": ["in_credit", "out_valid", "stat_malformed"],
    "top": ["pl0_ready", "pl1_ready", "qm0_valid", "qm1_valid", "qm2_valid", "qm3_valid", "reg_ack"],
}
CLK_CORE_NS = 0.888
CLK_REG_NS = 4.0
RESET_CORE_CYCLES = 16
RESET_REG_CYCLES = 4
WATCH_CYCLES = 64

parser = argparse.ArgumentParser(description="Start every register unknown, reset for the minimum length, "
                                             "and look for unknown control outputs.")
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("--netlist", help="the level's synthesized or final netlist")
parser.add_argument("--tile-netlist", help="top: the tile's netlist, for the top's netlist run")
parser.add_argument("--rtl", help="a Verilog file to simulate in place of the RTL (tests of this check)")
parser.add_argument("--out", help="work folder (default build/checks/reset_LEVEL)")
args = parser.parse_args()

check = Check(f"reset-sim-{args.level}")
out = Path(args.out or BUILD / f"reset_{args.level}").resolve()
out.mkdir(parents=True, exist_ok=True)
top = {"tile": "mce_tile", "top": "mce_top"}[args.level]
if args.level == "top" and args.netlist and not args.tile_netlist:
    check.cannot_run("the top's netlist needs the tile's (--tile-netlist)")
for path in (args.netlist, args.tile_netlist, args.rtl):
    if path and not os.path.exists(path):
        check.cannot_run(f"no file {path}")
models = cell_models(check)


def kit_stubs():
    """Black boxes of the kit cells that the RTL instantiates, for elaboration."""
    used = set()
    for path in (ROOT / "rtl").rglob("*.sv"):
        used |= set(re.findall(r"\b(\w+_ASAP7_75t_R)\b", path.read_text()))
    source = "\n".join(path.read_text() for path in (PLATFORM / "verilog" / "stdcell").glob("*_RVT_TT_*.v"))
    stubs = []
    for cell in sorted(used):
        match = re.search(rf"^module {cell}\s*\((.*?)\);(.*?)^endmodule", source, re.S | re.M)
        if match is None:
            check.cannot_run(f"no model of {cell}")
        pins = []
        for direction, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", match.group(2), re.M):
            pins += [f"{direction} {name.strip()}" for name in names.split(",")]
        stubs.append(f"(* blackbox *) module {cell} ({', '.join(pins)}); endmodule")
    path = out / "kit_stubs.v"
    path.write_text("\n".join(stubs) + "\n")
    return path


# Elaborate the RTL into plain Verilog that Icarus reads; registers keep no initial value
if args.rtl:
    rtl = Path(args.rtl).resolve()
else:
    files = json.loads((ROOT / "design.json").read_text())["files"]
    if args.level == "tile":
        files = [name for name in files if not name.startswith("rtl/top/")]
    rtl = out / f"{top}_rtl.v"
    script = out / "elaborate.ys"
    script.write_text(f"read_verilog -lib {kit_stubs()}\n"
                      f"read_slang {' '.join(str(ROOT / name) for name in files)} --top {top}\n"
                      f"proc\nwrite_verilog -noattr {rtl}\n")
    code, log = run(check, ["yosys", "-q", "-s", script], out / "elaborate.log", 600)
    if code != 0 or not rtl.exists():
        check.cannot_run(f"elaboration of the RTL failed: {log.strip().splitlines()[-1:]}")
ports = module_ports(check, rtl, top)
missing = [name for name in CONTROL[args.level] if name not in ports]
if missing:
    check.cannot_run(f"{top} has no port {missing}")

# Write the testbench: both resets asserted from time 0, released after their minimum length
clocks = {"clk": CLK_CORE_NS, "clk_core": CLK_CORE_NS, "clk_reg": CLK_REG_NS}
core_clock = "clk" if args.level == "tile" else "clk_core"
resets = {"rst_n": (core_clock, RESET_CORE_CYCLES), "rst_core_n": ("clk_core", RESET_CORE_CYCLES),
          "rst_reg_n": ("clk_reg", RESET_REG_CYCLES)}
lines = ["`timescale 1ns/1ps", "module reset_tb;", ""]
connections = []
for name, (direction, width) in ports.items():
    connections.append(f".{name}({name})")
    if direction == "output":
        lines.append(f"  wire [{width - 1}:0] {name};")
    elif name in clocks:
        lines += [f"  reg {name} = 1'b0;",
                  f"  initial begin #({0.3 if name == 'clk_reg' else 0.0}); forever #({clocks[name] / 2}) {name} = ~{name}; end"]
    elif name in resets:
        clock, cycles = resets[name]
        lines += [f"  reg {name} = 1'b0;", f"  initial begin repeat ({cycles}) @(posedge {clock}); #0.1 {name} = 1'b1; end"]
    else:
        # Test mode, scan enable, shift clocks and every data input are held at 0
        lines.append(f"  wire [{width - 1}:0] {name} = {width}'b0;")
watch = " ".join(f"if ((^{name}) === 1'bx) begin unknown = unknown + 1; if (unknown <= 10) "
                 f"$display(\"reset_tb: %0d %s=%b\", cycle, \"{name}\", {name}); end samples = samples + 1;"
                 for name in CONTROL[args.level])
lines += ["", f"  {top} dut ({', '.join(connections)});", "",
          "  integer cycle, samples = 0, unknown = 0, start = 0;", "  initial begin",
          "    #0.1;",
          "    " + " ".join(f"if ((^{name}) === 1'bx) start = start + 1;" for name in CONTROL[args.level]),
          "    $display(\"reset_tb: %0d unknown at the start\", start);",
          f"    repeat ({RESET_CORE_CYCLES}) @(posedge {core_clock});",
          f"    for (cycle = {RESET_CORE_CYCLES}; cycle < {RESET_CORE_CYCLES + WATCH_CYCLES}; cycle = cycle + 1) begin",
          f"      @(negedge {core_clock});", f"      {watch}", "    end",
          "    $display(\"reset_tb: %0d samples, %0d unknown\", samples, unknown);", "    $finish;", "  end", "",
          "endmodule", ""]
bench = out / "reset_tb.v"
bench.write_text("\n".join(lines))
check.say(f"resets low from time 0: core {RESET_CORE_CYCLES} cycles of {CLK_CORE_NS} ns"
          + (f", register {RESET_REG_CYCLES} cycles of {CLK_REG_NS} ns" if args.level == "top" else "")
          + f"; {', '.join(CONTROL[args.level])} watched for {WATCH_CYCLES} cycles from the end of the core reset")


def simulate(name, sources):
    executable = out / f"{name}.vvp"
    code, log = run(check, ["iverilog", "-g2012", "-s", "reset_tb", "-o", executable, bench, *sources, *models],
                    out / f"{name}_compile.log", 900)
    if code != 0:
        check.cannot_run(f"{name}: iverilog failed: {[line for line in log.splitlines() if 'error' in line][:3]}")
    code, log = run(check, ["vvp", "-n", executable], out / f"{name}_simulate.log", 1800)
    summary = re.search(r"reset_tb: (\d+) samples, (\d+) unknown", log)
    if code != 0 or summary is None:
        check.cannot_run(f"{name}: the simulation gave no summary (see {name}_simulate.log)")
    start = re.search(r"reset_tb: (\d+) unknown at the start", log)
    check.row(f"{name}: control outputs unknown before the first clock edge", start.group(1) if start else "no figure",
              "report", None if start else False)
    first = re.findall(r"reset_tb: (\d+) (\w+)=(\S+)", log)[:3]
    detail = "; first: " + ", ".join(f"{port}={value} at cycle {cycle}" for cycle, port, value in first) if first else ""
    check.row(f"{name}: unknown control outputs after reset", f"{summary.group(2)} of {summary.group(1)} samples{detail}",
              0, int(summary.group(2)) == 0 and int(summary.group(1)) > 0)


simulate("rtl", [rtl])
if args.netlist:
    simulate("netlist", [Path(args.netlist).resolve()] + ([Path(args.tile_netlist).resolve()] if args.tile_netlist else []))
else:
    check.unchecked("netlist", "no netlist given")
check.finish()
