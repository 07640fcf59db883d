"""Check the cell hierarchy of the merged top GDS: each partition is one cell,
placed by reference the expected number of times, with the content of that
partition's own GDS."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="merged top GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--partition", action="append", default=[], help="NAME=COUNT=GDS of a partition")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
lines = []
failed = False


def report(verdict, text):
    global failed
    failed |= verdict == "FAIL"
    lines.append(f"{verdict} gds {text}")


def content(cell_layout, cell):
    """Instances and shapes of a cell, by child cell name and layer."""
    children = {}
    for instance in cell.each_inst():
        name = cell_layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    shapes = {}
    for index in cell_layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = cell_layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return children, shapes


if top is None:
    report("FAIL", f"no cell {args.top} in {args.gds}")
else:
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed.setdefault(name, []).append(instance)
    lines.append(f"note: {args.top} in {args.gds} holds {sum(len(v) for v in placed.values())} instance arrays "
                 f"of {len(placed)} cells, {top.child_cells()} child cells")
    for entry in args.partition:
        name, count, own_gds = entry.split("=", 2)
        instances = placed.get(name, [])
        for instance in instances:
            trans = instance.dcplx_trans
            lines.append(f"note: {name} at ({trans.disp.x:.3f}, {trans.disp.y:.3f}) um, rotation {trans.angle:.0f}, "
                         f"{'mirrored' if trans.is_mirror() else 'not mirrored'}")
        if len(instances) != int(count):
            report("FAIL", f"{name}: {len(instances)} references in {args.top}, {count} expected")
        else:
            report("PASS", f"{name}: {count} references in {args.top} to the one cell {name}")
        cell = layout.cell(name)
        own = db.Layout()
        own.read(own_gds)
        own_top = own.cell(name)
        if cell is None or own_top is None:
            report("FAIL", f"{name}: cell missing in {args.gds if cell is None else own_gds}")
            continue
        merged_children, merged_shapes = content(layout, cell)
        own_children, own_shapes = content(own, own_top)
        if not merged_children and not merged_shapes:
            report("FAIL", f"{name}: the cell is empty")
        elif merged_children != own_children or merged_shapes != own_shapes:
            report("FAIL", f"{name}: the cell differs from {own_gds} "
                           f"({sum(merged_children.values())} against {sum(own_children.values())} instances)")
        else:
            report("PASS", f"{name}: the cell holds the {sum(own_children.values())} instances and "
                           f"{sum(own_shapes.values())} shapes of {own_gds}")
        bbox = cell.dbbox()
        lines.append(f"note: {name} cell box {bbox.width():.3f} x {bbox.height():.3f} um")

with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
