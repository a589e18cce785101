import collections
import klayout.db as db
import klayout.lay as lay

# placed layout picture: standard cells coloured by unit, macros, and the notch
colours = {
    "ports": 0x1f77b4, "intake_unit": 0xff7f0e, "slices": 0x2ca02c, "scheduler_unit": 0xd62728,
    "lookup_unit": 0x9467bd, "tracker_unit": 0x8c564b, "invalidate_unit": 0xe377c2, "egress_unit": 0x17becf,
    "node": 0xbcbd22, "registers": 0xbcbd22, "spares": 0x000000, "logic": 0xd0d0d0,
    "macro": 0x404040, "blockage": 0xc0c0c0, "die": 0xffffff,
}
boxes = collections.defaultdict(list)
with open(cells_file) as cells:
    for line in cells:
        unit, *corners = line.split("\t")
        boxes[unit].append([float(value) for value in corners])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
view = lay.LayoutView()
order = ["die", "blockage"] + sorted(unit for unit in boxes if unit not in ("die", "blockage", "macro")) + ["macro"]
for number, unit in enumerate(order):
    layer = layout.layer(number + 1, 0, unit)
    for x0, y0, x1, y1 in boxes.get(unit, []):
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
view.show_layout(layout, False)
for number, unit in enumerate(order):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.name = unit
    colour = colours.get(unit, 0x999999)
    properties.fill_color = colour
    properties.frame_color = colour if unit not in ("die", "macro") else 0x000000
    properties.dither_pattern = 0
    properties.width = 1 if unit in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 900, 1250)
