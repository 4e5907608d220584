#!/usr/bin/env python3
# Provisional tile views

import argparse
import pathlib
import re

parser = argparse.ArgumentParser(description="Write a provisional LEF and Liberty of mce_tile from its port list.")
parser.add_argument("--rtl", required=True, help="rtl/tile/mce_tile.sv")
parser.add_argument("--out", required=True, help="output folder")
parser.add_argument("--core", nargs=2, type=float, default=[80.0, 88.0], metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--margin", type=float, default=1.08)
args = parser.parse_args()

# Read the port list
widths = {"TILE_SCAN_CHAINS": 4, "HEADER_BITS": 256, "SIDEBAND_BITS": 16, "COPY_BITS": 272}
ports = []
source = open(args.rtl).read()
pattern = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\w+)-1:0\])?\s*(\w+)\s*,?", re.M)
for direction, width, name in pattern.findall(source):
    bits = widths[width] if width else 0
    ports.append((name, direction, bits))
print(f"tile_stub: {len(ports)} ports read from {args.rtl}")

def bits_of(name):
    for port, direction, width in ports:
        if port == name:
            return [f"{name}[{i}]" for i in range(width)] if width else [name]
    raise SystemExit(f"tile_stub: port {name} not in {args.rtl}")

# Order the edge from south to north
ingress = bits_of("in_credit") + bits_of("in_valid") + bits_of("in_sideband") + bits_of("in_header")
control = bits_of("clk") + bits_of("rst_n") + bits_of("scan_en") + bits_of("scan_in") + bits_of("scan_out")
egress = bits_of("out_grant") + bits_of("out_valid") + bits_of("stat_malformed") + bits_of("out_copy")
edge = ingress + control + egress
direction_of = {}
for name, direction, width in ports:
    for bit in bits_of(name):
        direction_of[bit] = direction
if sorted(edge) != sorted(direction_of):
    raise SystemExit("tile_stub: edge order does not cover every port")
print(f"tile_stub: {len(ingress)} ingress, {len(control)} control, {len(egress)} egress pins")

# Size the outline on the row and track grid
row = 0.27
width = round((args.core[0] + 2 * args.margin) / 0.048) * 0.048
height = round((args.core[1] + 2 * args.margin) / row) * row

# Put pin pairs on every sixth M4 track, the M6 pin of a pair on the nearest M6 track
slot = 6 * 0.048
span = (len(edge) + 1) // 2 * slot
first = round(((height - span) / 2 - 0.012) / 0.048) * 0.048 + 0.012
pins = []
for index, bit in enumerate(edge):
    y4 = first + (index // 2) * slot
    if index % 2 == 0:
        pins.append((bit, "M4", y4, 0.024))
    else:
        y6 = round((y4 + slot / 2 - 0.016) / 0.064) * 0.064 + 0.016
        pins.append((bit, "M6", y6, 0.032))
pin_length = 0.384

# Write the LEF
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
lef = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
       "MACRO mce_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN mce_tile 0 0 ;",
       f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
for bit, layer, y, w in pins:
    use = "CLOCK" if bit == "clk" else "SIGNAL"
    lef += [f"  PIN {bit}", f"    DIRECTION {direction_of[bit].upper()} ;", f"    USE {use} ;", "    PORT",
            f"      LAYER {layer} ;", f"        RECT 0.000 {y - w / 2:.4f} {pin_length:.3f} {y + w / 2:.4f} ;",
            "    END", f"  END {bit}"]

# Run supply straps on M6 across the core, VDD and VSS alternating every 2.16 um
strap_width = 0.288
for net, use, phase in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
    lef += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
    y = args.margin + 1.08 + phase * 2.16
    while y + strap_width < height - args.margin:
        lef.append(f"        RECT {args.margin:.3f} {y:.4f} {width - args.margin:.3f} {y + strap_width:.4f} ;")
        y += 4.32
    lef += ["    END", f"  END {net}"]

# Block M1 to M6 except the pin strip
clear = pin_length + 0.1
lef += ["  OBS"]
for layer in ("M1", "M2", "M3", "M5"):
    lef += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
for layer in ("M4", "M6"):
    lef += [f"    LAYER {layer} ;", f"      RECT {clear:.3f} 0.000 {width:.3f} {height:.3f} ;"]
lef += ["  END", "END mce_tile", "", "END LIBRARY", ""]
(out / "mce_tile_stub.lef").write_text("\n".join(lef))
print(f"tile_stub: wrote {out / 'mce_tile_stub.lef'} ({width:.3f} x {height:.3f} um)")

# Write the Liberty at the budgets: inputs may arrive 500 ps after the clock, outputs leave 250 ps after it
def liberty(corner, scale):
    setup = (888 - 500 - 25) * scale
    clock_to_output = [value * scale for value in (240, 250, 290)]
    slew = [value * scale for value in (10, 20, 60)]
    lines = [f"library (mce_tile_{corner}) {{",
             "  delay_model : table_lookup ;", "  time_unit : \"1ps\" ;", "  capacitive_load_unit (1, ff) ;",
             "  voltage_unit : \"1V\" ;", "  current_unit : \"1mA\" ;", "  pulling_resistance_unit : \"1kohm\" ;",
             "  leakage_power_unit : \"1nW\" ;",
             f"  nom_voltage : {0.63 if corner == 'slow' else 0.77} ;",
             f"  nom_temperature : {100 if corner == 'slow' else 25} ;", "  nom_process : 1 ;",
             "  default_max_transition : 320 ;",
             "  lu_table_template (load) {", "    variable_1 : total_output_net_capacitance ;",
             "    index_1 (\"1, 10, 50\") ;", "  }",
             *[line for bits in sorted({w for _, _, w in ports if w}) for line in (
                 f"  type (bus_{bits}) {{", "    base_type : array ;", "    data_type : bit ;",
                 f"    bit_width : {bits} ;", f"    bit_from : {bits - 1} ;", "    bit_to : 0 ;",
                 "    downto : true ;", "  }")],
             "  cell (mce_tile) {", f"    area : {width * height:.3f} ;", "    dont_touch : true ;",
             "    dont_use : true ;"]
    for name, direction, bits in ports:
        if bits:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{bits} ;", f"      direction : {direction} ;"]
        else:
            lines += [f"    pin ({name}) {{", f"      direction : {direction} ;"]
        if name == "clk":
            lines += ["      clock : true ;", "      capacitance : 2.0 ;"]
        elif direction == "input":
            lines += ["      capacitance : 1.0 ;",
                      "      timing () {", "        related_pin : \"clk\" ;", "        timing_type : setup_rising ;",
                      f"        rise_constraint (scalar) {{ values (\"{setup:.1f}\") ; }}",
                      f"        fall_constraint (scalar) {{ values (\"{setup:.1f}\") ; }}", "      }",
                      "      timing () {", "        related_pin : \"clk\" ;", "        timing_type : hold_rising ;",
                      "        rise_constraint (scalar) { values (\"0.0\") ; }",
                      "        fall_constraint (scalar) { values (\"0.0\") ; }", "      }"]
        else:
            table = ", ".join(f"{value:.1f}" for value in clock_to_output)
            transition = ", ".join(f"{value:.1f}" for value in slew)
            lines += ["      max_capacitance : 50.0 ;",
                      "      timing () {", "        related_pin : \"clk\" ;", "        timing_type : rising_edge ;",
                      f"        cell_rise (load) {{ values (\"{table}\") ; }}",
                      f"        cell_fall (load) {{ values (\"{table}\") ; }}",
                      f"        rise_transition (load) {{ values (\"{transition}\") ; }}",
                      f"        fall_transition (load) {{ values (\"{transition}\") ; }}", "      }"]
        lines.append("    }")
    lines += ["  }", "}", ""]
    path = out / f"mce_tile_stub_{corner}.lib"
    path.write_text("\n".join(lines))
    print(f"tile_stub: wrote {path}")

liberty("slow", 1.0)
liberty("fast", 0.6)
