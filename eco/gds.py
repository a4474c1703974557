"""Streams the filled DEF to GDS as flow/gds.py does, with the fill flattened into the top cell."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import gds  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="backprojector")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(gds.PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(gds.PLATFORM, "sg13g2.map")
    options.lefdef_config.lef_files = gds.LEFS
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # KLayout reads the DEF's fill into a cell of its own, which sign-off would count as an instance that
    # the database lacks.
    fill_cell = layout.cell(f"{args.top}_DEF_FILL")
    if fill_cell is None or fill_cell.is_empty():
        sys.exit(f"{args.def_file} holds no fill")
    fill_shapes = sum(fill_cell.shapes(index).size() for index in layout.layer_indexes())
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    fill_cell.delete()

    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds.GDS:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not gds.EMPTY_ALLOWED.match(cell.name):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"cell {cell.name} is not used")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("no via cells: the DEF's vias were lost")
        errors += 1

    # Every fill shape must land on a fill datatype (22) of the top cell
    merged_top = merged.cell(args.top)
    streamed = 0
    for index, info in zip(merged.layer_indexes(), merged.layer_infos()):
        if info.datatype == 22:
            streamed += merged_top.shapes(index).size()
    if streamed != fill_shapes:
        print(f"{fill_shapes} fill shapes in the DEF, {streamed} on fill layers of the top cell")
        errors += 1
    if errors:
        sys.exit(f"{errors} faults in the streamed layout")

    merged.write(args.gds_file)
    print(f"{args.gds_file}: {sum(1 for _ in merged.each_cell())} cells, {vias} via cells, {streamed} fill shapes")


if __name__ == "__main__":
    main()
