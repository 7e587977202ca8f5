#!/usr/bin/env python3
# ==============================================================================
# picture.py : placement and grid pictures of a DEF
# ==============================================================================
# Usage: python3 picture.py DEF PREFIX LEF... (Python with the klayout module)

import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan  # noqa: E402

WIDTH = 1600

# name, fill colour, frame colour, dither pattern
KINDS = {
    "slice":  (0x2a3f5f, 0x6f8fbf, 1),
    "sram":   (0x8f6a20, 0xd9a441, 1),
    "cell":   (0x3c9a5a, 0x3c9a5a, 0),
    "pin":    (0xe04040, 0xe04040, 0),
    "M6":     (0x7a5cc0, 0x7a5cc0, 0),
    "M8":     (0x3070d0, 0x3070d0, 1),
    "M9":     (0x30a0a0, 0x30a0a0, 0),
    "M7":     (0xd03030, 0xd03030, 0),
    "wires":  (0x303030, 0x303030, 0),
}
VIEWS = {
    "placement": ("slice", "sram", "cell", "pin"),
    "grid": ("slice", "sram", "M6", "M8", "M9", "M7"),
    "grid_detail": ("slice", "M6", "M7", "M8"),
}
# A routed DEF adds a view of its signal wires.
ROUTED_VIEWS = {
    "routing": ("slice", "sram", "wires"),
}
WIRE_SUFFIX = ".WIRE"

# The detail view shows 24 x 16 um around the south-west corner of the
# north-east slice, where its M6 pins, the top's M8 straps and the M7 stack
# columns meet.
DETAIL = (-8.0, -8.0, 16.0, 8.0)


def read(def_file, lefs, wires):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    # Signal wires are read apart, on a datatype of their own, since their
    # vias would otherwise land on the supply straps' layers.
    config.produce_regular_routing = wires
    config.produce_special_routing = not wires
    config.routing_suffix = WIRE_SUFFIX
    config.routing_datatype = 100
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def kind_of(cell_name):
    if cell_name == "vba_slice":
        return "slice"
    if cell_name.startswith("fakeram"):
        return "sram"
    if cell_name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA_")):
        return None
    return "cell"


def picture(source, wired, def_file, lefs):
    top = source.top_cell()
    result = db.Layout()
    result.dbu = source.dbu
    cell = result.create_cell("picture")
    layers = {name: result.layer(index + 1, 0) for index, name in enumerate(KINDS)}

    # Instance outlines come from the DEF and LEF text, since the LEF reader
    # gives standard cells no shapes.
    problems = []
    design = check_floorplan.read_def(def_file)
    check_floorplan.place_boxes(design, check_floorplan.read_lefs(lefs, problems), problems)
    for component in design.components.values():
        kind = kind_of(component.master)
        if kind and component.box:
            x1, y1, x2, y2 = (round(value / design.dbu / source.dbu) for value in component.box)
            cell.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

    # Port pins come from the top cell alone; supply metal also from inside
    # the macros, so the slices' M6 pins show.
    routed = False
    for info in wired.layer_infos():
        if (info.name or "").endswith(WIRE_SUFFIX):
            for shape in wired.top_cell().shapes(wired.layer(info)).each():
                cell.shapes(layers["wires"]).insert(shape.bbox())
                routed = True

    for info in source.layer_infos():
        name = info.name or ""
        index = source.layer(info)
        if name.endswith(".PIN") and not name.startswith(("M6", "M7", "M8", "M9")):
            for shape in top.shapes(index).each():
                cell.shapes(layers["pin"]).insert(shape.bbox())
            continue
        metal = name.split(".")[0]
        if metal not in ("M6", "M7", "M8", "M9") or name not in (metal, metal + ".PIN"):
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            cell.shapes(layers[metal]).insert(iterator.shape().bbox().transformed(iterator.trans()))
            iterator.next()
    return result, design, routed


def slice_corner(design):
    """Lower left corner (um) of u_slice_3, or None."""
    component = design.components.get("u_slice_3")
    if component is None or component.box is None:
        return None
    return (component.box[0] / design.dbu, component.box[1] / design.dbu)


def main():
    def_file, prefix, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    layout, design, routed = picture(read(def_file, lefs, False), read(def_file, lefs, True), def_file, lefs)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (fill, frame, dither) in KINDS.items():
        properties = lay.LayerProperties()
        properties.source = "%d/0" % (list(KINDS).index(name) + 1)
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    corner = slice_corner(design)
    die = design.die
    height = round(WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
    views = dict(VIEWS, **(ROUTED_VIEWS if routed else {}))
    for view_name, shown in views.items():
        if view_name == "grid_detail" and corner:
            view.zoom_box(db.DBox(corner[0] + DETAIL[0], corner[1] + DETAIL[1],
                                  corner[0] + DETAIL[2], corner[1] + DETAIL[3]))
        else:
            view.zoom_fit()
        iterator = view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current()
            properties.visible = properties.name in shown
            view.set_layer_properties(iterator, properties)
            iterator.next()
        view.save_image("%s.%s.png" % (prefix, view_name), WIDTH, height)


if __name__ == "__main__":
    main()
