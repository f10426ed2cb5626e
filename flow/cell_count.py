#!/usr/bin/env python3
"""Cell counts of synthesized netlists from their Yosys statistics."""

import re
import sys


def count(path):
    totals = {"cells": 0, "logic": 0, "flops": 0, "gates": 0, "area": 0.0}
    vt = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_(\w+))$", line)
        if not match:
            continue
        number, area, cell, flavour = int(match[1]), float(match[2]), match[3], match[4]
        totals["cells"] += number
        totals["area"] += area
        vt[flavour] = vt.get(flavour, 0) + number
        # signoff's logic_cells leave out buffers and ties
        if not re.match(r"(BUF|TIE)", cell):
            totals["logic"] += number
        if re.match(r"(DFF|SDF)", cell):
            totals["flops"] += number
        if cell.startswith("ICG"):
            totals["gates"] += number
    return totals, vt


print(f"{'netlist':48} {'cells':>7} {'logic':>7} {'flops':>6} {'ICGs':>5} {'area um2':>9}  Vt mix")
for path in sys.argv[1:]:
    totals, vt = count(path)
    mix = " ".join(f"{key} {100 * value / totals['cells']:.0f}%" for key, value in sorted(vt.items()))
    print(f"{path:48} {totals['cells']:7} {totals['logic']:7} {totals['flops']:6} "
          f"{totals['gates']:5} {totals['area']:9.0f}  {mix}")
