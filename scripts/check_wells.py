#!/usr/bin/env python3
# Every n-well of a GDS reaches a well tap, through the slices' own cells too
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    python = os.environ.get("PYTHON_EXE")
    if not python or os.path.realpath(python) == os.path.realpath(sys.executable):
        sys.exit("check_wells: no klayout module, and PYTHON_EXE names no other Python")
    os.execv(python, [python, os.path.abspath(__file__), *sys.argv[1:]])

# ASAP7 layers (the platform's layer map): an n-well tap is active area under
# the n implant inside the n-well
NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell (default: the only top cell)")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

if not os.path.isfile(arguments.gds):
    sys.exit(f"check_wells: no file {arguments.gds}")
layout = db.Layout()
layout.read(arguments.gds)
if arguments.top:
    index = layout.cell_by_name(arguments.top)
    if index is None:
        sys.exit(f"check_wells: no cell {arguments.top} in {arguments.gds}")
    top = layout.cell(index)
else:
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"check_wells: {len(tops)} top cells in {arguments.gds}; name one with --top")
    top = tops[0]

store = db.DeepShapeStore()
store.threads = arguments.threads


def layer(pair):
    index = layout.find_layer(*pair)
    if index is None:
        sys.exit(f"check_wells: layer {pair[0]}/{pair[1]} is not in {arguments.gds}")
    return db.Region(top.begin_shapes_rec(index), store)


wells = layer(NWELL).merged()
taps = layer(ACTIVE) & layer(NSELECT) & wells
well_count = wells.count()
if well_count == 0:
    sys.exit(f"check_wells: no n-well in {top.name}")
if taps.is_empty():
    print(f"n-wells of {top.name}: {well_count}, taps: none")
    print("WELLS FAIL")
    sys.exit(1)

bare = wells.not_interacting(taps)
bare_count = bare.count()
print(f"n-wells of {top.name}: {well_count}, without a tap: {bare_count}")
if bare_count:
    unit = layout.dbu
    for polygon in list(bare.each())[:10]:
        box = polygon.bbox()
        print(f"  no tap: n-well at {box.left * unit:.3f},{box.bottom * unit:.3f} to {box.right * unit:.3f},{box.top * unit:.3f} um")
    print("WELLS FAIL")
    sys.exit(1)
print("WELLS PASS")
