"""Copy of a partition's abstract LEF whose obstructions near the outline follow its own metal."""
import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the partition's abstract")
parser.add_argument("--gds", required=True, help="the partition's GDS")
parser.add_argument("--out", required=True)
parser.add_argument("--band", type=float, default=1.0, help="um from the outline where the metal is traced")
parser.add_argument("--layers", default="M4=40/0:0,M5=50/0:0,M6=60/0:0,V4=45/0:0,V5=55/0:0",
                    help="LEF layer=GDS layer:um kept from the partition's metal and vias")
args = parser.parse_args()

text = open(args.lef).read()
dbu = 1000

def to_box(values):
    x1, y1, x2, y2 = (round(float(value) * dbu) for value in values)
    return db.Box(x1, y1, x2, y2)

name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
outline = db.Box(0, 0, round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
band = round(args.band * dbu)
inner = outline.enlarged(-band, -band)

# PIN SHAPES
pins = {}
signal_pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    layer = None
    signal = not re.search(r"USE (POWER|GROUND)", pin.group(2))
    for line in pin.group(2).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", line)
        if match and layer:
            pins.setdefault(layer, db.Region()).insert(to_box(match.groups()))
            if signal:
                signal_pins.setdefault(pin.group(1), {}).setdefault(layer, db.Region()).insert(to_box(match.groups()))

# PARTITION METAL
# Within the band along the outline, a traced layer is obstructed only where
# the partition has metal other than its pins, grown by a spacing; further
# in it stays obstructed as the abstract has it.
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(name)
if top is None:
    raise SystemExit(f"pin access: no cell {name} in {args.gds}")
scale = layout.dbu * dbu
traced = {}
extensions = {}
for entry in args.layers.split(","):
    layer, source = entry.split("=")
    source, spacing = source.split(":")
    number, datatype = (int(value) for value in source.split("/"))
    index = layout.find_layer(number, datatype)
    metal = db.Region()
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index)).transformed(db.ICplxTrans(scale))
    metal = (metal & db.Region(outline.enlarged(band, band)) - db.Region(inner)).merged()

    # Metal that touches a signal pin is that pin's own net: it joins the pin,
    # so that the top's wire may end on it and no other net comes near it.
    for name, shapes in signal_pins.items():
        if layer not in shapes:
            continue
        own = metal.interacting(shapes[layer]) - shapes[layer]
        if not own.is_empty():
            extensions.setdefault(name, []).append((layer, own))
            metal = metal - own
    metal = (metal - pins.get(layer, db.Region())).merged()
    grown = metal.sized(round(float(spacing) * dbu))
    # The pins themselves stay open: the partition already keeps its metal
    # legal against them, and the top's wire into a pin lies on the pin.
    traced[layer] = ((grown & db.Region(outline.enlarged(band, band))) - pins.get(layer, db.Region())) \
        + db.Region(inner)

# OBSTRUCTIONS
obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
regions = {}
order = []
layer = None
for line in obs.group(1).splitlines():
    match = re.match(r"\s*LAYER (\S+) ;", line)
    if match:
        layer = match.group(1)
        if layer not in regions:
            regions[layer] = db.Region()
            order.append(layer)
        continue
    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", line)
    if match:
        regions[layer].insert(to_box(match.groups()))
# The abstract has no cut layers, so the partition's vias near the outline are added as
# they are, and the router keeps its cut spacing from them; grown by that spacing, they
# shut the top's vias out of some pins
order += [layer for layer in traced if layer not in order]
lines = ["  OBS"]
for layer in order:
    region = traced.get(layer, regions.get(layer, db.Region())).merged()
    lines.append(f"    LAYER {layer} ;")
    for polygon in region.each():
        for part in polygon.decompose_trapezoids():
            rect = part.bbox()
            lines.append(f"     RECT  {rect.left / dbu:g} {rect.bottom / dbu:g} {rect.right / dbu:g} {rect.top / dbu:g} ;")
lines.append("  END\n")
text = text[:obs.start()] + "\n".join(lines) + text[obs.end():]

# PIN EXTENSIONS
def extend(match):
    name = match.group(1)
    added = []
    for layer, region in extensions.get(name, []):
        added.append(f"      LAYER {layer} ;")
        for polygon in region.merged().each():
            for part in polygon.decompose_trapezoids():
                rect = part.bbox()
                added.append(f"        RECT  {rect.left / dbu:g} {rect.bottom / dbu:g} {rect.right / dbu:g} {rect.top / dbu:g} ;")
    body = match.group(2)
    if added:
        body = body[:body.rindex("    END")] + "\n".join(added) + "\n" + body[body.rindex("    END"):]
    return f"  PIN {name}\n{body}  END {name}"
text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1$", extend, text, flags=re.S | re.M)
open(args.out, "w").write(text)
free = {layer: (db.Region(outline) - traced[layer]).area() / dbu / dbu for layer in traced}
print(f"pin access: {args.out}, {len(extensions)} pins extended over their own metal, traced "
      + ", ".join(f"{layer} ({area:.1f} um2 open)" for layer, area in free.items()))
