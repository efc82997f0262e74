# Layout view check

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("--partition-gds", help="the partition's own GDS, which the top must hold unchanged")
parser.add_argument("--empty", nargs="*", default=[], help="cells that must stay empty, with their instance counts as NAME=COUNT")
parser.add_argument("--partition-count", type=int, default=0)
arguments = parser.parse_args()

failures = []


def fail(message):
    print(f"check_gds: FAIL {message}")
    failures.append(message)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def child_counts(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


# Read the die from the DEF
die = None
design = None
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("DESIGN "):
            design = line.split()[1]
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
if die is None or design is None:
    print(f"check_gds: FAIL no DESIGN or DIEAREA in {arguments.def_file}")
    sys.exit(1)

# Read the layout
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"check_gds: read {arguments.gds}, {layout.cells()} cells, top cells {' '.join(tops)}")
if tops != [design]:
    fail(f"top cells are {tops}, not {design} alone")
    sys.exit(1)
top = layout.cell(design)

# Check the outline against the die, in DEF units of 1 nm
box = top.dbbox()
outline = [round(value * 1000) for value in (box.left, box.bottom, box.right, box.top)]
if outline != die:
    fail(f"the layout spans {outline} nm, the die {die} nm")
else:
    print(f"check_gds: {design} spans the die, {box.width():.3f} x {box.height():.3f} um")

# Allow only the named cells to be empty
expected_empty = dict(entry.split("=") for entry in arguments.empty)
children = child_counts(top)
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    if cell.name not in expected_empty:
        fail(f"cell {cell.name} is empty")
for name, count in expected_empty.items():
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
    elif not cell.is_empty():
        fail(f"cell {name} has content, the kit gives it none")
    elif children.get(name, 0) != int(count):
        fail(f"{children.get(name, 0)} instances of {name}, expected {count}")
    else:
        print(f"check_gds: {count} instances of {name}, an empty cell as the kit gives no layout")

# Compare the partition's cell with its own GDS
if arguments.partition_gds:
    own = db.Layout()
    own.read(arguments.partition_gds)
    own_cell = own.top_cells()[0]
    merged = layout.cell(own_cell.name)
    if merged is None:
        fail(f"no cell {own_cell.name} in {arguments.gds}")
    else:
        pairs = [
            ("instances", children.get(own_cell.name, 0), arguments.partition_count),
            ("outline", str(merged.dbbox()), str(own_cell.dbbox())),
            ("shapes", shape_count(layout, merged), shape_count(own, own_cell)),
            ("child cells", child_counts(merged), child_counts(own_cell)),
        ]
        for label, found, expected in pairs:
            if found != expected:
                fail(f"{own_cell.name} {label} differ: {found if label != 'child cells' else len(found)}"
                     f" against {expected if label != 'child cells' else len(expected)}")
        if not failures:
            print(f"check_gds: {arguments.partition_count} instances of {own_cell.name}, whose cell holds the same"
                  f" {shape_count(own, own_cell)} shapes and {sum(child_counts(own_cell).values())} instances"
                  f" as {arguments.partition_gds}")

if failures:
    print(f"check_gds: FAIL, {len(failures)} faults in {arguments.gds}")
    sys.exit(1)
print(f"check_gds: PASS {arguments.gds}")
