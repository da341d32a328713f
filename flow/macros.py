# Macro placement: the descriptor macro and one column pair of stream macros
# for every four streams
import os
import re
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_CONFIG']}")
results = os.environ["RESULTS"]
design.readDb(f"{results}/2_1_floorplan.odb")
block = design.getBlock()


def setting(name):
    return design.evalTclString(f"set ::{name}")


def dbu(microns):
    return design.micronToDBU(float(microns))


# Macros by name
descriptor = None
streams = {}
stream_pattern = re.compile(setting("macro_stream_regex"))
halves = setting("macro_halves").split()
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName().replace("\\", "")
    found = stream_pattern.search(name)
    if found:
        streams[(int(found.group("stream")), halves.index(found.group("half")))] = inst
    elif re.search(setting("macro_descriptor_regex"), name):
        descriptor = inst
    else:
        raise SystemExit(f"macro {name} matches neither the stream nor the descriptor pattern")
stream_count = len(streams) // 2
if stream_count != int(setting("streams")):
    raise SystemExit(f"found {stream_count} streams of macros, the package has {setting('streams')}")
if descriptor is None or sorted(streams) != [(s, h) for s in range(stream_count) for h in (0, 1)]:
    raise SystemExit(f"expected a descriptor macro and two macros a stream, found {sorted(streams)}")
rows = int(setting("macro_rows"))
pairs = -(-stream_count // rows)

# Grid
core = block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()
track_pitch = tech.getDB().getTech().findLayer("M4").getPitch()


def snap_x(x):
    return core.xMin() + (x - core.xMin()) // site_width * site_width


def snap_y(y):
    return y // track_pitch * track_pitch


master = descriptor.getMaster()
width = master.getWidth()
height = master.getHeight()
channel = dbu(setting("macro_pair_channel"))
pair_gap = dbu(setting("macro_pair_gap"))
descriptor_gap = dbu(setting("descriptor_gap"))
row_gap = dbu(setting("macro_row_gap"))

# Columns from the MAC edge westwards, the last pair first. In each pair the
# west column is mirrored so that both columns face their pins into the channel.
columns = []
east = core.xMax() - dbu(setting("macro_east_margin"))
for pair in range(pairs):
    high_x = snap_x(east - width)
    low_x = snap_x(high_x - channel - width)
    columns.insert(0, (low_x, high_x))
    east = low_x - pair_gap
descriptor_x = snap_x(columns[0][0] - descriptor_gap - width)
if descriptor_x - core.xMin() < dbu(setting("logic_west_min")):
    raise SystemExit("the core is too narrow for the logic west of the macros")
stack = rows * height + (rows - 1) * row_gap
bottom = snap_y(core.yMin() + (core.dy() - stack) // 2)
pitch = snap_y(height + row_gap)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("LOCKED")
    box = inst.getBBox()
    label = inst.getName().replace("\\", "")
    print(f"{label:50s} {orient} {box.xMin() / 1000:8.3f} {box.yMin() / 1000:8.3f}")


for stream in range(stream_count):
    pair, row = divmod(stream, rows)
    low_x, high_x = columns[pair]
    y = bottom + row * pitch
    place(streams[(stream, 0)], low_x, y, "MY")
    place(streams[(stream, 1)], high_x, y, "R0")
place(descriptor, descriptor_x, snap_y(core.yMin() + (core.dy() - height) // 2), "R0")

# The gaps between the rows of a stream column, and above and below it, get
# no cell rows. A clock gate placed in such a gap of the east pair was
# reached only over the macros, by a 304 um global route at 324 ps of slew,
# which put its read-path registers 190 ps late (hold -132 ps at FF).
halo = dbu(setting("macro_halo"))
spans_out = sorted((x - halo, x + width + halo) for pair in columns for x in pair)
for row in list(block.getRows()):
    box = row.getBBox()
    site = row.getSite()
    step = site.getWidth()
    spans = [(box.xMin(), box.xMax())]
    for west, east in spans_out:
        kept = []
        for x0, x1 in spans:
            if east <= x0 or west >= x1:
                kept.append((x0, x1))
                continue
            if west > x0:
                kept.append((x0, west))
            if east < x1:
                kept.append((east, x1))
        spans = kept
    if spans == [(box.xMin(), box.xMax())]:
        continue
    name, orient, origin = row.getName(), row.getOrient(), box.xMin()
    odb.dbRow_destroy(row)
    for index, (x0, x1) in enumerate(spans):
        start = origin + -(-(x0 - origin) // step) * step
        count = (x1 - start) // step
        if count > 0:
            odb.dbRow_create(block, f"{name}_{index}", site, start, box.yMin(), orient, "HORIZONTAL", count, step)

design.writeDb(f"{results}/2_2_macros.odb")
