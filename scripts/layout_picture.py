import argparse
import os

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS as a small PNG with the kit's layer colours.")
    parser.add_argument("gds")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5,TopMetal1",
                        help="layer names from the kit's properties to show")
    args = parser.parse_args()

    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(properties)
    view.min_hier_levels = 0
    view.max_hier_levels = 1

    # LAYERS
    # Only the drawn routing layers and the supply straps are shown, with the cells as boxes,
    # so that metal fill and the macros' insides don't cover the wiring.
    shown = [f"{name.strip()}.drawing" for name in args.layers.split(",")]
    for layer in view.each_layer():
        layer.visible = layer.name.split(" ")[0] in shown
    view.zoom_fit()

    cell = view.active_cellview().layout().top_cell()
    box = cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.picture, args.width, height)
    print(f"{args.picture}: {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
