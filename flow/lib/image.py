"""Layout picture of a placed level, drawn by KLayout."""

import sys

import klayout.db as db
import klayout.lay as lay

# What is drawn, bottom first: fill colour and stipple
STYLES = {
    "outline": (0xFFFFFF, 1),
    "cells": (0x707070, 0),
    "flops": (0x50B050, 0),
    "macros": (0xD08840, 0),
    "lanes": (0x8060D0, 0),
    "keep-out": (0xFF4040, 5),
    "M8": (0x4080FF, 9),
    "M9": (0x40C0FF, 9),
    "pins": (0xFFD000, 0),
    "spares": (0xFF30FF, 0),
}


def main():
    shapes_path, image_path = sys.argv[1], sys.argv[2]

    # Read the shapes that the flow wrote from the database
    layout = db.Layout()
    top = layout.create_cell("picture")
    layers = {name: layout.layer(db.LayerInfo(number, 0, name)) for number, name in enumerate(STYLES)}
    counts = dict.fromkeys(STYLES, 0)
    with open(shapes_path) as shapes:
        for line in shapes:
            kind, *values = line.split()
            if kind == "dbu":
                layout.dbu = 1.0 / int(values[0])
                continue
            top.shapes(layers[kind]).insert(db.Box(*map(int, values)))
            counts[kind] += 1
    print("Shapes: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for number, (name, (colour, stipple)) in enumerate(STYLES.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = stipple
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    view.save_image(image_path, 1000, 1500)
    print(f"Wrote {image_path}")


if __name__ == "__main__":
    main()
