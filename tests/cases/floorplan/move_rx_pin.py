# Floorplan check fault: an rx pin on the wrong edge
#
# Run as: openroad -python -exit tests/cases/floorplan/move_rx_pin.py GOOD.odb BAD.odb

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()

# Move rx_valid from the west edge to the east edge
port = block.findBTerm("rx_valid")
for bpin in port.getBPins():
    for box in bpin.getBoxes():
        width = box.xMax() - box.xMin()
        layer = box.getTechLayer()
        y_low = box.yMin()
        y_high = box.yMax()
    odb.dbBPin_destroy(bpin)
bpin = odb.dbBPin_create(port)
odb.dbBox_create(bpin, layer, die.xMax() - width, y_low, die.xMax(), y_high)
bpin.setPlacementStatus("PLACED")
odb.write_db(database, sys.argv[2])
print(f"move_rx_pin: rx_valid moved to the east edge in {sys.argv[2]}")
