"""Writes copies of the views with the faults of a case file planted, for the read-back checks to reject."""

import argparse
import json
import os
import re
import sys


def plant_lef(source, target, faults):
    with open(source) as handle:
        text = handle.read()
    move = faults["move"]
    block = re.search(rf"  PIN {re.escape(move['pin'])}\n.*?  END {re.escape(move['pin'])}\n", text, re.S)
    if block is None:
        sys.exit(f"{source} has no pin {move['pin']}")

    def shifted(match):
        x_low, y_low, x_high, y_high = (float(value) for value in match.group(1).split())
        return f"RECT  {x_low + move['dx_um']:g} {y_low:g} {x_high + move['dx_um']:g} {y_high:g} ;"

    moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", shifted, block.group(0))
    text = text.replace(block.group(0), moved)
    rename = faults["rename"]
    text, count = re.subn(rf"(  (?:PIN|END) ){re.escape(rename['pin'])}\n", rf"\g<1>{rename['to']}\n", text)
    if count != 2:
        sys.exit(f"{source} has no pin {rename['pin']} to rename")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {move['pin']} moved by {move['dx_um']} um, {rename['pin']} renamed {rename['to']}")


def shift_arc(text, fault):
    pin = re.search(rf'    pin\("{re.escape(fault["pin"])}"\) \{{\n.*?\n    \}}\n', text, re.S)
    if pin is None:
        sys.exit(f"no pin {fault['pin']} to plant a fault in")
    arc = re.search(rf"      timing\(\) \{{\n[^}}]*timing_type : {fault['timing_type']};.*?\n      \}}\n", pin.group(0), re.S)
    if arc is None:
        sys.exit(f"pin {fault['pin']} has no {fault['timing_type']} arc")

    def shifted(match):
        values = ",".join(f"{float(value) + fault['shift_ns']:.5f}" for value in match.group(1).split(","))
        return f'values("{values}")'

    changed = re.sub(r'values\("([^"]+)"\)', shifted, arc.group(0))
    return text.replace(pin.group(0), pin.group(0).replace(arc.group(0), changed))


def plant_liberty(views, work, fault):
    """A late and an early model of one view with one fault, and the view's name for the check."""
    sources = {side: os.path.join(views, f"backprojector_{fault['view']}_{side}.lib") for side in ("late", "early")}
    texts = {}
    for side, source in sources.items():
        with open(source) as handle:
            texts[side] = handle.read()
    if "early_from" in fault:
        # The copy keeps its own library name, since OpenSTA refuses a second library of the same name.
        texts["early"] = re.sub(r"^library \((\S+)_late\)", r"library (\1_early)", texts[fault["early_from"]], count=1)
        description = f"the early model replaced by the {fault['early_from']} one"
    else:
        texts[fault["side"]] = shift_arc(texts[fault["side"]], fault)
        description = f"{fault['timing_type']} of {fault['pin']} in the {fault['side']} model shifted by {fault['shift_ns']} ns"
    for side, text in texts.items():
        with open(os.path.join(work, f"{fault['name']}_{side}.lib"), "w") as handle:
            handle.write(text)
    with open(os.path.join(work, f"{fault['name']}.view"), "w") as handle:
        handle.write(fault["view"] + "\n")
    print(f"{fault['name']} ({fault['view']}): {description}")


def plant_sdc(source, target, fault):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(text + fault["line"] + "\n")
    print(f"{target}: added {fault['line']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", default="slow")
    args = parser.parse_args()

    with open(args.case) as handle:
        case = json.load(handle)
    os.makedirs(args.work, exist_ok=True)
    plant_lef(os.path.join(args.views, "backprojector.lef"), os.path.join(args.work, "backprojector.lef"), case["lef"])
    for fault in case["liberty"]:
        plant_liberty(args.views, args.work, fault)
    plant_sdc(os.path.join(args.views, f"backprojector_func_{args.corner}.sdc"),
              os.path.join(args.work, f"backprojector_func_{args.corner}.sdc"), case["sdc"])


if __name__ == "__main__":
    main()
