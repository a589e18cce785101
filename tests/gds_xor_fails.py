#!/usr/bin/env python3
# usage: tests/gds_xor_fails.py A0_GDS [WORK_FOLDER]
import os
import re
import subprocess
import sys

import klayout.db as db

project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
original = os.path.abspath(sys.argv[1])
work = os.path.abspath(sys.argv[2] if len(sys.argv) > 2 else os.path.join(project, "build", "gds_xor_fails"))
os.makedirs(work, exist_ok=True)


def load():
    layout = db.Layout()
    layout.read(original)
    return layout, layout.top_cell()


def spare_instance(top, kind):
    for instance in top.each_inst():
        name = instance.property(1)
        if name and re.match(rf"spare_[a-z0-9]+_{kind}_0$", str(name)):
            return instance
    raise SystemExit(f"no spare {kind} in {original}")


def add_metal(layout, top):
    box = top.bbox()
    x = box.left + box.width() // 3
    y = box.bottom + box.height() // 3
    top.shapes(layout.layer(30, 0)).insert(db.Box(x, y, x + 4000, y + 96))
    top.shapes(layout.layer(25, 0)).insert(db.Box(x, y, x + 96, y + 96))


def move_spare(layout, top):
    instance = spare_instance(top, "nand2")
    instance.transform(db.Trans(db.Vector(864, 0)))


def swap_spare(layout, top):
    # another threshold of the same cell where the layout holds one, so that
    # only an implant layer differs
    instance = spare_instance(top, "aoi22")
    name = instance.cell.name
    twins = [re.sub(r"_[A-Z]+$", suffix, name) for suffix in ("_R", "_L", "_SL")]
    width = instance.cell.bbox().width()
    candidates = [layout.cell(twin) for twin in twins if twin != name and layout.cell(twin)]
    candidates += [cell for cell in layout.each_cell()
                   if cell.name != name and not cell.is_top() and cell.bbox().width() == width]
    instance.cell_index = candidates[0].cell_index()
    print(f"  {instance.property(1)}: {name} swapped for {candidates[0].name}")


def add_poly(layout, top):
    box = top.bbox()
    x = box.left + box.width() // 2
    y = box.bottom + box.height() // 2
    top.shapes(layout.layer(7, 0)).insert(db.Box(x, y, x + 64, y + 1080))


def add_unmapped_layer(layout, top):
    box = top.bbox()
    top.shapes(layout.layer(150, 0)).insert(db.Box(box.left, box.bottom, box.left + 400, box.bottom + 400))


def truncate(path):
    with open(original, "rb") as source, open(path, "wb") as copy:
        copy.write(source.read(1 << 20))


# case, edit, expected verdict, layer that must be named in the last line
cases = [
    ("unchanged", None, "PASS", None),
    ("metal_added", add_metal, "PASS", "30/0"),
    ("spare_moved", move_spare, "FAIL", None),
    ("spare_swapped", swap_spare, "FAIL", None),
    ("poly_added", add_poly, "FAIL", "7/0"),
    ("unmapped_layer", add_unmapped_layer, "FAIL", "150/0"),
    ("b0_missing", "missing", "FAIL", None),
    ("b0_truncated", truncate, "FAIL", None),
]

passed = 0
failed = 0
for name, edit, expected, layer in cases:
    copy = os.path.join(work, f"{name}.gds")
    if os.path.exists(copy):
        os.remove(copy)
    if edit is None:
        os.symlink(original, copy)
    elif edit == truncate:
        truncate(copy)
    elif edit != "missing":
        layout, top = load()
        edit(layout, top)
        layout.write(copy)
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as stream:
        status = subprocess.call([sys.executable, os.path.join(project, "scripts", "gds_xor.py"), original, copy],
                                 stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        lines = stream.read().splitlines()
    verdict = lines[-1] if lines else ""
    good = (verdict.startswith(f"gds_xor: {expected}") and (status == 0) == (expected == "PASS")
            and (layer is None or layer in verdict))
    print(f"{name}: {'as expected' if good else 'NOT as expected'}, exit {status}, {verdict}")
    if good:
        passed += 1
    else:
        failed += 1
    if edit is not None and os.path.exists(copy):
        os.remove(copy)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
