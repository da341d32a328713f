# Pin placement: spine signals on the west edge, MAC link on the east edge
import fnmatch
import os
import re
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_CONFIG']}")
results = os.environ["RESULTS"]
design.readDb(f"{results}/2_2_macros.odb")
block = design.getBlock()


def setting(name):
    return design.evalTclString(f"set ::{name}")


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


# Pin order along an edge, south to north. An entry is a glob, or a bus slice
# written as name[low:high].
def ordered(entries, terms):
    order = []
    for entry in entries.split():
        found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
        if found:
            bus, low, high = found.group(1), int(found.group(2)), int(found.group(3))
            order += [f"{bus}[{bit}]" for bit in range(low, high + 1)]
        else:
            matches = [name for name in terms if fnmatch.fnmatchcase(name, entry)]
            if not matches:
                raise SystemExit(f"pin entry {entry} matches no port")
            order += sorted(matches, key=lambda name: (re.sub(r"\[\d+\]$", "", name), bit_of(name)))
    return order


terms = {term.getName(): term for term in block.getBTerms()}
layer = tech.getDB().getTech().findLayer(setting("pin_layer"))
width = layer.getWidth()
length = design.micronToDBU(float(setting("pin_length")))
die = block.getDieArea()
pitch = layer.getPitch()
offset = design.micronToDBU(float(setting("pin_track_offset")))


# Each zone spreads its pins evenly over a stretch of the edge, given as
# fractions of the height, one pin to a track
def place_zones(zones, x_low, x_high):
    names = []
    for low, high, entries in zones:
        zone = ordered(entries, terms)
        bottom = die.yMin() + float(low) * die.dy()
        step = (float(high) - float(low)) * die.dy() / len(zone)
        for index, name in enumerate(zone):
            y = bottom + (index + 0.5) * step
            y = offset + round((y - offset) / pitch) * pitch
            pin = odb.dbBPin_create(terms[name])
            odb.dbBox_create(pin, layer, x_low, y - width // 2, x_high, y + width // 2)
            pin.setPlacementStatus("FIRM")
        names += zone
    return names


def zones_of(name):
    count = int(design.evalTclString(f"llength ${name}"))
    return [[design.evalTclString(f"lindex ${name} {index} {field}") for field in range(3)]
            for index in range(count)]


west = place_zones(zones_of("pin_west"), die.xMin(), die.xMin() + length)
east = place_zones(zones_of("pin_east"), die.xMax() - length, die.xMax())
placed = west + east
missing = sorted(set(terms) - set(placed))
repeated = sorted({name for name in placed if placed.count(name) > 1})
if missing or repeated:
    raise SystemExit(f"pin zones: missing {missing}, repeated {repeated}")
print(f"west edge {len(west)} pins, east edge {len(east)} pins")

design.writeDb(f"{results}/2_3_pins.odb")
