#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers that a metal-only revision may change, as numbered in the kit's
# layer map (platforms/asap7/KLayout/asap7.lyt), every datatype
METAL_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIA_LAYERS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}

# V0 (18) is left out on purpose. It joins M1 to the local interconnect
# (LIG, LISD) inside the cells, below the lowest routing layer, so a change
# on it is a change of a cell.


def fail(message):
    print(f"gds_xor: FAIL, {message}")
    sys.exit(1)


def kit_layers(kit_folder):
    technology = os.path.join(kit_folder, "asap7.lyt")
    properties = os.path.join(kit_folder, "asap7.lyp")
    for path in (technology, properties):
        if not os.path.isfile(path):
            fail(f"kit layer file {path} not found")

    # the script's metal and via numbers must agree with the kit's own map
    kit_map = {}
    names = {}
    for element in ElementTree.parse(technology).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([A-Z0-9._]+) : (\d+)/(\d+)'", element.text or ""):
            kit_map.setdefault(name, int(layer))
            names[(int(layer), int(datatype))] = name
    for number, name in {**METAL_LAYERS, **VIA_LAYERS}.items():
        if kit_map.get(name) != number:
            fail(f"{name} is layer {kit_map.get(name)} in {technology}, not {number}")

    for element in ElementTree.parse(properties).getroot().iter("properties"):
        source = element.findtext("source") or ""
        label = element.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        if match and re.match(r"\d+\s*/\s*\d+\s+\S", label):
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(label.split()[3:])
    return names


def read_layout(path, revision):
    if not os.path.isfile(path):
        fail(f"{revision} GDS {path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{revision} GDS {path} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{revision} GDS {path} has {len(tops)} top cells, not 1")
    if tops[0].bbox().empty():
        fail(f"{revision} GDS {path} has an empty top cell")
    return layout, tops[0]


def flat_texts(layout, top, layer):
    texts = collections.Counter()
    if layer is None:
        return texts
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def main():
    parser = argparse.ArgumentParser(description="XOR of revision B0's GDS against A0's, layer by layer")
    parser.add_argument("a0_gds")
    parser.add_argument("b0_gds")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "KLayout"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    names = kit_layers(arguments.kit)
    a0_layout, a0_top = read_layout(arguments.a0_gds, "A0")
    b0_layout, b0_top = read_layout(arguments.b0_gds, "B0")
    if a0_layout.dbu != b0_layout.dbu:
        fail(f"database units differ (A0 {a0_layout.dbu} um, B0 {b0_layout.dbu} um)")
    if a0_top.name != b0_top.name:
        fail(f"top cells differ (A0 {a0_top.name}, B0 {b0_top.name})")

    a0_layers = {(info.layer, info.datatype): index for index, info in
                 ((index, a0_layout.get_info(index)) for index in a0_layout.layer_indexes())}
    b0_layers = {(info.layer, info.datatype): index for index, info in
                 ((index, b0_layout.get_info(index)) for index in b0_layout.layer_indexes())}

    # deep mode keeps the cell hierarchy while computing, but every count
    # is of the flattened top cell, so a moved or swapped instance shows
    store = db.DeepShapeStore()
    store.threads = arguments.threads

    rows = []
    extents = []
    for key in sorted(set(a0_layers) | set(b0_layers)):
        number, datatype = key
        if number in METAL_LAYERS:
            kind = "metal"
        elif number in VIA_LAYERS:
            kind = "via"
        else:
            kind = "base"
        a0_index = a0_layers.get(key)
        b0_index = b0_layers.get(key)
        a0_region = db.Region(a0_top.begin_shapes_rec(a0_index), store) if a0_index is not None else db.Region()
        b0_region = db.Region(b0_top.begin_shapes_rec(b0_index), store) if b0_index is not None else db.Region()
        xor_region = a0_region ^ b0_region
        xor_count = xor_region.count()
        extent = xor_region.bbox().to_dtype(a0_layout.dbu)
        a0_texts = flat_texts(a0_layout, a0_top, a0_index)
        b0_texts = flat_texts(b0_layout, b0_top, b0_index)
        text_count = sum(((a0_texts - b0_texts) + (b0_texts - a0_texts)).values())
        if xor_count + text_count == 0:
            result = "same"
        elif kind == "base":
            result = "FAIL"
        else:
            result = "changed"
        rows.append((f"{number}/{datatype}", names.get(key, "unnamed"), kind, a0_region.count(), b0_region.count(),
                     sum(a0_texts.values()), sum(b0_texts.values()), xor_count, text_count, result))
        if xor_count:
            extents.append(f"{number}/{datatype}: {xor_count} polygons within ({extent.left:.3f}, {extent.bottom:.3f})"
                           f" to ({extent.right:.3f}, {extent.top:.3f}) um")

    header = ("layer", "name", "kind", "A0 shapes", "B0 shapes", "A0 texts", "B0 texts",
              "xor polygons", "text diffs", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]

    lines += extents

    failed = [row for row in rows if row[-1] == "FAIL"]
    changed = [row for row in rows if row[-1] == "changed"]
    if not rows:
        lines.append("gds_xor: FAIL, no layer read")
    elif failed:
        lines.append("gds_xor: FAIL, differences outside metal and via on "
                     + ", ".join(f"{row[0]} ({row[1]})" for row in failed))
    elif changed:
        lines.append(f"gds_xor: PASS, {len(rows)} layers compared, differences on metal and via only: "
                     + ", ".join(f"{row[0]} ({row[1]})" for row in changed))
    else:
        lines.append(f"gds_xor: PASS, {len(rows)} layers compared, no difference")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
