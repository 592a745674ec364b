#!/usr/bin/env python3
"""Layout picture from a GDS."""

import argparse
import os
import sys

import klayout.lay as lay


COLOURS = {
    "30": 0x3cb44b, "40": 0x4363d8, "50": 0xf58231, "60": 0xe6194b,
    "70": 0x911eb4, "80": 0x42d4f4, "90": 0xffe119,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int, default=640)
    parser.add_argument("--show", default="30 40 50 60 70 80 90",
                        help="GDS layer numbers to draw; the default is M3 and up")
    args = parser.parse_args()

    # Check the input
    if not os.path.isfile(args.gds):
        print(f"layout_picture: FAIL, {args.gds} is missing")
        return 1

    # Load the layout
    print(f"layout_picture: reading {args.gds}")
    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    view.max_hier()

    # Draw the routing layers only, one colour each, because fill and the
    # cells' own layers cover the view
    for number in args.show.split():
        entry = lay.LayerPropertiesNode()
        entry.source = f"{number}/0"
        colour = COLOURS.get(number, 0xc0c0c0)
        entry.fill_color = colour
        entry.frame_color = colour
        entry.dither_pattern = 5
        view.insert_layer(view.end_layers(), entry)

    # Write the picture
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)
    print(f"layout_picture: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
