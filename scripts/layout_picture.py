"""Picture of a routed layout, drawn by KLayout from the DEF and LEFs.

The metal of cells and macros comes from their LEFs and the wiring from the
DEF, so the picture needs no GDS and shows the SRAMs, whose GDS is empty in
this kit.
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom first, with their colours
LAYER_COLOURS = [
    ("M1", 0x4a6fa5),
    ("M2", 0x2e86ab),
    ("M3", 0x5fad56),
    ("M4", 0xf2c14e),
    ("M5", 0xf78154),
    ("M6", 0xb4436c),
    ("M7", 0x7d5ba6),
    ("M8", 0x9e9e9e),
    ("M9", 0x616161),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=960)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_placement_blockages = False

    view = lay.LayoutView()
    index = view.load_layout(args.def_file, options, True)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    layout = view.cellview(index).layout()
    if layout.top_cell() is None:
        sys.exit(f"layout_picture: nothing read from {args.def_file}")

    view.clear_layers()
    drawn = 0
    for name, colour in LAYER_COLOURS:
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.name != name:
                continue
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@{index + 1}"
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 2
            view.insert_layer(view.end_layers(), props)
            drawn += 1
    if drawn == 0:
        sys.exit("layout_picture: no metal layer in the DEF")

    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    # The background comes out black whatever the configuration says, and
    # no layer is drawn in black, so black pixels are turned white.
    pixels = view.get_pixels(args.width, height)
    for y in range(height):
        for x in range(args.width):
            if pixels.pixel(x, y) & 0xFFFFFF == 0:
                pixels.set_pixel(x, y, 0xFFFFFFFF)
    pixels.write_png(args.out)
    print(f"layout_picture: {args.out}, {args.width} x {height}, {drawn} layers")


if __name__ == "__main__":
    main()
