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
west = ordered(setting("pin_west"), terms)
east = ordered(setting("pin_east"), terms)
placed = west + east
missing = sorted(set(terms) - set(placed))
repeated = sorted({name for name in placed if placed.count(name) > 1})
unknown = sorted(set(placed) - set(terms))
if missing or repeated or unknown:
    raise SystemExit(f"pin lists: missing {missing}, repeated {repeated}, unknown {unknown}")

layer = tech.getDB().getTech().findLayer(setting("pin_layer"))
width = layer.getWidth()
length = design.micronToDBU(float(setting("pin_length")))
die = block.getDieArea()
pitch = layer.getPitchY() if layer.getPitchY() else layer.getPitch()
offset = design.micronToDBU(0.012)
margin = design.micronToDBU(float(setting("pin_edge_margin")))


# Spread one edge evenly between its margins, each pin on an M4 track
def place_edge(names, x_low, x_high):
    span = die.dy() - 2 * margin
    step = span / len(names)
    for index, name in enumerate(names):
        y = die.yMin() + margin + int((index + 0.5) * step)
        y = offset + round((y - offset) / pitch) * pitch
        pin = odb.dbBPin_create(terms[name])
        odb.dbBox_create(pin, layer, x_low, y - width // 2, x_high, y + width // 2)
        pin.setPlacementStatus("FIRM")


place_edge(west, die.xMin(), die.xMin() + length)
place_edge(east, die.xMax() - length, die.xMax())
print(f"west edge {len(west)} pins, east edge {len(east)} pins")

design.writeDb(f"{results}/2_3_pins.odb")
