#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour; drawn bottom up, supply layers above M7 left out
LAYERS = [
    ("M2", 20, 0x5080ff),
    ("M3", 30, 0x40c040),
    ("M4", 40, 0xe0a020),
    ("M5", 50, 0xc050c0),
    ("M6", 60, 0x20c0c0),
    ("M7", 70, 0xe04040),
]
OUTLINE = 100  # BOUNDARY of the cells


def main():
    parser = argparse.ArgumentParser(description="Draw the signal metal of a routed GDS as a PNG picture.")
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_file)
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name, number, colour in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    for key, value in {"background-color": "#000000", "grid-visible": "false", "text-visible": "false",
                       "ghost-cells-visible": "false", "bitmap-oversampling": "1"}.items():
        view.set_config(key, value)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    view.save_image(args.png_file, args.width, int(args.width * box.height() / box.width()))


if __name__ == "__main__":
    main()
