#!/usr/bin/env python3
# Placed slice and top against the floorplan and scan targets
import argparse
import fnmatch
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

SLICE_CONFIG = "flow/port_slice/config.tcl"
TOP_CONFIG = "flow/cardoon_tre/config.tcl"
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 8.0
SLICE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
BUFFERS = re.compile(r"(BUF|HB)\w*_ASAP7")

failures = []
checked = []


def fail(level, message):
    failures.append(f"{level}: {message}")


def settings(path):
    """Every variable that a flow configuration sets, read by tclsh."""
    script = (
        "foreach name {FLOW_HOME SLICE_LEF} {if {![info exists ::env($name)]} {set ::env($name) unset}}\n"
        f"source {path}\n"
        "foreach name [info vars] {if {[array exists $name]} continue; puts \"$name\\x1f[set $name]\"}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\x1f")
        values[name] = value
    return values


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise SystemExit(f"cannot read {path}")
    return db, db.getChip().getBlock()


def stitched_stage(path):
    found = re.search(r"(?<!\d)(\d)_(?:(\d)_)?[a-z]", os.path.basename(path))
    if not found:
        return True
    return (int(found.group(1)), int(found.group(2) or 9)) >= (3, 2)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def is_supply(term):
    return term.getSigType() in ("POWER", "GROUND")


def layer_index(tech, name):
    return tech.findLayer(name).getRoutingLevel()


# A via's metal and cut shapes, placed
def via_shapes(box):
    via = box.getTechVia() or box.getBlockVia()
    x, y = box.getViaXY()
    return [(shape.getTechLayer(), shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
            for shape in via.getBoxes() if shape.getTechLayer() is not None]


# Shapes on a layer, as (xMin, yMin, xMax, yMax, what)
def layer_shapes(block, layer_name):
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if layer_name not in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                        continue
                    for layer, x0, y0, x1, y1 in via_shapes(box):
                        if layer.getName() == layer_name:
                            shapes.append((x0, y0, x1, y1, f"{net.getName()} via"))
                elif box.getTechLayer().getName() == layer_name:
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), f"{net.getName()} strap"))
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == layer_name:
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), f"pin {term.getName()}"))
    return shapes


def check_reserved_tracks(level, block, values):
    tech = block.getDataBase().getTech()
    layer = tech.findLayer(values["reserved_layer"])
    dbu = block.getDbUnitsPerMicron()
    period = round(float(values["reserved_period"]) * dbu)
    offset = round(float(values["reserved_offset"]) * dbu)
    keep = layer.getWidth() // 2 + layer.getSpacing()
    count = 0
    for x0, y0, x1, y1, what in layer_shapes(block, layer.getName()):
        first = (y0 - keep - offset) // period + 1
        track = offset + first * period
        if track < y1 + keep:
            count += 1
            if count <= 5:
                fail(level, f"{what} on {layer.getName()} at y {y0 / dbu:.3f}-{y1 / dbu:.3f} covers the reserved track at {track / dbu:.3f}")
    if count > 5:
        fail(level, f"{count - 5} more shapes on reserved {layer.getName()} tracks")
    checked.append(f"{level}: reserved {layer.getName()} tracks free")


def check_layers(level, block, top_name, supply_top_name):
    tech = block.getDataBase().getTech()
    top = layer_index(tech, top_name)
    supply_top = layer_index(tech, supply_top_name)
    highest = block.getMaxRoutingLayer()
    if highest and highest > top:
        fail(level, f"routing allowed up to layer {highest}, above {top_name}")
    for term in block.getBTerms():
        limit = supply_top if is_supply(term) else top
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    fail(level, f"pin {term.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        limit = supply_top if net.getSigType() in ("POWER", "GROUND") else top
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    high = (box.getTechVia() or box.getBlockVia()).getTopLayer()
                else:
                    high = box.getTechLayer()
                if high.getRoutingLevel() > limit:
                    fail(level, f"{net.getName()} has a shape on {high.getName()}")
                    break
    checked.append(f"{level}: signals up to {top_name}, supplies up to {supply_top_name}")


# Keep-outs: no cell row inside a halo, and once the cells are legal, no cell
def check_halo(level, block, halo_microns, what):
    halo = round(float(halo_microns) * block.getDbUnitsPerMicron())
    keep_outs = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            keep_outs.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo, inst.getName()))

    def inside(box):
        for x0, y0, x1, y1, name in keep_outs:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                return name
        return None

    for row in block.getRows():
        name = inside(row.getBBox())
        if name:
            fail(level, f"row {row.getName()} reaches into the {halo_microns} um halo of {what} {name}")
            break
    if legal(block):
        intruders = 0
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            name = inside(inst.getBBox())
            if name:
                intruders += 1
                if intruders <= 5:
                    fail(level, f"{inst.getName()} lies within the {halo_microns} um halo of {what} {name}")
        if intruders > 5:
            fail(level, f"{intruders - 5} more cells within {what} halos")
    checked.append(f"{level}: {halo_microns} um halo around every {what}{'' if legal(block) else ', rows only before legal placement'}")


# Legal placement: every placed cell on a row and on its site grid
def legal(block):
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getSite().getWidth()))
    cells = [inst for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isBlock()]
    for inst in cells[:2000]:
        x, y = inst.getLocation()
        if not any(x0 <= x < x1 and (x - x0) % step == 0 for x0, x1, step in rows.get(y, [])):
            return False
    return bool(cells)


def pin_boxes(term):
    return [box for pin in term.getBPins() for box in pin.getBoxes()]


def edge_of(block, box):
    die = block.getDieArea()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


# Scan chains: from scan_in through SI and QN, across buffers, to scan_out
def trace_chains(level, block, chains, skip, clock_of=None):
    def loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []

    def follow(net, depth=0):
        found = []
        for iterm in loads(net):
            inst = iterm.getInst()
            if BUFFERS.match(inst.getMaster().getName()) and depth < 8:
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                found += follow(output.getNet(), depth + 1)
            else:
                found.append(iterm)
        found += [("port", term) for term in net.getBTerms()] if net else []
        return found

    in_chain = set()
    for chain in chains:
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None:
            fail(level, f"no ports for scan chain {chain}")
            continue
        net = start.getNet()
        flops = []
        reached = False
        while net is not None and len(flops) <= 200000:
            nexts = follow(net)
            if any(item == ("port", end) for item in nexts if isinstance(item, tuple)):
                reached = True
                break
            scan = [item for item in nexts if not isinstance(item, tuple) and item.getMTerm().getName() == "SI"]
            if len(scan) != 1:
                break
            inst = scan[0].getInst()
            if inst.getName() in in_chain:
                fail(level, f"scan chain {chain} loops at {inst.getName()}")
                break
            flops.append(inst)
            in_chain.add(inst.getName())
            net = inst.findITerm("QN").getNet()
        if not reached:
            fail(level, f"scan chain {chain} does not reach scan_out[{chain}] (broken after {len(flops)} flops)")
            continue
        if not flops:
            fail(level, f"scan chain {chain} holds no flop")
            continue
        last = flops[-1].getName().replace("\\", "")
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in skip):
            fail(level, f"scan chain {chain} ends on synchronizer stage {last}")
        if clock_of is not None:
            clocks = {clock_of(inst) for inst in flops}
            if len(clocks) != 1:
                fail(level, f"scan chain {chain} mixes clocks {sorted(map(str, clocks))}")
    loose = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF") and inst.getName() not in in_chain]
    if loose:
        fail(level, f"{len(loose)} scan flops in no chain, such as {loose[0]}")
    checked.append(f"{level}: {len(chains)} scan chains")


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return list(net.getBTerms())[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def check_slice(path, values):
    level = f"slice {os.path.basename(path)}"
    db, block = read(path)
    die = block.getDieArea()
    core = block.getCoreArea()

    # Utilization near the start
    cells = sum(area(inst.getBBox()) for inst in block.getInsts()
                if inst.isPlaced() and not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"
                and not inst.getMaster().isFiller())
    macros = sum(area(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100.0 * (cells + macros) / area(core)
    start = 100.0 * float(values["core_utilization"])
    if not start - UTILIZATION_BELOW <= utilization <= start + UTILIZATION_ABOVE:
        fail(level, f"utilization {utilization:.1f}% is outside {start - UTILIZATION_BELOW:.0f}-{start + UTILIZATION_ABOVE:.0f}% around the {start:.0f}% start")
    checked.append(f"{level}: utilization {utilization:.1f}%")

    # Keep-outs
    check_halo(level, block, values["macro_halo"], "SRAM")

    # Pin sides
    for term in block.getBTerms():
        if is_supply(term):
            continue
        boxes = pin_boxes(term)
        want = "east" if term.getName().startswith("mac_") else "west"
        if not boxes:
            fail(level, f"pin {term.getName()} is not placed")
        elif any(edge_of(block, box) != want for box in boxes):
            fail(level, f"pin {term.getName()} is not on the {want} edge")
    checked.append(f"{level}: spine pins west, mac_* east")

    # Macro columns, in pairs MY then R0 from west to east
    columns = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            columns.setdefault(inst.getBBox().xMin(), []).append(inst)
    pairs = [columns[x] for x in sorted(columns) if len(columns[x]) > 1]
    if len(pairs) % 2:
        fail(level, f"{len(pairs)} macro columns do not form pairs")
    for index, column in enumerate(pairs):
        want = "MY" if index % 2 == 0 else "R0"
        wrong = [inst.getName() for inst in column if inst.getOrient() != want]
        if wrong:
            fail(level, f"macro {wrong[0]} is not {want} in column {index}")
    checked.append(f"{level}: {len(pairs)} macro columns in MY/R0 pairs")

    # Chains
    if stitched_stage(path):
        chains = range(int(values["scan_chains"]))
        trace_chains(level, block, list(chains), values["scan_skip_pattern"].split())

    check_layers(level, block, SLICE_TOP_LAYER, SLICE_TOP_LAYER)
    check_reserved_tracks(level, block, values)
    return block


def check_top(path, values, slice_values):
    level = f"top {os.path.basename(path)}"
    db, block = read(path)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Settings shared with the slice
    for name in ("reserved_layer", "reserved_period", "reserved_offset"):
        if slice_values is not None and values[name] != slice_values[name]:
            fail(level, f"{name} is {values[name]} at the top and {slice_values[name]} in the slice")

    # Slices: present, oriented by side, on the row step, channel between rows
    slices = {}
    for name in values["slices"].split():
        inst = block.findInst(name)
        if inst is None or not inst.getMaster().isBlock():
            fail(level, f"no slice {name}")
            continue
        slices[name] = inst
    middle = (die.xMin() + die.xMax()) // 2
    period = round(float(values["reserved_period"]) * dbu)
    row_height = block.getRows()[0].getSite().getHeight() if block.getRows() else 270
    for name, inst in slices.items():
        box = inst.getBBox()
        west = (box.xMin() + box.xMax()) // 2 < middle
        want = "MY" if west else "R0"
        if inst.getOrient() != want:
            fail(level, f"{name} is {inst.getOrient()} on the {'west' if west else 'east'} side, not {want}")
        if box.yMin() % period or box.yMin() % row_height:
            fail(level, f"{name} origin y {box.yMin() / dbu:.3f} is off the {period / dbu} um track and {row_height / dbu} um row grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(level, f"{name} is not fixed")
    checked.append(f"{level}: slices MY west, R0 east, on the row step")
    rows = sorted({inst.getBBox().yMin() for inst in slices.values()})
    if len(rows) == 2:
        height = max(inst.getBBox().yMax() - inst.getBBox().yMin() for inst in slices.values())
        channel = rows[1] - rows[0] - height
        if channel / dbu > float(values["channel_max"]):
            fail(level, f"channel between slice rows is {channel / dbu:.2f} um, above {values['channel_max']} um")
        checked.append(f"{level}: channel between rows {channel / dbu:.2f} um")
    else:
        fail(level, f"slices stand in {len(rows)} rows, not 2")
    check_halo(level, block, values["slice_halo"], "slice")

    # No cell rows in a slice's column, above or below it or in the channel
    halo = round(float(values["slice_halo"]) * dbu)
    columns = sorted({(inst.getBBox().xMin() - halo, inst.getBBox().xMax() + halo) for inst in slices.values()})
    crossing = [row.getName() for row in block.getRows()
                if any(row.getBBox().xMin() < east and row.getBBox().xMax() > west for west, east in columns)]
    if crossing:
        fail(level, f"{len(crossing)} cell rows lie in a slice's column, such as {crossing[0]}")
    checked.append(f"{level}: no cell rows in the slices' columns")

    # Pin regions
    half_south = round(float(values["pin_south_width"]) * dbu) // 2
    half_north = round(float(values["pin_north_width"]) * dbu) // 2
    regions = []
    for pattern in values["pins_south"].split():
        regions.append((pattern, "south", middle - half_south, middle + half_south))
    for pattern in values["pins_north"].split():
        regions.append((pattern, "north", middle - half_north, middle + half_north))
    for port, name in (("mac0", "u_slice0"), ("mac1", "u_slice1"), ("mac2", "u_slice2"), ("mac3", "u_slice3")):
        if name in slices:
            box = slices[name].getBBox()
            regions.append((f"{port}_*", "west" if (box.xMin() + box.xMax()) // 2 < middle else "east", box.yMin(), box.yMax()))
    for term in block.getBTerms():
        if is_supply(term):
            continue
        region = next((region for region in regions if fnmatch.fnmatchcase(term.getName(), region[0])), None)
        boxes = pin_boxes(term)
        if region is None:
            fail(level, f"pin {term.getName()} belongs to no region")
            continue
        if not boxes:
            fail(level, f"pin {term.getName()} is not placed")
            continue
        for box in boxes:
            edge = edge_of(block, box)
            along = (box.xMin(), box.xMax()) if edge in ("south", "north") else (box.yMin(), box.yMax())
            if edge != region[1] or along[0] < region[2] or along[1] > region[3]:
                fail(level, f"pin {term.getName()} lies outside its {region[1]} region")
                break
    checked.append(f"{level}: pins in their regions")

    # Reserved tracks blocked across the die
    layer = tech.findLayer(values["reserved_layer"])
    blocked = {(obstruction.getBBox().yMin() + obstruction.getBBox().yMax()) // 2
               for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() == layer
               and obstruction.getBBox().xMin() <= die.xMin() and obstruction.getBBox().xMax() >= die.xMax()}
    offset = round(float(values["reserved_offset"]) * dbu)
    missing = [y for y in range(offset, die.yMax(), period) if y not in blocked]
    if missing:
        fail(level, f"{len(missing)} reserved tracks are not blocked, the first at y {missing[0] / dbu:.3f}")
    checked.append(f"{level}: reserved tracks blocked")

    # Chains, one set per clock
    if stitched_stage(path):
        chains = []
        for entry in values["scan_plan"].split(";"):
            chains += [int(chain) for chain in entry.split(":")[1].split()]
        trace_chains(level, block, chains, values["scan_skip_pattern"].split(), clock_source)

    check_layers(level, block, TOP_TOP_LAYER, "M9")
    check_reserved_tracks(level, block, values)

    # The slices' own shapes on the reserved layer, from their abstract
    for name, inst in list(slices.items())[:1]:
        master = inst.getMaster()
        local = round(float(values["reserved_offset"]) * dbu)
        keep = layer.getWidth() // 2 + layer.getSpacing()
        shapes = [box for box in master.getObstructions() if box.getTechLayer() == layer]
        shapes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                   for box in mpin.getGeometry() if box.getTechLayer() == layer]
        for box in shapes:
            first = (box.yMin() - keep - local) // period + 1
            if local + first * period < box.yMax() + keep:
                fail(level, f"slice abstract has a {layer.getName()} shape at y {box.yMin() / dbu:.3f} on a reserved track")
                break
    return block


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the slice and the top")
    parser.add_argument("--slice", help="placed slice database; from stage 3_2 on its chains must be stitched")
    parser.add_argument("--top", help="placed top database")
    arguments = parser.parse_args()
    if not arguments.slice and not arguments.top:
        parser.error("name a database")
    slice_values = settings(SLICE_CONFIG)
    if arguments.slice:
        check_slice(arguments.slice, slice_values)
    if arguments.top:
        check_top(arguments.top, settings(TOP_CONFIG), slice_values)
    for line in checked:
        print(f"checked  {line}")
    for line in failures:
        print(f"FAIL  {line}")
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
