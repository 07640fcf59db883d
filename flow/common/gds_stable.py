import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a GDS again without time stamps and under a fixed library name.")
parser.add_argument("--libname", required=True)
parser.add_argument("--in", dest="source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)

# The writer stamps every library and structure with the time unless told not to,
# so two streams of one DEF differed in those bytes alone.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = args.libname
layout.write(args.out, options)
print(f"gds: {args.out} without time stamps, library {args.libname}, {layout.cells()} cells, unit {layout.dbu} um")
