# Floorplan check fault: an rx port that bypasses its buffer
#
# Run as: openroad -python -exit tests/cases/floorplan/bypass_rx_buffer.py GOOD.odb BAD.odb

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Find the buffer behind rx_valid_0
port_net = block.findBTerm("rx_valid_0").getNet()
loads = list(port_net.getITerms())
if len(loads) != 1 or loads[0].getInst().getMaster().isBlock():
    print("bypass_rx_buffer: rx_valid_0 does not drive a buffer alone, so there is none to bypass")
    sys.exit(2)
buffer = loads[0].getInst()
output_net = next(iterm.getNet() for iterm in buffer.getITerms() if iterm.isOutputSignal())

# Move the partition pin from the buffer's output to the port's own net
moved = 0
for iterm in list(output_net.getITerms()):
    if iterm.getInst().getMaster().isBlock():
        iterm.disconnect()
        iterm.connect(port_net)
        moved += 1
odb.write_db(database, sys.argv[2])
print(f"bypass_rx_buffer: {moved} partition pin moved from {buffer.getName()} to rx_valid_0 in {sys.argv[2]}")
