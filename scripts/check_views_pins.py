"""Holds the abstract's pins, as OpenROAD placed them, to the integration notes and to the GDS labels."""

import argparse
import re
import sys

import klayout.db as db

# Pin and text purposes of the kit's layer table, by LEF layer name
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
TEXT_DATATYPE = 25

# Pins of the integration notes: the streams on the south edge in Metal2, from west to east in the line
# hub's order, every other signal on the south part of the west edge in Metal3, the supplies on TopMetal1.
SOUTH_ORDER = (["s_axis_tvalid", "s_axis_tready", "s_axis_tlast"] + [f"s_axis_tuser[{bit}]" for bit in range(2)]
               + [f"s_axis_tdata[{bit}]" for bit in range(64)] + [f"m_axis_tdata[{bit}]" for bit in range(128)]
               + ["m_axis_tlast", "m_axis_tvalid", "m_axis_tready"])
SOUTH_LAYER = "Metal2"
WEST_LAYER = "Metal3"
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Coordinates are compared on the 5 nm manufacturing grid.
GRID = 0.005


def netlist_bits(path):
    bits = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if not match:
                continue
            if match.group(2) is None:
                bits.append(match.group(4))
            else:
                high, low = int(match.group(2)), int(match.group(3))
                bits += [f"{match.group(4)}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
    return bits


def read_abstract(path):
    size = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro":
                size = (float(fields[2]), float(fields[3]))
            elif fields[0] == "pin":
                name, kind, direction, layer = fields[1:5]
                box = tuple(float(value) for value in fields[5:9])
                pins.setdefault(name, {"kind": kind, "direction": direction, "shapes": []})
                pins[name]["shapes"].append((layer, box))
    if size is None or not pins:
        sys.exit(f"{path} holds no macro or no pins")
    return size, pins


def read_gds(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{path} has no cell {top_name}")
    names = {number: name for name, number in GDS_LAYERS.items()}
    labels = []
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in names:
            continue
        for shape in top.shapes(index).each():
            if info.datatype == TEXT_DATATYPE and shape.is_text():
                text = shape.text
                labels.append((text.string, names[info.layer], text.x * layout.dbu, text.y * layout.dbu))
            elif info.datatype == PIN_DATATYPE and shape.is_box():
                box = shape.box
                shapes.append((names[info.layer], (box.left * layout.dbu, box.bottom * layout.dbu,
                                                   box.right * layout.dbu, box.top * layout.dbu)))
    bounds = top.bbox()
    outline = (bounds.left * layout.dbu, bounds.bottom * layout.dbu, bounds.right * layout.dbu, bounds.top * layout.dbu)
    return outline, labels, shapes


def same(first, second):
    return all(abs(a - b) < GRID / 2 for a, b in zip(first, second))


def inside(x, y, box):
    return box[0] - GRID / 2 <= x <= box[2] + GRID / 2 and box[1] - GRID / 2 <= y <= box[3] + GRID / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="pins of the placed abstract, from scripts/views_lef.tcl")
    parser.add_argument("gds")
    parser.add_argument("netlist", help="a Verilog module with the macro's ports")
    parser.add_argument("--log", help="the OpenROAD log with the router's pin access report")
    parser.add_argument("--top", default="backprojector")
    args = parser.parse_args()

    findings = []
    (width, height), pins = read_abstract(args.abstract)
    signals = {name: pin for name, pin in pins.items() if pin["kind"] == "SIGNAL"}

    # Ports
    bits = netlist_bits(args.netlist)
    for name in sorted(set(bits) - set(signals)):
        findings.append(f"port {name} has no pin in the abstract")
    for name in sorted(set(signals) - set(bits)):
        findings.append(f"pin {name} is no port of the netlist")

    # Edges, layers and order
    south = {}
    for name, pin in sorted(signals.items()):
        if len(pin["shapes"]) != 1:
            findings.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, (x_low, y_low, x_high, y_high) = pin["shapes"][0]
        if name in SOUTH_ORDER:
            if abs(y_low) > GRID / 2:
                findings.append(f"pin {name} is not on the south edge (y {y_low:.3f} um)")
            if layer != SOUTH_LAYER:
                findings.append(f"pin {name} is on {layer}, expected {SOUTH_LAYER}")
            south[name] = (x_low + x_high) / 2
        else:
            if abs(x_low) > GRID / 2:
                findings.append(f"pin {name} is not on the west edge (x {x_low:.3f} um)")
            elif y_high > height / 2:
                findings.append(f"pin {name} is on the north part of the west edge (y {y_high:.3f} um)")
            if layer != WEST_LAYER:
                findings.append(f"pin {name} is on {layer}, expected {WEST_LAYER}")
    shapes_by_layer = {}
    for name, pin in signals.items():
        for layer, box in pin["shapes"]:
            shapes_by_layer.setdefault(layer, []).append((box, name))
    for layer, boxes in shapes_by_layer.items():
        boxes.sort()
        for index, (box, name) in enumerate(boxes):
            for other, other_name in boxes[index + 1:]:
                if other[0] > box[2]:
                    break
                if other[1] <= box[3] and box[1] <= other[3]:
                    findings.append(f"pin {name} touches pin {other_name} on {layer}")
    placed = [name for name in SOUTH_ORDER if name in south]
    for west, east in zip(placed, placed[1:]):
        if south[west] >= south[east]:
            findings.append(f"pin {east} (x {south[east]:.3f} um) is not east of {west} (x {south[west]:.3f} um)")

    # Supplies
    for name, kind in SUPPLIES.items():
        if name not in pins:
            findings.append(f"supply pin {name} is missing")
            continue
        if pins[name]["kind"] != kind:
            findings.append(f"supply pin {name} is {pins[name]['kind']}, expected {kind}")
        layers = sorted({layer for layer, _ in pins[name]["shapes"]})
        if layers != [SUPPLY_LAYER]:
            findings.append(f"supply pin {name} is on {', '.join(layers)}, expected {SUPPLY_LAYER} alone")
    for name in sorted(set(pins) - set(signals) - set(SUPPLIES)):
        findings.append(f"pin {name} is {pins[name]['kind']}, which the notes do not list")

    # GDS labels and pin shapes
    outline, labels, shapes = read_gds(args.gds, args.top)
    if not same(outline, (0.0, 0.0, width, height)):
        findings.append(f"the GDS spans {outline}, the abstract 0 0 {width:.3f} {height:.3f}")
    labelled = {}
    for text, layer, x, y in labels:
        labelled.setdefault(text, []).append((layer, x, y))
    for name in sorted(set(labelled) - set(pins)):
        findings.append(f"the GDS labels {name}, which the abstract lacks")
    for name, pin in sorted(pins.items()):
        if name not in labelled:
            findings.append(f"pin {name} has no label in the GDS")
            continue
        for layer, x, y in labelled[name]:
            if not any(layer == shape_layer and inside(x, y, box) for shape_layer, box in pin["shapes"]):
                findings.append(f"the GDS label {name} on {layer} at ({x:.3f}, {y:.3f}) lies outside its abstract pin")
    gds_boxes = {}
    for layer, box in shapes:
        gds_boxes.setdefault(layer, []).append(box)
    for name, pin in sorted(signals.items()):
        for layer, box in pin["shapes"]:
            if not any(same(box, other) for other in gds_boxes.get(layer, [])):
                findings.append(f"pin {name} {box} on {layer} has no equal pin shape in the GDS")
    supply_boxes = [box for name in SUPPLIES if name in pins for layer, box in pins[name]["shapes"]]
    for box in gds_boxes.get(SUPPLY_LAYER, []):
        if not any(same(box, other) for other in supply_boxes):
            findings.append(f"the GDS pin shape {box} on {SUPPLY_LAYER} is no supply pin shape of the abstract")
    for box in supply_boxes:
        if not any(same(box, other) for other in gds_boxes.get(SUPPLY_LAYER, [])):
            findings.append(f"the supply pin shape {box} of the abstract has no equal pin shape in the GDS")

    # Router's pin access
    if args.log:
        with open(args.log) as handle:
            report = re.search(r"#macroNoAp\s*=\s*(\d+)", handle.read())
        if report is None:
            findings.append(f"{args.log} has no pin access report")
        elif int(report.group(1)):
            findings.append(f"the router found no access point on {report.group(1)} macro pins")

    print(f"abstract {width:.2f} x {height:.2f} um: {len(signals)} signal pins ({len(south)} south), "
          f"{len(pins) - len(signals)} supply pins; GDS: {len(labels)} labels, {len(shapes)} pin shapes")
    for finding in findings:
        print(f"VIEW CHECK FAILED: {finding}")
    if findings:
        sys.exit(f"{len(findings)} findings in the abstract")
    print("the abstract's pins match the integration notes and the GDS")


if __name__ == "__main__":
    main()
