#!/usr/bin/env python3
# usage: scripts/spare_map_image.py SPARE_MAP_TSV OUTLINE_TSV IMAGE_PNG
import csv
import sys

import klayout.db as db
import klayout.lay as lay

map_file, outline_file, image_file = sys.argv[1:4]

with open(map_file) as stream:
    spares = {row["instance"]: row for row in csv.DictReader((line for line in stream if not line.startswith("#")),
                                                            delimiter="\t")}
with open(outline_file) as stream:
    outline = [line.rstrip("\n").split("\t") for line in stream]
if not spares or not any(fields[0] == "die" for fields in outline):
    raise SystemExit(f"spare map picture: no spare cells in {map_file} or no die in {outline_file}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
blockage_layer = layout.layer(3, 0)
used_layer = layout.layer(4, 0)
label_layer = layout.layer(5, 0)

# clusters take eight colours in turn
clusters = sorted({row["cluster"] for row in spares.values()})
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf]
cluster_layers = {cluster: layout.layer(10 + index, 0) for index, cluster in enumerate(clusters)}
centres = {}

for fields in outline:
    if fields[0] == "die":
        values = [float(value) for value in fields[1:]]
        points = [db.DPoint(values[index], values[index + 1]) for index in range(0, len(values), 2)]
        top.shapes(die_layer).insert(db.DPolygon(points))
    elif fields[0] == "macro":
        top.shapes(macro_layer).insert(db.DBox(*[float(value) for value in fields[1:5]]))
    elif fields[0] == "blockage":
        top.shapes(blockage_layer).insert(db.DBox(*[float(value) for value in fields[1:5]]))
    elif fields[0] == "cell" and fields[1] in spares:
        row = spares[fields[1]]
        box = db.DBox(*[float(value) for value in fields[2:6]])
        top.shapes(cluster_layers[row["cluster"]]).insert(box)
        centres.setdefault(row["cluster"], []).append(box.center())
        if row["b0"] == "used":
            top.shapes(used_layer).insert(box.enlarged(1.5, 1.5))

used = [row for row in spares.values() if row["b0"] == "used"]
if all(row["b0"] == "-" for row in spares.values()):
    title = "spare cells of A0, B0 not built"
else:
    gates = sum(row["kind"] == "gate" for row in used)
    flops = sum(row["kind"] == "flop" for row in used)
    title = (f"spare cells, {gates} gate{'' if gates == 1 else 's'} and "
             f"{flops} flop{'' if flops == 1 else 's'} used in B0 (framed)")
die = top.dbbox(die_layer)
top.shapes(label_layer).insert(db.DText(title, db.DTrans(db.DVector(die.left, die.top + 4.0))))

for cluster, points in centres.items():
    x = sum(point.x for point in points) / len(points)
    y = max(point.y for point in points) + 2.0
    top.shapes(label_layer).insert(db.DText(cluster, db.DTrans(db.DVector(x, y))))

view = lay.LayoutView()
view.show_layout(layout, False)


def show(layer, colour, frame=None, fill=True, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(die_layer, 0xffffff, 0x000000, width=2)
show(blockage_layer, 0xe8e8e8, 0xb0b0b0)
show(macro_layer, 0xc8c8c8, 0x808080)
for index, cluster in enumerate(clusters):
    show(cluster_layers[cluster], palette[index % len(palette)])
show(used_layer, 0x000000, 0x000000, fill=False, width=3)
show(label_layer, 0x000000)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "2.5")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 900, 1250)
print(f"spare map picture: {len(spares)} cells in {len(clusters)} clusters, {len(used)} used in B0, {image_file}")
