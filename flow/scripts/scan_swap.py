# Scan flop swap

import fnmatch
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()

plain_name = os.environ["FLOP_CELL"]
scan_master = database.findMaster(os.environ["SCAN_FLOP_CELL"])
excluded = os.environ["SCAN_EXCLUDE"].split()

# Find the scan enable by its port
enable_net = block.findBTerm(os.environ["SCAN_ENABLE"]).getNet()
if enable_net is None:
    raise SystemExit("scan_swap: the scan enable port has no net")

# Swap each plain flop, keeping synchronizer stages out
swapped = 0
kept = []
for inst in list(block.getInsts()):
    if inst.getMaster().getName() != plain_name:
        continue
    name = inst.getName()
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
        kept.append(name)
        continue
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, scan_master, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(enable_net)
    scan.setLocation(*location)
    scan.setPlacementStatus(status)
    swapped += 1

print(f"scan_swap: {swapped} flops swapped to {scan_master.getName()}, {len(kept)} kept as they are")
for name in kept:
    print(f"scan_swap: kept {name}")

odb.write_db(database, os.environ["OUTPUT_DB"])
