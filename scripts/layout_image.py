#!/usr/bin/env python3
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

# drawing order: class, fill colour, frame colour, dither pattern
CLASSES = [
    ("die", 0xffffff, 0x404040, 1),
    ("cells", 0xc8c8c8, 0x909090, 0),
    ("taps", 0x606060, 0x606060, 0),
    ("flops", 0xe09040, 0xb06020, 0),
    ("macros", 0x4070d0, 0x203880, 0),
    ("keepout", 0xe04040, 0xe04040, 2),
    ("pins", 0xf0b000, 0xf0b000, 0),
]


def lef_files(platform):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(platform, "lef", "fakeram7_256x32.lef"))
    return lefs


def cell_class(name):
    if name.startswith("fakeram"):
        return "macros"
    if name.startswith("TAPCELL"):
        return "taps"
    if name.startswith(("SDF", "DFF", "DLL")):
        return "flops"
    return "cells"


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a PNG picture.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files(args.platform)
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    # Flat picture layout, one layer for each class
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("picture")
    layers = {name: picture.layer(index, 0) for index, (name, *_) in enumerate(CLASSES)}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("FILLER", "DECAP")):
            continue
        canvas.shapes(layers[cell_class(name)]).insert(instance.bbox())
    for info in source.layer_infos():
        index = source.layer(info)
        if info.name == "PLACEMENT_BLK":
            canvas.shapes(layers["keepout"]).insert(top.shapes(index))
        elif info.name in ("M4.PIN", "M5.PIN"):
            canvas.shapes(layers["pins"]).insert(top.shapes(index))
    canvas.shapes(layers["die"]).insert(top.bbox())

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (name, fill, frame, dither) in enumerate(CLASSES):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.transparent = name in ("straps", "keepout")
        view.insert_layer(view.end_layers(), node)
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "bitmap-oversampling": "2"}.items():
        view.set_config(key, value)
    view.max_hier()
    view.zoom_fit()
    box = picture.top_cell().dbbox()
    view.save_image(args.png_file, args.width, int(args.width * box.height() / box.width()))


if __name__ == "__main__":
    main()
