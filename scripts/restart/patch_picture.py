"""The ECO database's cells, with every cell that the round added or resized in red."""

import sys

import klayout.db as db
import klayout.lay as lay

# Kind of box, fill, frame, dither pattern (0 solid), bottom to top
STYLE = [
    ("pad", 0xd8b070, 0x806020, 0),
    ("bond", 0xf0e0b0, 0x806020, 0),
    ("macro", 0x6080c0, 0x203060, 0),
    ("cell", 0xb0b0b0, 0xb0b0b0, 0),
    ("patch", 0xe00000, 0xe00000, 0),
    ("die", 0xffffff, 0x000000, 1),
]


def main(boxes_path, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("zionsville")
    layers = {kind: layout.layer(number + 1, 0) for number, (kind, _, _, _) in enumerate(STYLE)}
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            top.shapes(layers[kind]).insert(db.Box(*(int(value) for value in corners)))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (kind, fill, frame, dither) in enumerate(STYLE):
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (number + 1, index + 1)
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 800, 800)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
