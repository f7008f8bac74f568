import re
import sys

import klayout.db as db

# Layers that differ between two GDS files of one top cell, by XOR of their
# merged shapes, for the record of a metal-only ECO.
before_path, after_path, top, properties, output_path = sys.argv[1:6]

# Layer names from the kit's KLayout layer properties
titles = {}
with open(properties) as source:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", source.read()):
        titles[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip().replace(" ", "_")
layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

store = db.DeepShapeStore()
names = {}
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        names[(info.layer, info.datatype)] = info

changed = 0
lines = ["layer datatype name before_shapes after_shapes xor_area_um2"]
for key in sorted(names):
    regions = []
    for layout in layouts:
        cell = layout.cell(top)
        if cell is None:
            sys.exit(f"no cell {top} in one of the files")
        index = layout.find_layer(names[key])
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(cell.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    counts = [region.count() for region in regions]
    if not difference.is_empty():
        changed += 1
    title = titles.get(key, "unnamed")
    lines.append(f"{key[0]} {key[1]} {title} {counts[0]} {counts[1]} {area:.4f}")
lines.append(f"layers changed: {changed} of {len(names)}")
with open(output_path, "w") as sink:
    sink.write("\n".join(lines) + "\n")
print("\n".join(lines))
