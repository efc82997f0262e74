# Pin placement

import fnmatch
import math
import os
import re

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
tech = database.getTech()
layer = tech.findLayer(os.environ["PIN_LAYER"])
die = block.getDieArea()
grid = tech.getManufacturingGrid()


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def expand(pattern, free):
    """Ports that a pattern names, in order: a range as written, a wildcard from the highest bit down."""
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if found:
        base, first, last = found.group(1), int(found.group(2)), int(found.group(3))
        step = -1 if first > last else 1
        names = [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        return [name for name in names if name in free]
    names = [name for name in free if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
    return sorted(names, key=lambda name: (re.sub(r"\[\d+\]$", "", name), -bit_of(name)))


# Find every port and give each to its edge
free = {bterm.getName(): bterm for bterm in block.getBTerms()}
edges = {}
for edge in ("west", "east"):
    edges[edge] = []
    for pattern in os.environ[f"{edge.upper()}_PINS"].split():
        names = expand(pattern, free)
        if not names:
            raise SystemExit(f"pins: {pattern} names no port")
        for name in names:
            edges[edge].append(free.pop(name))
if free:
    raise SystemExit(f"pins: no edge given for {', '.join(sorted(free))}")

# Size a pin to the layer's width and minimum area
width = layer.getWidth()
length = max(2 * width, math.ceil(layer.getArea() * 1e6 / width / grid) * grid) if layer.hasArea() else 2 * width

# Find the layer's tracks across the edge
track_grid = block.findTrackGrid(layer)
tracks = sorted(set(track_grid.getGridY()))
margin = int(float(os.environ["PIN_MARGIN_UM"]) * block.getDbUnitsPerMicron())
tracks = [y for y in tracks if die.yMin() + margin <= y <= die.yMax() - margin]

# Spread each edge's pins evenly over its tracks, from north to south
for edge, bterms in edges.items():
    if len(bterms) > len(tracks) // 2:
        raise SystemExit(f"pins: {len(bterms)} pins do not fit {len(tracks)} tracks on the {edge} edge")
    step = len(tracks) / len(bterms)
    for index, bterm in enumerate(bterms):
        y = tracks[len(tracks) - 1 - int((index + 0.5) * step)]
        for old in bterm.getBPins():
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(bterm)
        if edge == "west":
            odb.dbBox.create(pin, layer, die.xMin(), y - width // 2, die.xMin() + length, y + width // 2)
        else:
            odb.dbBox.create(pin, layer, die.xMax() - length, y - width // 2, die.xMax(), y + width // 2)
        pin.setPlacementStatus("FIRM")
    print(f"pins: {len(bterms)} on the {edge} edge, {bterms[0].getName()} to {bterms[-1].getName()}, every {step:.1f} tracks")

odb.write_db(database, os.environ["OUTPUT_DB"])
