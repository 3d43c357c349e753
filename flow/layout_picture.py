# Layout picture of the final GDS
#
# Draws the routing layers of the block's GDS with KLayout, met1 to met5, so
# that the picture shows the routed wire, the power straps and the macros'
# own metal.  Run by `make layout-picture`; the README's picture is its output
# on the final GDS of the run named in its caption.

import os
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer and datatype of the sky130 drawing layers, with a colour and a
# dither pattern each (KLayout's pattern numbers: 0 solid, 1 hollow, 2 to 5
# sparse dots and hatching)
LAYERS = [
    ("met1", 68, 20, 0xb8c8f0, 0),
    ("met2", 69, 20, 0xd03070, 0),
    ("met3", 70, 20, 0x20a040, 0),
    ("met4", 71, 20, 0xe08a00, 0),
    ("met5", 72, 20, 0x404040, 1),
]


def fail(message):
    print(f"layout picture: {message}")
    print("LAYOUT PICTURE FAIL")
    sys.exit(1)


def main():
    gds = os.environ.get("PICTURE_GDS", "")
    out = os.environ.get("PICTURE_OUT", "")
    width = int(os.environ.get("PICTURE_WIDTH", "960"))
    if not os.path.isfile(gds):
        fail(f"missing GDS '{gds}'")
    if not out:
        fail("no PICTURE_OUT")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        fail(f"no top cell in {gds}")
    view.max_hier()

    # Only the layers above, upper metal drawn last
    view.clear_layers()
    found = []
    for name, number, datatype, colour, dither in LAYERS:
        if layout.find_layer(number, datatype) is None:
            fail(f"layer {name} ({number}/{datatype}) not in {gds}")
        props = lay.LayerProperties()
        props.source = f"{number}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
        found.append(name)

    box = top.dbbox()
    if box.empty():
        fail(f"top cell {top.name} is empty")
    view.zoom_box(box)
    height = int(round(width * box.height() / box.width()))
    view.save_image_with_options(out, width, height, 0, 3, 0, db.DBox(), False)
    print(f"Picture: {out} ({width} x {height}) of {top.name} in {gds}, "
          f"{box.width():.1f} x {box.height():.1f} um, layers {', '.join(found)}")


main()
