# Bump feed points

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Write sign-off's feed points for the package's bump array")
parser.add_argument("database", help="database with the top's power grid")
parser.add_argument("config", help="sign-off configuration whose [power] sources are rewritten")
parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch, um")
parser.add_argument("--pad", type=float, default=16.0, help="bump pad side, um")
parser.add_argument("--step", type=float, default=4.0, help="feed point spacing along a strap, um")
parser.add_argument("--layer", default="M9")
parser.add_argument("--check", action="store_true", help="fail if the configuration's sources differ, rewrite nothing")
arguments = parser.parse_args()

# Read the grid's straps on the bump layer
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"bump_sources: no net {name}")
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != arguments.layer:
                continue
            straps[name].append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not straps[name]:
        sys.exit(f"bump_sources: {name} has no {arguments.layer} straps")
print(f"bump_sources: {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on {arguments.layer}")

# Put points on each rail's straps under each of its bumps' pads
# Bump (i, j) stands at half a pitch plus i and j pitches from the die's corner, VDD where i + j is even.
width = die.dx() / dbu
height = die.dy() / dbu
half = arguments.pad / 2
sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
columns = int((width - arguments.pitch / 2) // arguments.pitch) + 1
rows = int((height - arguments.pitch / 2) // arguments.pitch) + 1
for i in range(columns):
    for j in range(rows):
        x = arguments.pitch / 2 + i * arguments.pitch
        y = arguments.pitch / 2 + j * arguments.pitch
        rail = "VDD" if (i + j) % 2 == 0 else "VSS"
        points = []
        for x0, y0, x1, y1 in straps[rail]:
            centre = (x0 + x1) / 2
            if not x - half <= centre <= x + half:
                continue
            offset = -half + arguments.step / 2
            while offset < half:
                point_y = y + offset
                if y0 <= point_y <= y1:
                    points.append([arguments.layer, round(centre, 3), round(point_y, 3)])
                offset += arguments.step
        if not points:
            sys.exit(f"bump_sources: the {rail} bump at ({x:.1f}, {y:.1f}) um covers no {rail} strap")
        sources[rail].extend(points)
        bumps[rail] += 1
print(f"bump_sources: {columns} x {rows} bumps, {bumps['VDD']} VDD with {len(sources['VDD'])} points, "
      f"{bumps['VSS']} VSS with {len(sources['VSS'])} points")

# Rewrite the [power] sources between their marker lines
lines = [
    "# Feed points under the package's bumps, written by scripts/bump_sources.py from the grid",
    f"# Bumps on a {arguments.pitch:g} um pitch, VDD and VSS in a checkerboard, {arguments.pad:g} um pads",
    "[power]",
]
for rail in ("VDD", "VSS"):
    entries = ", ".join(f'["{layer}", {px:.3f}, {py:.3f}]' for layer, px, py in sources[rail])
    lines.append(f"sources.{rail} = [{entries}]")
text = open(arguments.config).read()
pattern = re.compile(r"# Feed points under the package's bumps.*?\nsources\.VSS = \[[^\n]*\]\n", re.S)
if not pattern.search(text):
    sys.exit(f"bump_sources: {arguments.config} has no generated [power] block to replace")
written = pattern.sub(lambda match: "\n".join(lines) + "\n", text)
if arguments.check:
    if written != text:
        sys.exit(f"bump_sources: the sources in {arguments.config} do not match the grid")
    print(f"bump_sources: the sources in {arguments.config} match the grid")
else:
    with open(arguments.config, "w") as config:
        config.write(written)
    print(f"bump_sources: {arguments.config} rewritten")
