# Regional gate coverage check

import os
import re
import sys

import odb

TARGET_PERCENT = 85.0
PARTITION_MASTER = "tte_peer"
PARTITION_COUNT = 8
GATES = [f"peer_{index}" for index in range(PARTITION_COUNT)] + ["corr", "servo", "msg"]
GATE_CELL = re.compile(r"^ICGx\w*_ASAP7_75t_R$")
GATE_NAME = re.compile(r"u_gate_(\w+?)[./]")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_[RLS]+$")

top_path = sys.argv[1] if len(sys.argv) > 1 else "build/tte_top/3_place.odb"
partition_path = sys.argv[2] if len(sys.argv) > 2 else "build/tte_peer/3_place.odb"
misses = []
unjudged = []


def read_block(path):
    if not os.path.isfile(path):
        print(f"gate_coverage: cannot read {path}: no such file")
        sys.exit(2)
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
        block = database.getChip().getBlock()
    except Exception as error:
        print(f"gate_coverage: cannot read {path}: {error}")
        sys.exit(2)
    print(f"gate_coverage: read {block.getName()} from {path}, {len(block.getInsts())} instances")
    return block


def is_gate(inst):
    return GATE_CELL.match(inst.getMaster().getName()) is not None


def is_flop(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.findMTerm("CLK") is not None and not is_gate(inst)


def driver_of(net):
    """The input port or the output pin that drives a net, else None."""
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_clock(iterm):
    """Follow a clock pin back through buffers, inverters and gates to its port.

    Returns the port's name (or None) and the gates passed, nearest last.
    """
    gates = []
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None, gates, "unconnected"
        source = driver_of(net)
        if source is None:
            return None, gates, f"net {net.getName()} has no driver"
        if isinstance(source, odb.dbBTerm):
            return source.getName(), gates, ""
        inst = source.getInst()
        name = inst.getMaster().getName()
        if is_gate(inst):
            gates.append(inst)
            net = inst.findITerm("CLK").getNet()
        elif PASS_CELL.match(name):
            net = inst.findITerm("A").getNet()
        else:
            return None, gates, f"{inst.getName()} ({name}) drives the clock"
    return None, gates, "the clock path does not end"


def gate_region(gate):
    found = GATE_NAME.search(gate.getName())
    return found.group(1) if found else gate.getName()


# Read both levels
top = read_block(top_path)
partition = read_block(partition_path)

# Count the partition's flops by clock port
partition_flops = {}
for inst in partition.getInsts():
    if not is_flop(inst):
        continue
    port, gates, problem = trace_clock(inst.findITerm("CLK"))
    if port is None:
        unjudged.append(f"partition flop {inst.getName()}: {problem}")
        continue
    partition_flops[port] = partition_flops.get(port, 0) + 1
print("gate_coverage: partition flops by clock: "
      + ", ".join(f"{port} {count}" for port, count in sorted(partition_flops.items())))
partition_core_flops = partition_flops.get("clk_core", 0)
if partition_core_flops == 0:
    unjudged.append("the partition has no flop on clk_core")

# Find the planned gates
gates_found = {}
for inst in top.getInsts():
    if is_gate(inst):
        gates_found[gate_region(inst)] = inst
for region in GATES:
    if region not in gates_found:
        unjudged.append(f"gate {region} not found")
for region in sorted(set(gates_found) - set(GATES)):
    print(f"gate_coverage: gate {gates_found[region].getName()} is not in the plan")

# Count the top's clk_core flops and partitions by gate
region_flops = {region: 0 for region in gates_found}
region_partitions = {region: [] for region in gates_found}
always_on = 0
other_clocks = {}
partitions = 0
for inst in top.getInsts():
    master = inst.getMaster()
    if master.getName() == PARTITION_MASTER:
        partitions += 1
        port, gates, problem = trace_clock(inst.findITerm("clk_core"))
        if port != "clk_core":
            unjudged.append(f"partition {inst.getName()}: clk_core pin not traced to clk_core, {problem}")
        elif len(gates) != 1:
            misses.append(f"partition {inst.getName()}: {len(gates)} gates on its clk_core pin, the plan has one")
            if gates:
                region_partitions[gate_region(gates[-1])].append(inst.getName())
        else:
            region_partitions[gate_region(gates[0])].append(inst.getName())
        continue
    if not is_flop(inst):
        continue
    port, gates, problem = trace_clock(inst.findITerm("CLK"))
    if port is None:
        unjudged.append(f"top flop {inst.getName()}: {problem}")
    elif port != "clk_core":
        other_clocks[port] = other_clocks.get(port, 0) + 1
    elif gates:
        region_flops[gate_region(gates[-1])] += 1
    else:
        always_on += 1
if partitions != PARTITION_COUNT:
    unjudged.append(f"{partitions} partitions of {PARTITION_MASTER} in the top, the plan has {PARTITION_COUNT}")
if other_clocks:
    print("gate_coverage: top flops on other clocks: "
          + ", ".join(f"{port} {count}" for port, count in sorted(other_clocks.items())))

# Print the regions
print(f"gate_coverage: {'region':<10} {'top flops':>9} {'partition flops':>15}  gate")
gated = 0
for region in GATES + sorted(set(gates_found) - set(GATES)):
    if region not in gates_found:
        continue
    inside = len(region_partitions[region]) * partition_core_flops
    gated += region_flops[region] + inside
    names = " ".join(region_partitions[region])
    print(f"gate_coverage: {region:<10} {region_flops[region]:>9} {inside:>15}  "
          f"{gates_found[region].getName()}{'  ' + names if names else ''}")
    if region_flops[region] + inside == 0:
        misses.append(f"gate {region} reaches no flop")
print(f"gate_coverage: {'always on':<10} {always_on:>9} {0:>15}")
ungated_partitions = partitions - sum(len(names) for names in region_partitions.values())
total = always_on + sum(region_flops.values()) + partitions * partition_core_flops
print(f"gate_coverage: partition clk_core flops {partition_core_flops} each, "
      f"{ungated_partitions} partitions without a gate")

# Check every enable against the plan
for region in GATES:
    if region not in gates_found:
        continue
    gate = gates_found[region]
    net = gate.findITerm("ENA").getNet()
    source = driver_of(net) if net else None
    if source is None or isinstance(source, odb.dbBTerm):
        misses.append(f"gate {region}: enable is {'a port' if source else 'undriven'}, not a flop")
        continue
    driver = source.getInst()
    if not is_flop(driver):
        chain = [f"{driver.getName()} ({driver.getMaster().getName()})"]
        upstream = driver
        while PASS_CELL.match(upstream.getMaster().getName()):
            upstream_source = driver_of(upstream.findITerm("A").getNet())
            if upstream_source is None or isinstance(upstream_source, odb.dbBTerm):
                break
            upstream = upstream_source.getInst()
            chain.append(f"{upstream.getName()} ({upstream.getMaster().getName()}"
                         f" {upstream_source.getMTerm().getName()})")
        misses.append(f"gate {region}: enable driven through {' from '.join(chain)}")
        continue
    other_gates = [iterm.getInst().getName() for iterm in net.getITerms()
                   if is_gate(iterm.getInst()) and iterm.getInst() != gate]
    if other_gates:
        misses.append(f"gate {region}: enable flop {driver.getName()} also drives {' '.join(other_gates)}")
        continue
    print(f"gate_coverage: gate {region}: enable from flop {driver.getName()} "
          f"{source.getMTerm().getName()}, fanout {len(net.getITerms()) - 1}")

# Judge
for problem in unjudged[:10]:
    print(f"gate_coverage: cannot judge: {problem}")
if len(unjudged) > 10:
    print(f"gate_coverage: cannot judge: {len(unjudged) - 10} more")
if unjudged:
    print("gate_coverage: FAIL, cannot judge")
    sys.exit(2)
share = 100.0 * gated / total if total else 0.0
passed = share >= TARGET_PERCENT
print(f"gate_coverage: clk_core flops {total}, behind a regional gate {gated} ({share:.1f}%), "
      f"target at least {TARGET_PERCENT:g}%: {'pass' if passed else 'MISS'}")
if not passed:
    misses.append(f"coverage {share:.1f}% under {TARGET_PERCENT:g}%")
for miss in misses:
    print(f"gate_coverage: MISS: {miss}")
if misses:
    print(f"gate_coverage: FAIL, {len(misses)} misses")
    sys.exit(1)
print("gate_coverage: PASS")
