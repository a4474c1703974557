#!/usr/bin/env python3
"""Cells and flip-flops per unit of the top, from Yosys 'stat -json' and the top module's JSON."""
import json
import re
import sys

stat_path, top_path, top, out_path = sys.argv[1:5]

with open(stat_path) as handle:
    text = handle.read()
stat = json.loads(text[text.index("{"):])
modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}
with open(top_path) as handle:
    netlist = json.load(handle)
top_cells = netlist["modules"][top]["cells"]


def is_flop(cell_type):
    return re.match(r"sg13g2_s?dfr", cell_type) is not None


def is_buffer(cell_type):
    return re.match(r"sg13g2_buf_", cell_type) is not None


def count(by_type):
    cells = sum(n for t, n in by_type.items() if t not in modules and not is_buffer(t))
    buffers = sum(n for t, n in by_type.items() if is_buffer(t))
    flops = sum(n for t, n in by_type.items() if is_flop(t))
    return cells, flops, buffers


rows = []
glue = {}
for name, cell in top_cells.items():
    cell_type = cell["type"].lstrip("\\")
    if cell_type in modules:
        data = modules[cell_type]
        cells, flops, buffers = count(data["num_cells_by_type"])
        rows.append((name, cells, flops, buffers, float(data.get("area", 0.0))))
    else:
        glue[cell_type] = glue.get(cell_type, 0) + 1
cells, flops, buffers = count(glue)
rows.sort(key=lambda row: row[0])
rows.append(("(top level)", cells, flops, buffers, 0.0))

with open(out_path, "w") as handle:
    handle.write("# Cells per unit after mapping, before flattening (buffers counted apart)\n")
    handle.write(f"{'unit':<32} {'cells':>8} {'flops':>8} {'buffers':>8} {'area_um2':>12}\n")
    for name, cells, flops, buffers, area in rows:
        handle.write(f"{name:<32} {cells:>8} {flops:>8} {buffers:>8} {area:>12.1f}\n")
    total = [sum(row[i] for row in rows) for i in (1, 2, 3, 4)]
    handle.write(f"{'total':<32} {total[0]:>8} {total[1]:>8} {total[2]:>8} {total[3]:>12.1f}\n")
