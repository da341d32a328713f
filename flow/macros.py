# Macro placement: the descriptor macro and two column pairs of stream macros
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
if descriptor is None or sorted(streams) != [(s, h) for s in range(stream_count) for h in (0, 1)]:
    raise SystemExit(f"expected a descriptor macro and two macros a stream, found {sorted(streams)}")
rows = stream_count // 2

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

# Columns from the MAC edge westwards. In each pair the west column is
# mirrored so that both columns face their pins into the channel.
east_high = snap_x(core.xMax() - dbu(setting("macro_east_margin")) - width)
east_low = snap_x(east_high - channel - width)
west_high = snap_x(east_low - pair_gap - width)
west_low = snap_x(west_high - channel - width)
descriptor_x = snap_x(west_low - descriptor_gap - width)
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
    low_x, high_x = (west_low, west_high) if pair == 0 else (east_low, east_high)
    y = bottom + row * pitch
    place(streams[(stream, 0)], low_x, y, "MY")
    place(streams[(stream, 1)], high_x, y, "R0")
place(descriptor, descriptor_x, snap_y(core.yMin() + (core.dy() - height) // 2), "R0")


design.writeDb(f"{results}/2_2_macros.odb")
