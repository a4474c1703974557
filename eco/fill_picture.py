"""Draws a window of the filled GDS: the drawn wires and the fill of two metal layers, for the run records."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the kit's metals; drawing on datatype 0, fill on 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DRAWING, FILL = 0, 22
# Drawn wires in dark tones, fill in light ones of the same hue
COLOURS = [(0x1f4e9c, 0x9fc4ff), (0xa0301c, 0xffb49c)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"), required=True,
                        help="the window in um")
    parser.add_argument("--layers", nargs=2, default=["Metal2", "Metal3"])
    parser.add_argument("--size", type=int, nargs=2, default=[1200, 800])
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds)
    view.max_hier()
    layout = view.cellview(0).layout()
    view.clear_layers()
    drawn = 0
    for name, (dark, light) in zip(args.layers, COLOURS):
        for datatype, colour, pattern in ((FILL, light, 0), (DRAWING, dark, 0)):
            index = layout.find_layer(LAYERS[name], datatype)
            if index is None:
                if datatype == FILL:
                    sys.exit(f"{args.gds} has no fill on {name}")
                continue
            props = lay.LayerPropertiesNode()
            props.source = f"{LAYERS[name]}/{datatype}@1"
            props.name = f"{name} {'fill' if datatype == FILL else 'drawing'}"
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = pattern
            props.transparent = False
            view.insert_layer(view.end_layers(), props)
            drawn += 1
    if drawn < 2:
        sys.exit(f"{args.gds} has no shapes on {args.layers}")
    x1, y1, x2, y2 = args.window
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.png, args.size[0], args.size[1])
    print(f"{args.png}: {', '.join(args.layers)} in ({x1}, {y1}) to ({x2}, {y2}) um")


if __name__ == "__main__":
    main()
