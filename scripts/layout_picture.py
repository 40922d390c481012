# Layout picture
# Usage: layout_picture.py GDS PNG
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 900

# Metals M3 to M7 by GDS number, with their colours. The M1 and M2 rails and
# the M8 and M9 straps would cover the whole block, so they are left out.
LAYERS = [
    ("30/0", 0x30c060),
    ("40/0", 0xe0a000),
    ("50/0", 0xe04040),
    ("60/0", 0xb040d0),
    ("70/0", 0x00a0a0),
]


def main(gds, png):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(gds, False)
    view.max_hier()

    # Draw each metal stippled in its own colour and hide every other layer
    colours = dict(LAYERS)
    view.clear_layers()
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        source = f"{node.source_layer}/{node.source_datatype}"
        node.visible = source in colours
        if node.visible:
            node.fill_color = colours[source]
            node.frame_color = colours[source]
            node.dither_pattern = 5
        view.set_layer_properties(layers, node)
        layers.next()

    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image_with_options(png, WIDTH, height, 0, 0, 0, db.DBox(), False)
    print(f"layout picture: {len(LAYERS)} layers of {gds} into {png} ({WIDTH} x {height})")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py GDS PNG")
    main(*sys.argv[1:])
