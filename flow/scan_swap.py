# Scan flop swap and clock ancestry for the scan scripts of both levels
import re
import odb


# Swap. The kit's scan_replace crashes on ASAP7, so each DFFHQN is rebuilt
# as the SDFH of the same drive and flavour, under the same name.
def swap(tech, block):
    db = tech.getDB()
    count = 0
    for inst in list(block.getInsts()):
        found = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
        if not found:
            continue
        master = db.findMaster(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}")
        if master is None:
            raise SystemExit(f"no scan twin for {inst.getMaster().getName()}")
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        odb.dbInst_destroy(inst)
        twin = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            if net is not None:
                twin.findITerm(pin).connect(net)
        count += 1
    print(f"swapped {count} flops")


# Clock nets from a leaf up to the clock port, through buffers and gates
def ancestry(net):
    nets = [net.getName()]
    while not net.getBTerms():
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        gate = drivers[0].getInst()
        inputs = [gate.findITerm(pin) for pin in ("CLK", "A") if gate.findITerm(pin) is not None]
        if not inputs or inputs[0].getNet() is None:
            break
        net = inputs[0].getNet()
        nets.append(net.getName())
    return nets
