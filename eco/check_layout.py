# Streamed layout check

import collections
import re
import sys

import klayout.db as kdb


def top_content(path, layer_names):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layer_names.get((info.layer, info.datatype), str(info))
        for shape in top.shapes(index).each():
            shapes[name][str(shape)] += 1
    instances = collections.defaultdict(collections.Counter)
    for instance in top.each_inst():
        instances[instance.cell.name][str(instance.cplx_trans)] += instance.size()
    return top.name, shapes, instances


def changes(before, after):
    rows = []
    for name in sorted(set(before) | set(after)):
        removed = sum((before[name] - after[name]).values())
        added = sum((after[name] - before[name]).values())
        if removed or added:
            rows.append((name, removed, added))
    return rows


input_gds, result_gds, tech_file = sys.argv[1:4]
census_file = sys.argv[4] if len(sys.argv) > 4 else None

# Name the layers after the technology's layer map
with open(tech_file) as file:
    text = file.read()
layer_names = {}
for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text):
    layer_names[(int(layer), int(datatype))] = name

print(f"Layout: reading {input_gds} and {result_gds}", flush=True)
_, shapes_before, instances_before = top_content(input_gds, layer_names)
design, shapes_after, instances_after = top_content(result_gds, layer_names)

# Report the top cell's shapes and via instances that changed
rows = changes(shapes_before, shapes_after) + changes(instances_before, instances_after)
if rows:
    print(f"{'Layer or via':32} {'Removed':>8} {'Added':>8}")
    for name, removed, added in rows:
        print(f"{name:32} {removed:8d} {added:8d}")
else:
    print("Layout: the top cells hold the same shapes and instances")

if census_file is None:
    sys.exit(0)

# Hold the result's vias and cells to the database's census. A DEF that the layout reader
# takes without its LEF vias streams with no signal vias, so this catches a wrong LEF path.
faults = []
expected = {}
with open(census_file) as file:
    for line in file:
        kind, *fields = line.split()
        if kind == "via":
            expected["VIA_" + fields[0]] = int(fields[1])
        elif kind == "cells":
            instance_count = int(fields[0])
streamed = {name: sum(counter.values()) for name, counter in instances_after.items()
            if name.startswith("VIA_")}
for name in sorted(set(expected) | set(streamed)):
    if expected.get(name, 0) != streamed.get(name, 0):
        faults.append(f"{name}: {streamed.get(name, 0)} in the layout, {expected.get(name, 0)} in the database")
cells = sum(sum(counter.values()) for name, counter in instances_after.items()
            if not name.startswith("VIA_"))
if cells != instance_count:
    faults.append(f"{cells} cell instances in the layout, {instance_count} in the database")
print(f"Layout: {sum(streamed.values())} vias of {len(streamed)} kinds and {cells} cells in {design}")

for fault in faults:
    print(f"FAIL: {fault}")
if faults:
    sys.exit(1)
print("Layout: pass")
