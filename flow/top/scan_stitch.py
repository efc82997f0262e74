# Top scan chain stitching

import os
import re

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
scan_name = os.environ["SCAN_FLOP_CELL"]
column_width = int(float(os.environ["SCAN_COLUMN_UM"]) * block.getDbUnitsPerMicron())
pass_through = {"CLK": "GCLK", "A": "Y"}

# Partition chains by their scan_in and scan_out bit
peer_core_chains = [0, 1]
peer_rx_chain = 2
peer_ring_chain = 3

# Top chains: 0 to 7 core, 8 ring, 9 to 16 rx
core_chains = range(8)
ring_chain = 8
rx_chains = range(9, 17)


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


def serpentine(flops):
    """Flops in columns from east to west, going down and up in turn."""
    columns = {}
    for inst in flops:
        x, y = inst.getLocation()
        columns.setdefault(x // column_width, []).append(inst)
    ordered = []
    for number, key in enumerate(sorted(columns, reverse=True)):
        ordered += sorted(columns[key], key=lambda inst: inst.getLocation()[1], reverse=number % 2 == 0)
    return ordered


def sweep(net):
    """Remove a net that drives nothing, with the cells that drove only it."""
    if list(net.getBTerms()) or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    drivers = [iterm.getInst() for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()]
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    odb.dbNet.destroy(net)
    for inst in drivers:
        if any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        print(f"scan_stitch: removed {inst.getName()} ({inst.getMaster().getName()}), which drove only scan pins")
        odb.dbInst.destroy(inst)
        for other in inputs:
            sweep(other)


def attach(load, source):
    """Move an input pin or output port from its old net, a tie in the RTL, to the chain's net."""
    old = load.getNet()
    if old is not None and old.getId() == source.getId():
        return
    load.disconnect()
    load.connect(source)
    if old is not None:
        sweep(old)


def output_net(iterm, name):
    """The net that an output drives, which the chain shares with any functional loads."""
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        iterm.connect(net)
    return net


class Chain:
    """A chain under construction, from its scan_in port to its scan_out port."""

    def __init__(self, number):
        self.number = number
        self.flops = 0
        self.pins = []
        port = block.findBTerm(f"scan_in[{number}]")
        self.source = port.getNet()
        if self.source is None or list(self.source.getITerms()):
            # Give the port a net of its own, away from any tie or old load
            old = self.source
            if old is not None:
                port.disconnect()
            self.source = odb.dbNet.create(block, f"scan_in_{number}_chain")
            port.connect(self.source)
            if old is not None:
                sweep(old)

    def through_flops(self, flops):
        for inst in flops:
            attach(inst.findITerm("SI"), self.source)
            self.source = output_net(inst.findITerm("QN"), f"scan_chain_{self.number}_{inst.getName()}")
        self.flops += len(flops)

    def through_partition(self, inst, bit):
        attach(inst.findITerm(f"scan_in[{bit}]"), self.source)
        self.source = output_net(inst.findITerm(f"scan_out[{bit}]"), f"scan_chain_{self.number}_{inst.getName()}_{bit}")
        self.pins.append(f"{inst.getName()}[{bit}]")

    def close(self):
        port = block.findBTerm(f"scan_out[{self.number}]")
        old = port.getNet()
        port.disconnect()
        port.connect(self.source)
        if old is not None and old.getId() != self.source.getId():
            sweep(old)
        print(f"scan_stitch: chain {self.number}, {self.flops} top flops, partitions {' '.join(self.pins) or 'none'}")


# Find the partitions, u_peer_0 at the north
partitions = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == "tte_peer"],
                    key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
if len(partitions) != len(rx_chains):
    raise SystemExit(f"scan_stitch: {len(partitions)} partitions, expected {len(rx_chains)}")

# Group the top's scan flops by clock
by_clock = {"clk_core": [], "ring_clk": []}
for inst in block.getInsts():
    if inst.getMaster().getName() != scan_name:
        continue
    clock = clock_port(inst.findITerm("CLK"))
    if clock not in by_clock:
        raise SystemExit(f"scan_stitch: {inst.getName()} is clocked by {clock}, which has no top chain")
    by_clock[clock].append(inst)

# End each core chain on the top flop nearest its scan_out port
# A chain that left the top from its partition's scan_out pin ran unregistered from the southern
# partitions to the north edge, and missed the functional budget of scan_out[7] by 33.8 ps (run t10).
# From the last flop beside the port, the partition's pin has a whole cycle to reach that flop.
def port_centre(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


tails = {}
for number in core_chains:
    port_x, port_y = port_centre(f"scan_out[{number}]")
    free = [inst for inst in by_clock["clk_core"] if inst not in tails.values()]
    tails[number] = min(free, key=lambda inst: abs(inst.getLocation()[0] - port_x) + abs(inst.getLocation()[1] - port_y))

# Split the other core flops into bands from north to south, one for each partition
# Each chain then runs through its band from east to west and enters its partition on the east edge.
core_flops = sorted([inst for inst in by_clock["clk_core"] if inst not in tails.values()],
                    key=lambda inst: -inst.getLocation()[1])
share = -(-len(core_flops) // len(core_chains))
for number in core_chains:
    chain = Chain(number)
    chain.through_flops(serpentine(core_flops[number * share:(number + 1) * share]))
    for bit in peer_core_chains:
        chain.through_partition(partitions[number], bit)
    chain.through_flops([tails[number]])
    chain.close()

# Run the ring chain through the top's ring flops, then down the partitions in ring order
chain = Chain(ring_chain)
chain.through_flops(serpentine(by_clock["ring_clk"]))
for inst in partitions:
    chain.through_partition(inst, peer_ring_chain)
chain.close()

# Give each partition's rx chain its own top chain
for number, inst in zip(rx_chains, partitions):
    chain = Chain(number)
    chain.through_partition(inst, peer_rx_chain)
    chain.close()

odb.write_db(database, os.environ["OUTPUT_DB"])
