# The partition's layout inside the top's GDS, against the partition's own GDS
# Run as: klayout -zz -rd top_gds=GDS -rd partition_gds=GDS -rd top=NAME
#   -rd partition=NAME -rd out=JSON -r handoff_gds.py

import json
import sys

import pya


def summary(path, name):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"handoff_gds FAIL: {path} has no cell {name}")
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = count
    children = {}
    for instance in cell.each_inst():
        children[instance.cell.name] = children.get(instance.cell.name, 0) + instance.size()
    box = cell.bbox()
    return layout, {
        "shapes": sum(shapes.values()),
        "shapes_by_layer": shapes,
        "instances": sum(children.values()),
        "child_cells": len(children),
        "bbox_um": [round(value * layout.dbu, 4) for value in (box.left, box.bottom, box.right, box.top)],
        "dbu_um": layout.dbu,
    }


top_layout, merged = summary(top_gds, partition)
partition_layout, own = summary(partition_gds, partition)

# The partition's GDS must hold nothing beside its own tree
own_tops = [cell.name for cell in partition_layout.top_cells()]
if own_tops != [partition]:
    sys.exit(f"handoff_gds FAIL: {partition_gds} has top cells {own_tops}, not {partition} alone")

top_cell = top_layout.cell(top)
if top_cell is None:
    sys.exit(f"handoff_gds FAIL: {top_gds} has no cell {top}")
placed = sum(instance.size() for instance in top_cell.each_inst() if instance.cell.name == partition)

faults = []
if merged["shapes"] == 0 or merged["instances"] == 0:
    faults.append(f"{partition} in {top_gds} is empty ({merged['shapes']} shapes, {merged['instances']} instances)")
if placed == 0:
    faults.append(f"{top} in {top_gds} places no {partition}")
for key in ("shapes_by_layer", "instances", "child_cells", "bbox_um", "dbu_um"):
    if merged[key] != own[key]:
        faults.append(f"{partition}'s {key} in {top_gds} differs from {partition_gds}")

with open(out, "w") as stream:
    json.dump({"top_gds": top_gds, "partition_gds": partition_gds, "cell": partition, "placed_in_top": placed,
               "merged": merged, "own": own, "faults": faults}, stream, indent=1)

if faults:
    for fault in faults:
        print(f"handoff_gds FAIL: {fault}")
    sys.exit(1)
print(f"handoff_gds PASS: {partition} placed {placed} times in {top}, {merged['shapes']} shapes and "
      f"{merged['instances']} instances in its cell, the same as in its own GDS")
