#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets.

Reads the layout report that flow/check_place.tcl writes (build/flow/reports/layout.json) and exits
non-zero on any miss, or when a section is missing or unreadable.
"""
import json
import re
import sys

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
HALO_UM = 10.0
CHANNELS = 4
CHAINS = 16
ROUTING = "Metal1-Metal5"
SUPPLY_LAYER = "TopMetal1"
SECTIONS = ("floorplan", "outline", "macros", "keepouts", "pins", "chains", "routing")

# Bank index: (column, place from the north, orientation)
MACRO_SLOTS = {
    3: ("west", 0, "R0"), 2: ("west", 1, "MX"), 1: ("west", 2, "R0"), 0: ("west", 3, "MX"),
    7: ("east", 0, "MY"), 6: ("east", 1, "R180"), 5: ("east", 2, "MY"), 4: ("east", 3, "R180"),
}
BANK = re.compile(r"(?:g_bank\\?\[|u_bank_)([0-7])")

SAMPLE_ORDER = (["s_axis_tvalid", "s_axis_tready", "s_axis_tlast"]
                + [f"s_axis_tuser[{i}]" for i in range(2)] + [f"s_axis_tdata[{i}]" for i in range(64)])
SLICE_ORDER = [f"m_axis_tdata[{i}]" for i in range(128)] + ["m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]
WEST = re.compile(r"^(clk|rst_n|lite_clk|lite_rst_n|s_axil_.*|irq|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def check_floorplan(layout):
    floorplan = layout["floorplan"]
    utilization = floorplan["utilization"]
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan is {utilization:.1%}, target {UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE:.0%}")


def check_outline(layout):
    x0, y0, x1, y1 = layout["outline"]["die"]
    width, height = x1 - x0, y1 - y0
    check(width > height, f"the long edge is not south: die {width:.2f} x {height:.2f} um")
    check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE, f"die aspect {width / height:.4f} is not 3:2")


def check_macros(layout):
    macros = layout["macros"]
    check(len(macros) == len(MACRO_SLOTS), f"{len(macros)} macros, expected {len(MACRO_SLOTS)}")
    x0, _, x1, _ = layout["outline"]["core"]
    middle = (x0 + x1) / 2
    columns = {"west": [], "east": []}
    for macro in macros:
        found = BANK.search(macro["name"])
        if not found:
            failures.append(f"macro {macro['name']} has no bank index")
            continue
        bank = int(found.group(1))
        column, _, orient = MACRO_SLOTS[bank]
        side = "west" if macro["box"][2] < middle else "east"
        check(side == column, f"bank {bank} stands in the {side} column, expected {column}")
        check(macro["orient"] == orient, f"bank {bank} is {macro['orient']}, expected {orient}")
        columns[side].append((-macro["box"][3], bank))
    for column, stack in columns.items():
        order = [bank for _, bank in sorted(stack)]
        expected = [bank for bank, slot in sorted(MACRO_SLOTS.items(), key=lambda item: item[1][1]) if slot[0] == column]
        check(order == expected, f"{column} column from the north is {order}, expected {expected}")


def check_keepouts(layout):
    rows = layout["keepouts"]["rows"]
    blockages = layout["keepouts"]["blockages"]
    check(len(rows) > 0, "no rows")
    for macro in layout["macros"]:
        check(macro["halo"] >= HALO_UM, f"macro {macro['name']} has a halo of {macro['halo']} um, expected {HALO_UM}")
        keepout = grow(macro["box"], HALO_UM - 0.01)
        inside = [row for row in rows if overlaps(row, keepout)]
        check(not inside, f"{len(inside)} rows lie under macro {macro['name']} or within its keep-out")
    soft = [blockage for blockage in blockages if blockage["soft"]]
    check(len(soft) >= CHANNELS, f"{len(soft)} soft blockages, expected one over each of the {CHANNELS} channels")


def check_pins(layout):
    x0, y0, x1, y1 = layout["outline"]["die"]
    width = x1 - x0
    supplies = [pin for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND")]
    pins = {pin["name"]: pin for pin in layout["pins"] if pin not in supplies}
    check(sorted(pin["name"] for pin in supplies) == ["VDD", "VSS"], "the supply pins are not VDD and VSS")
    for pin in supplies:
        check(pin["layer"] == SUPPLY_LAYER, f"supply pin {pin['name']} is on {pin['layer']}, expected {SUPPLY_LAYER}")
    lowest_macro = min((macro["box"][1] for macro in layout["macros"]), default=y1)
    south = sorted((pin["box"][0], name) for name, pin in pins.items() if pin["box"][1] <= y0 + 0.01)
    south_names = [name for _, name in south]
    check(south_names == SAMPLE_ORDER + SLICE_ORDER, "south pins are not the two streams in the line hub's order")
    for group, target in ((SAMPLE_ORDER, 1 / 3), (SLICE_ORDER, 2 / 3)):
        centers = [(pins[name]["box"][0] + pins[name]["box"][2]) / 2 for name in group if name in pins]
        if centers:
            center = sum(centers) / len(centers)
            check(abs(center / width - target) < 0.05, f"{group[0]} group centred at {center / width:.2f} of the width, expected {target:.2f}")
    for name, pin in pins.items():
        if WEST.match(name):
            check(pin["box"][0] <= x0 + 0.01, f"pin {name} is not on the west edge")
            check(pin["box"][3] <= lowest_macro, f"pin {name} is not below the west column")
        elif name not in SAMPLE_ORDER and name not in SLICE_ORDER:
            failures.append(f"pin {name} has no edge assigned")


def check_chains(layout):
    chains = layout["chains"]
    entries = chains["list"]
    check(len(entries) == CHAINS, f"{len(entries)} scan chains, expected {CHAINS}")
    for entry in entries:
        index = entry["chain"]
        clocks = entry["clocks"]
        expected = "lite_clk" if index == CHAINS - 1 else "clk"
        check(list(clocks) == [expected], f"scan chain {index} holds flops of {sorted(clocks)}, expected {expected} only")
        check(entry["length"] > 0, f"scan chain {index} is empty")
        check(entry["scan_out"] == f"scan_out[{index}]", f"scan chain {index} ends at '{entry['scan_out']}'")
        check(chains["sync_pattern"] not in entry["last"], f"scan chain {index} ends on synchronizer flop {entry['last']}")
    check(chains["on_chains"] == chains["flops"], f"{chains['on_chains']} of {chains['flops']} scan flops are on chains")


def check_routing(layout):
    routing = layout["routing"]
    check(routing["setting"] == ROUTING, f"the flow routes signals on {routing['setting']}, expected {ROUTING}")
    layers = f"{routing['min_layer']}-{routing['max_layer']}"
    check(layers == ROUTING, f"the database routes signals on {layers}, expected {ROUTING}")


def main():
    path = sys.argv[1]
    try:
        with open(path) as handle:
            layout = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FLOORPLAN CHECK FAILED: {path} could not be read: {error}")
        return 1
    for section in SECTIONS:
        if section not in layout:
            failures.append(f"section '{section}' is missing from {path}")
            continue
        try:
            globals()[f"check_{section}"](layout)
        except (KeyError, TypeError, ValueError, IndexError) as error:
            failures.append(f"section '{section}' could not be read: {error!r}")
    for message in failures:
        print(f"FLOORPLAN CHECK FAILED: {message}")
    if failures:
        print(f"{len(failures)} floorplan checks failed")
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
