# Scan: swap flops for their scan twins, then stitch chains by location
import fnmatch
import os
import sys
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_CONFIG']}")
results = os.environ["RESULTS"]
step = sys.argv[1]
block = None
sys.path.insert(0, "flow")
from scan_swap import ancestry, swap  # noqa: E402


def setting(name):
    return design.evalTclString(f"set ::{name}")


def label(inst):
    return inst.getName().replace("\\", "")


# Stitch. Flops are split into bands of equal count by height, one chain a
# band. Each chain runs east through the lower half of its band in short
# columns and back west through the upper half, so it starts and ends near
# its ports on the west edge.
def stitch():
    chains = int(setting("scan_chains"))
    strip = design.micronToDBU(float(setting("scan_strip")))
    skip = setting("scan_skip_pattern").split()
    scan_en = block.findBTerm("scan_en").getNet()
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        raise SystemExit("no scan flops to stitch")

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    def snake(group, eastward):
        columns = {}
        for inst in group:
            columns.setdefault(centre(inst)[0] // strip, []).append(inst)
        order = []
        for index, column in enumerate(sorted(columns, reverse=not eastward)):
            order += sorted(columns[column], key=lambda inst: centre(inst)[1], reverse=index % 2 == 1)
        return order

    flops.sort(key=lambda inst: centre(inst)[1])
    size = -(-len(flops) // chains)
    for chain in range(chains):
        band = flops[chain * size:(chain + 1) * size]
        half = len(band) // 2
        order = snake(band[:half], True) + snake(band[half:], False)

        # A chain must not end on the first stage of a synchronizer
        while any(fnmatch.fnmatchcase(label(order[-1]), pattern) for pattern in skip):
            order.insert(len(order) // 2, order.pop())

        previous = block.findBTerm(f"scan_in[{chain}]").getNet()
        for inst in order:
            inst.findITerm("SI").connect(previous)
            inst.findITerm("SE").connect(scan_en)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"scan_{chain}_{label(inst)}")
                output.connect(net)
            previous = output.getNet()

        # Take the port off its tie and onto the last flop
        port = block.findBTerm(f"scan_out[{chain}]")
        tie = port.getNet()
        port.disconnect()
        port.connect(previous)
        if tie is not None and not tie.getBTerms() and all(
            iterm.getIoType() == "OUTPUT" for iterm in tie.getITerms()
        ):
            for iterm in list(tie.getITerms()):
                odb.dbInst_destroy(iterm.getInst())
            odb.dbNet_destroy(tie)
        print(f"chain {chain}: {len(order)} flops, ends at {label(order[-1])}")


# Restitch once the clock tree is built. The bands are the same, but within
# a band the flops on one leaf net of the tree follow each other, so that a
# chain changes leaf only once per group: flops on one leaf see nearly the
# same clock, and their hops need no hold buffer. The groups follow the
# tree, since a hop between leaves whose clock paths split high up needs
# hold buffers for the derate on the unshared path.
def restitch():
    chains = int(setting("scan_chains"))
    skip = setting("scan_skip_pattern").split()
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    # The chain's ends as the stitch left them: the net that feeds its first
    # flop, and the pin that its last flop drives (the scan output port, or
    # the input of that port's buffer)
    ends = []
    for chain in range(chains):
        port_in = block.findBTerm(f"scan_in[{chain}]").getNet()
        loads = [iterm for iterm in port_in.getITerms() if iterm.isInputSignal()]
        head = port_in
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            head = loads[0].getInst().findITerm("Y").getNet()
        port_out = block.findBTerm(f"scan_out[{chain}]")
        tail = port_out
        drivers = [iterm for iterm in port_out.getNet().getITerms() if iterm.isOutputSignal()]
        if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("BUF"):
            tail = drivers[0].getInst().findITerm("A")
        ends.append((head, tail))

    # Take the chains apart: every scan input off its net, and the chain
    # nets that then drive nothing removed
    for inst in flops:
        inst.findITerm("SI").disconnect()
    for _, tail in ends:
        tail.disconnect()
    for net in list(block.getNets()):
        if net.getName().startswith("scan_") and not net.getBTerms():
            if not any(iterm.isInputSignal() for iterm in net.getITerms()):
                odb.dbNet_destroy(net)

    flops.sort(key=lambda inst: centre(inst)[1])
    size = -(-len(flops) // chains)
    for chain in range(chains):
        band = flops[chain * size:(chain + 1) * size]
        groups = {}
        for inst in band:
            groups.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)

        def middle(group):
            return (sum(centre(inst)[0] for inst in group) / len(group),
                    sum(centre(inst)[1] for inst in group) / len(group))

        # Leaves in the tree's own order: every branch's leaves follow each
        # other, so that most hops change leaf below a common buffer and the
        # pessimism removal covers nearly all of their clock paths. Below the
        # tree's first fork the lower branches run east and the upper ones
        # back west, so the chain still ends near its ports.
        branches = {}
        for group in groups.values():
            node = branches
            for net in reversed(ancestry(group[0].findITerm("CLK").getNet())):
                node = node.setdefault(net, {})
            node[None] = group

        def flops_under(node):
            found = []
            for key, child in node.items():
                found += child if key is None else flops_under(child)
            return found

        def walk(node, sign):
            order = sorted(node.get(None, []), key=lambda inst: sign * centre(inst)[0])
            children = [child for key, child in node.items() if key is not None]
            for child in sorted(children, key=lambda child: sign * middle(flops_under(child))[0]):
                order += walk(child, sign)
            return order

        fork = branches
        while len(fork) == 1 and None not in fork:
            fork = next(iter(fork.values()))
        children = sorted((child for key, child in fork.items() if key is not None),
                          key=lambda child: middle(flops_under(child))[1])
        half = len(children) // 2
        order = sorted(fork.get(None, []), key=lambda inst: centre(inst)[0])
        for child in sorted(children[:half], key=lambda child: middle(flops_under(child))[0]):
            order += walk(child, 1)
        for child in sorted(children[half:], key=lambda child: -middle(flops_under(child))[0]):
            order += walk(child, -1)

        # A chain must not end on the first stage of a synchronizer
        while any(fnmatch.fnmatchcase(label(order[-1]), pattern) for pattern in skip):
            order.insert(len(order) // 2, order.pop())

        previous, tail = ends[chain]
        for inst in order:
            inst.findITerm("SI").connect(previous)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"scan_{chain}_{label(inst)}")
                output.connect(net)
            previous = output.getNet()
        tail.connect(previous)
        print(f"chain {chain}: {len(order)} flops on {len(groups)} leaf nets, ends at {label(order[-1])}")


if step == "swap":
    design.readDb(f"{results}/2_3_pins.odb")
    block = design.getBlock()
    swap(tech, block)
    design.writeDb(f"{results}/2_4_scan.odb")
elif step == "stitch":
    design.readDb(f"{results}/3_1_global.odb")
    block = design.getBlock()
    stitch()
    design.writeDb(f"{results}/3_2_scan.odb")
elif step == "restitch":
    design.readDb(f"{results}/4_1_tree.odb")
    block = design.getBlock()
    restitch()
    design.writeDb(f"{results}/4_1_scan.odb")
else:
    raise SystemExit(f"unknown step {step}")
