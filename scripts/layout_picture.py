#!/usr/bin/env python3
"""Renders a GDS (by default the routed tile, 6_final.gds) to a PNG with the kit's layer colours."""
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/mhv_tile/results/asap7/mhv_tile/base/6_final.gds")
    parser.add_argument("--layers", default="/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp")
    parser.add_argument("--out", default="runs/tile_final_1.png")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--show", default="M1,M2,M3,M4,M5,M6", help="comma-separated layers drawn")
    args = parser.parse_args()

    for path in (args.gds, args.layers):
        if not Path(path).is_file():
            sys.exit(f"layout_picture: missing {path}")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # The kit's names read "19 / 0 M1 drawing", so the layer is the fourth word. Only the
    # drawing purpose of the named layers is shown, since the well and select layers cover
    # the whole core.
    shown = {name.strip() for name in args.show.split(",") if name.strip()}
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        words = props.name.split()
        props.visible = len(words) > 4 and words[3] in shown and words[4] == "drawing"
        view.set_layer_properties(layer, props)
        layer.next()
    view.set_config("text-visible", "false")

    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out} ({args.width} x {height}) from {args.gds}")


if __name__ == "__main__":
    main()
