#!/usr/bin/env python3
"""Cell, flop, area and Vt counts of a synthesized netlist, by unit.

Usage: synth_report.py NETLIST TOP REPORT LEF...
"""

import re
import sys
from collections import Counter, defaultdict

VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_modules(netlist):
    modules = defaultdict(list)
    module = None
    text = open(netlist).read()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = re.split(r"[ (]", line.strip()[7:])[0]
        elif words[0] == "endmodule":
            module = None
        elif module and len(words) >= 2 and re.match(r"^[A-Za-z_\\]", words[0]) \
                and words[0] not in ("input", "output", "inout", "wire", "assign", "reg") \
                and (words[-1] == "(" or words[1].endswith("(") or "(" in words[1:3]):
            modules[module].append((words[0], words[1].rstrip("(")))
    return modules


def main():
    netlist, top, report, *lefs = sys.argv[1:]
    sizes = read_sizes(lefs)
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"synth_report: top module {top} not found in {netlist}")

    # Flatten: leaf cells by the unit (top-level instance) that holds them
    by_unit = defaultdict(Counter)
    unknown = Counter()

    def walk(module, unit):
        for cell, name in modules[module]:
            if cell in modules:
                walk(cell, unit or name)
            elif cell in sizes:
                by_unit[unit or "(top)"][cell] += 1
            else:
                unknown[cell] += 1

    walk(top, None)
    if unknown:
        sys.exit(f"synth_report: cells without a LEF size: {dict(unknown)}")

    total = Counter()
    for cells in by_unit.values():
        total.update(cells)

    def figures(cells):
        count = sum(cells.values())
        area = sum(sizes[c] * n for c, n in cells.items())
        flops = sum(n for c, n in cells.items() if c.startswith(("DFF", "SDF", "DHL", "DLL")))
        gates = sum(n for c, n in cells.items() if c.startswith("ICG"))
        return count, area, flops, gates

    lines = [f"{'unit':24s} {'cells':>8s} {'area_um2':>10s} {'flops':>7s} {'clock_gates':>11s}"]
    for unit in sorted(by_unit):
        count, area, flops, gates = figures(by_unit[unit])
        lines.append(f"{unit:24s} {count:8d} {area:10.1f} {flops:7d} {gates:11d}")
    count, area, flops, gates = figures(total)
    lines.append(f"{'total':24s} {count:8d} {area:10.1f} {flops:7d} {gates:11d}")

    vt_cells = Counter()
    vt_area = Counter()
    for cell, n in total.items():
        suffix = "_" + cell.rsplit("_", 1)[1]
        vt = VT_SUFFIX.get(suffix, "other")
        vt_cells[vt] += n
        vt_area[vt] += sizes[cell] * n
    lines.append("")
    lines.append(f"{'Vt':8s} {'cells':>8s} {'cell_pct':>9s} {'area_pct':>9s}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        if vt_cells[vt]:
            lines.append(f"{vt:8s} {vt_cells[vt]:8d} {100 * vt_cells[vt] / count:9.1f} "
                         f"{100 * vt_area[vt] / area:9.1f}")

    lines.append("")
    lines.append("largest cell types")
    for cell, n in total.most_common(12):
        lines.append(f"  {cell:32s} {n:7d}")

    text = "\n".join(lines) + "\n"
    open(report, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
