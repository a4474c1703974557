"""Streams the final DEF to GDS with KLayout, with the standard cells' and SRAMs' layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SRAM_DIR = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(SRAM_DIR, "lef", f"{SRAM}.lef"),
]
GDS = [
    os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds"),
    os.path.join(SRAM_DIR, "gds", f"{SRAM}.gds"),
]
# The SRAM's layout has placeholder cells of its bit-cell kit with nothing drawn.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="backprojector")
    args = parser.parse_args()

    # The platform's technology gives the layer map. Its LEF paths would count from the DEF's folder, so
    # the LEFs are named here with absolute paths.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    options.lefdef_config.lef_files = LEFS
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # The cells' LEF views give way to their layouts; vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in GDS:
        layout.read(path)

    # Top cell and what it uses, alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"cell {cell.name} is not used")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("no via cells: the DEF's vias were lost")
        errors += 1
    if errors:
        sys.exit(f"{errors} faults in the streamed layout")

    merged.write(args.gds_file)
    print(f"{args.gds_file}: {sum(1 for _ in merged.each_cell())} cells, {vias} via cells")


if __name__ == "__main__":
    main()
