# Scan chain stitching

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
scan_name = os.environ["SCAN_FLOP_CELL"]
column_width = int(float(os.environ["SCAN_COLUMN_UM"]) * block.getDbUnitsPerMicron())

# Chains by clock port, in the order of scan_in and scan_out bits
chain_clocks = os.environ["SCAN_CHAIN_CLOCKS"].split()
pass_through = {"CLK": "GCLK", "A": "Y"}


def clock_port(iterm):
    """The port that clocks a pin, through clock gates and buffers."""
    net = iterm.getNet()
    while net is not None:
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0]
        inputs = [name for name, output in pass_through.items() if output == driver.getMTerm().getName()]
        if not inputs:
            return None
        net = driver.getInst().findITerm(inputs[0]).getNet()
    return None


def serpentine(flops, reverse):
    """Flops in columns across the strip, going up and down in turn."""
    columns = {}
    for inst in flops:
        x, y = inst.getLocation()
        columns.setdefault(x // column_width, []).append(inst)
    ordered = []
    for number, key in enumerate(sorted(columns, reverse=reverse)):
        ordered += sorted(columns[key], key=lambda inst: inst.getLocation()[1], reverse=number % 2 == 1)
    return ordered


# Group the scan flops by clock
by_clock = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != scan_name:
        continue
    clock = clock_port(inst.findITerm("CLK"))
    if clock not in chain_clocks:
        raise SystemExit(f"scan_stitch: {inst.getName()} is clocked by {clock}, which has no chain")
    by_clock.setdefault(clock, []).append(inst)

# Split each clock's flops between its chains by height, lowest band first
chains = [None] * len(chain_clocks)
for clock, flops in by_clock.items():
    numbers = [number for number, name in enumerate(chain_clocks) if name == clock]
    flops.sort(key=lambda inst: inst.getLocation()[1])
    share = -(-len(flops) // len(numbers))
    for part, number in enumerate(numbers):
        chains[number] = flops[part * share:(part + 1) * share]


def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        iterm.connect(net)
    return net


def sweep(net):
    """Remove a net that drives nothing, with the cells that drove only it."""
    if list(net.getBTerms()) or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    drivers = [iterm.getInst() for iterm in net.getITerms()]
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    odb.dbNet.destroy(net)
    for inst in drivers:
        if any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        print(f"scan_stitch: removed {inst.getName()} ({inst.getMaster().getName()}), which drove only scan_out")
        odb.dbInst.destroy(inst)
        for other in inputs:
            sweep(other)


# Stitch each chain from the east edge westward along its lower half and back along its upper half
for number, flops in enumerate(chains):
    if not flops:
        raise SystemExit(f"scan_stitch: chain {number} ({chain_clocks[number]}) has no flops")
    middle = sorted(inst.getLocation()[1] for inst in flops)[len(flops) // 2]
    outward = serpentine([inst for inst in flops if inst.getLocation()[1] < middle], reverse=True)
    back = serpentine([inst for inst in flops if inst.getLocation()[1] >= middle], reverse=False)
    order = outward + back

    scan_in = block.findBTerm(f"scan_in[{number}]")
    scan_out = block.findBTerm(f"scan_out[{number}]")
    source = scan_in.getNet()
    if source is None:
        source = odb.dbNet.create(block, f"scan_in[{number}]")
        scan_in.connect(source)
    for inst in order:
        inst.findITerm("SI").connect(source)
        source = net_of(inst.findITerm("QN"), f"scan_chain_{number}_{inst.getName()}")

    # Move scan_out off its tie to the last flop's output
    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(source)
    if old is not None:
        sweep(old)
    print(f"scan_stitch: chain {number} on {chain_clocks[number]}, {len(order)} flops, {order[0].getName()} to {order[-1].getName()}")

odb.write_db(database, os.environ["OUTPUT_DB"])
