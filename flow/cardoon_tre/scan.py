# Top scan: swap flops for their scan twins, stitch one set of chains per
# clock, and stitch them again by leaf net once the clock tree is built
import fnmatch
import os
import sys
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_CONFIG']}")
results = os.environ["RESULTS"]
sys.path.insert(0, "flow")
from scan_swap import ancestry, swap  # noqa: E402


def setting(name):
    return design.evalTclString(f"set ::{name}")


def label(inst):
    return inst.getName().replace("\\", "")


# The clock port behind a flop, through clock gates and buffers
def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(256):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        gate = drivers[0].getInst()
        inputs = [iterm for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Chains of one clock. The flops are cut into strips of equal count from west
# to east, and each chain runs south down the west half of its strip and back
# north up the east half, so that it starts and ends at its ports on the
# north edge.
def by_place(strip):
    half = len(strip) // 2
    order = sorted(strip[:half], key=lambda inst: -centre(inst)[1])
    order += sorted(strip[half:], key=lambda inst: centre(inst)[1])
    return order


# Once the tree is built, the flops on one leaf net of the tree follow each
# other, and so do the leaves of one parent buffer. A hop between leaves
# whose clock paths split higher up needs hold buffers for the derate on
# the unshared path. The families are placed as the leaf groups were: the
# western half runs south and the eastern half back north.
def by_leaf(strip):
    def middle(group):
        points = [centre(inst) for inst in group]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def flops_under(node):
        found = []
        for key, child in node.items():
            found += child if key is None else flops_under(child)
        return found

    def walk(node, sign):
        order = sorted(node.get(None, []), key=lambda inst: sign * centre(inst)[1])
        children = [child for key, child in node.items() if key is not None]
        for child in sorted(children, key=lambda child: sign * middle(flops_under(child))[1]):
            order += walk(child, sign)
        return order

    def tree_of(group):
        root = {}
        for inst in group:
            node = root
            for net in reversed(ancestry(inst.findITerm("CLK").getNet())):
                node = node.setdefault(net, {})
            node.setdefault(None, []).append(inst)
        return root

    families = {}
    for inst in strip:
        nets = ancestry(inst.findITerm("CLK").getNet())
        families.setdefault(nets[min(1, len(nets) - 1)], []).append(inst)
    families = sorted(families.values(), key=lambda group: middle(group)[0])
    half = len(families) // 2
    order = []
    for group in sorted(families[:half], key=lambda group: -middle(group)[1]):
        order += walk(tree_of(group), -1)
    for group in sorted(families[half:], key=lambda group: middle(group)[1]):
        order += walk(tree_of(group), 1)
    return order


def buffer_pin(iterm, pin):
    inst = iterm.getInst()
    if inst.getMaster().getName().startswith("BUF"):
        return inst.findITerm(pin)
    return None


# Where a chain starts and ends: the scan input port, or the output of its
# port buffer, and the scan output port, or the input of its port buffer
def chain_ends(block, chain):
    port_in = block.findBTerm(f"scan_in[{chain}]")
    head = port_in.getNet()
    if head is None:
        head = odb.dbNet_create(block, f"scan_in_{chain}")
        port_in.connect(head)
    loads = [iterm for iterm in head.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and buffer_pin(loads[0], "Y") is not None:
        head = buffer_pin(loads[0], "Y").getNet()
    port_out = block.findBTerm(f"scan_out[{chain}]")
    tail = port_out
    if port_out.getNet() is not None:
        drivers = [iterm for iterm in port_out.getNet().getITerms() if iterm.isOutputSignal()]
        if len(drivers) == 1 and buffer_pin(drivers[0], "A") is not None:
            tail = buffer_pin(drivers[0], "A")
    return head, tail


def stitch_clock(block, flops, chains, skip, arrange):
    flops = sorted(flops, key=lambda inst: centre(inst)[0])
    size = -(-len(flops) // len(chains))
    scan_en = block.findBTerm("scan_en").getNet()
    for index, chain in enumerate(chains):
        strip = flops[index * size:(index + 1) * size]
        order = arrange(strip)

        # A chain must not end on the first stage of a synchronizer
        while any(fnmatch.fnmatchcase(label(order[-1]), pattern) for pattern in skip):
            order.insert(len(order) // 2, order.pop())

        previous, tail = chain_ends(block, chain)
        for inst in order:
            inst.findITerm("SI").connect(previous)
            enable = inst.findITerm("SE")
            if enable.getNet() is None:
                enable.connect(scan_en)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"scan_{chain}_{label(inst)}")
                output.connect(net)
            previous = output.getNet()

        # Take the end off its tie, or off the last flop of an earlier
        # stitch, and onto the last flop
        old = tail.getNet()
        tail.disconnect()
        tail.connect(previous)
        if old is not None and not old.getBTerms():
            loads = [iterm for iterm in old.getITerms() if iterm.isInputSignal()]
            drivers = [iterm for iterm in old.getITerms() if iterm.isOutputSignal()]
            if not loads and all(iterm.getInst().getMaster().getName().startswith("TIE") for iterm in drivers):
                for iterm in drivers:
                    odb.dbInst_destroy(iterm.getInst())
                odb.dbNet_destroy(old)
        print(f"chain {chain}: {len(order)} flops, ends at {label(order[-1])}")


# Take the chains apart: every scan input off its net, and the nets that
# then drive nothing removed. The ports and their buffers stay.
def unstitch(block):
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            inst.findITerm("SI").disconnect()
    for net in list(block.getNets()):
        if net.getName().startswith("scan_") and not net.getBTerms():
            if not any(iterm.isInputSignal() for iterm in net.getITerms()):
                odb.dbNet_destroy(net)


def stitch(block, arrange):
    skip = setting("scan_skip_pattern").split()
    domains = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            domains.setdefault(clock_source(inst), []).append(inst)
    plan = {}
    for entry in setting("scan_plan").split(";"):
        clock, chains = entry.split(":")
        plan[clock.strip()] = [int(chain) for chain in chains.split()]
    unknown = sorted(str(clock) for clock in domains if clock not in plan)
    if unknown:
        raise SystemExit(f"flops on clocks without chains: {unknown}")
    for clock, chains in plan.items():
        if not domains.get(clock):
            raise SystemExit(f"no scan flops on {clock}")
        stitch_clock(block, domains[clock], chains, skip, arrange)


step = sys.argv[1]
if step == "swap":
    design.readDb(f"{results}/2_1_floorplan.odb")
    swap(tech, design.getBlock())
    design.writeDb(f"{results}/2_2_scan.odb")
elif step == "stitch":
    design.readDb(f"{results}/3_1_global.odb")
    stitch(design.getBlock(), by_place)
    design.writeDb(f"{results}/3_2_scan.odb")
elif step == "restitch":
    design.readDb(f"{results}/4_1_tree.odb")
    unstitch(design.getBlock())
    stitch(design.getBlock(), by_leaf)
    design.writeDb(f"{results}/4_1_scan.odb")
else:
    raise SystemExit(f"unknown step {step}")
