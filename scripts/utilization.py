# Utilization of each level

import os
import re
import sys

import odb

TARGETS = {"tte_peer": 58.0, "tte_top": 52.0}
# Allow for rounding the core to whole rows and sites, and for the taps placed after it is sized
TOLERANCE_POINTS = 1.0
PARTITION_MASTER = "tte_peer"
FLOP_CELL = "DFFHQNx1_ASAP7_75t_R"
SCAN_FLOP_CELL = "SDFHx1_ASAP7_75t_R"
EXCLUDED = re.compile(r"^(FILLER|DECAP)")

USAGE = ("utilization: usage: utilization.py [--tolerance POINTS] TOP_FLOORPLAN.odb PARTITION_FLOORPLAN.odb "
         "[TOP_LATER.odb PARTITION_LATER.odb]")

# Read the arguments
arguments = sys.argv[1:]
tolerance = TOLERANCE_POINTS
if arguments[:1] == ["--tolerance"]:
    try:
        tolerance = float(arguments[1])
    except (IndexError, ValueError):
        print(USAGE)
        sys.exit(2)
    if not 0 <= tolerance <= TOLERANCE_POINTS:
        print(f"utilization: a tolerance of {tolerance:g} points is not within 0 to {TOLERANCE_POINTS:g}")
        sys.exit(2)
    arguments = arguments[2:]
if len(arguments) not in (2, 4):
    print(USAGE)
    sys.exit(2)


def read_block(path):
    if not os.path.isfile(path):
        print(f"utilization: cannot read {path}: no such file")
        sys.exit(2)
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
        block = database.getChip().getBlock()
    except Exception as error:
        print(f"utilization: cannot read {path}: {error}")
        sys.exit(2)
    print(f"utilization: read {block.getName()} from {path}, {len(block.getInsts())} instances")
    return database, block


def measure(path):
    """The level's name, its utilization in percent and a line that explains it.

    A partition's cells are counted over its core, the top's own cells over its rows, which lie only
    where cells can stand. Taps and ties count, fill and decap do not. A plain flop counts at the size
    of the scan flop that replaces it, as the floorplan sizes the core before the swap. A fenced
    region (the top's rx buffer column) holds only its own cells, so its rows and cells are left out.
    """
    database, block = read_block(path)
    name = block.getName()
    if name not in TARGETS:
        print(f"utilization: {path} holds {name}, not a level of the plan")
        sys.exit(2)
    scan_master = database.findMaster(SCAN_FLOP_CELL)
    if scan_master is None:
        print(f"utilization: {path} has no {SCAN_FLOP_CELL}")
        sys.exit(2)
    scan_area = scan_master.getWidth() * scan_master.getHeight()
    unit = block.getDbUnitsPerMicron()

    # Add up the standard cells
    cell_area = 0
    cell_count = 0
    plain_flops = 0
    partitions = 0
    placed = 0
    fences = [box for region in block.getRegions() if region.getRegionType() == "EXCLUSIVE"
              for box in region.getBoundaries()]
    fenced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            partitions += master.getName() == PARTITION_MASTER
            continue
        if inst.getRegion() is not None and inst.getRegion().getRegionType() == "EXCLUSIVE":
            fenced += 1
            continue
        if master.isFiller() or master.getType() == "CORE_SPACER" or EXCLUDED.match(master.getName()):
            continue
        cell_count += 1
        if master.getName() == FLOP_CELL:
            plain_flops += 1
            cell_area += scan_area
        else:
            cell_area += master.getWidth() * master.getHeight()
        if master.getType() != "CORE_WELLTAP" and inst.isPlaced():
            placed += 1
    if cell_count == 0:
        print(f"utilization: {name}: no standard cells in {path}")
        sys.exit(2)

    # Divide by the core or the rows
    if name == "tte_peer":
        core = block.getCoreArea()
        area = core.dx() * core.dy()
        where = f"core {core.dx() / unit:.2f} x {core.dy() / unit:.2f} um"
    else:
        rows = [row for row in block.getRows()
                if not any(box.xMin() <= row.getBBox().xMin() and row.getBBox().xMax() <= box.xMax()
                           and box.yMin() <= row.getBBox().yMin() and row.getBBox().yMax() <= box.yMax()
                           for box in fences)]
        area = sum(row.getBBox().dx() * row.getBBox().dy() for row in rows)
        where = (f"{len(rows)} rows of {area / unit / unit:.1f} um2 beside {partitions} partitions, "
                 f"{fenced} fenced cells and their rows left out")
    if area == 0:
        print(f"utilization: {name}: no core or rows in {path}")
        sys.exit(2)
    percent = 100.0 * cell_area / area
    placed = placed > cell_count // 2
    stage = "placed" if placed else "not placed yet"
    print(f"utilization: {name}: {cell_count} cells ({plain_flops} plain flops at scan size, {stage}), "
          f"{cell_area / unit / unit:.1f} um2 over {where}: {percent:.1f}%")
    return name, percent, placed


# Measure the floorplan of each level
results = {}
for path in arguments[:2]:
    name, percent, placed = measure(path)
    if name in results:
        print(f"utilization: both databases hold {name}")
        sys.exit(2)
    if placed:
        print(f"utilization: {path} is placed, so its figure is not the starting utilization; "
              "give the floorplan's database")
        sys.exit(2)
    results[name] = percent

# Report the later stage for comparison
for path in arguments[2:]:
    name, percent, placed = measure(path)
    print(f"utilization: {name}: {percent - results[name]:+.1f} points from the floorplan")

# Judge the starting utilization
misses = []
for name, target in TARGETS.items():
    percent = results[name]
    passed = abs(percent - target) <= tolerance
    print(f"utilization: {name} starts at {percent:.1f}%, target {target:g}% +/- {tolerance:g}: "
          f"{'pass' if passed else 'MISS'}")
    if not passed:
        misses.append(name)
if misses:
    print(f"utilization: FAIL, {len(misses)} misses")
    sys.exit(1)
print("utilization: PASS")
