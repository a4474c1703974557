"""Every metal shape of the block's GDS lies under an obstruction of its layer in the abstract."""

import argparse
import re
import sys

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
CHIP_LAYER = ("TopMetal2", 134)


def read_obstructions(lef_path):
    obstructions = {}
    layer = None
    inside = False
    for number, line in enumerate(open(lef_path), 1):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            match = re.fullmatch(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*", line)
            if not match or layer is None:
                sys.exit(f"COVER CHECK FAILED: unparsed line {number} of {lef_path}: {line.strip()}")
            obstructions.setdefault(layer, []).append(db.DBox(*(float(value) for value in match.groups())))
        elif inside and words:
            sys.exit(f"COVER CHECK FAILED: unparsed line {number} of {lef_path}: {line.strip()}")
    return obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--top", default="backprojector")
    args = parser.parse_args()

    obstructions = read_obstructions(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    faults = []
    for name, number in LAYERS.items():
        indexes = [index for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                   if info.layer == number and info.datatype in (0, 2, 22)]
        extent = db.DBox()
        for index in indexes:
            extent += top.dbbox(index)
        if extent.empty():
            continue
        boxes = obstructions.get(name, [])
        if any(box.contains(extent.p1) and box.contains(extent.p2) for box in boxes):
            print(f"{name}: shapes within {extent}, under the obstruction {', '.join(str(box) for box in boxes)}")
            continue

        # Shape by shape, where no single obstruction holds the layer's extent
        shapes = db.Region()
        for index in indexes:
            shapes += db.Region(top.begin_shapes_rec(index))
        cover = db.Region()
        for box in boxes:
            cover.insert(box.to_itype(layout.dbu))
        outside = shapes - cover
        if outside.is_empty():
            print(f"{name}: every shape under the obstructions")
        else:
            faults.append(f"{name}: {outside.count()} shapes outside the obstruction, "
                          f"within {outside.bbox().to_dtype(layout.dbu)}")
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.layer == CHIP_LAYER[1] and not top.dbbox(index).empty():
            faults.append(f"{CHIP_LAYER[0]} holds shapes ({info}), but it is the chip's layer")
    if faults:
        print("\n".join(f"COVER CHECK FAILED: {fault}" for fault in faults))
        sys.exit(1)
    print(f"COVER CHECK PASSED: the abstract obstructs every metal shape of {args.gds}")


if __name__ == "__main__":
    main()
