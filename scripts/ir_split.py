# IR drop split by grid segment

import heapq
import math
import os
import re
import sys
import tomllib

import numpy

import odb

USAGE = ("ir_split: usage: ir_split.py [--net NET] [--path-only] IR_FOLDER LAYOUT.odb CONFIG.toml\n"
         "  reads IR_FOLDER/NET.current.csv, NET.voltage.csv and NET.log of a sign-off run, the layout "
         "that it analysed and the configuration that gave its feed points")

# Sheet resistance in ohm per square and via resistance in ohm per cut, as sign-off uses them for ASAP7
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
              "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2,
            "V8": 6.3}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PARTITION_MASTER = "tte_peer"
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                  "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Grid positions in units of 0.1 nm, the resolution of the csv files
SCALE = 10000

# Segments of the split, from the feed points down
SEGMENTS = [
    ("mesh_m9", "M9 mesh"),
    ("via_v8", "V8 arrays (M8 to M9)"),
    ("mesh_m8", "M8 mesh"),
    ("via_v7", "V7 arrays (M7 to M8)"),
    ("strap_m7", "M7 straps"),
    ("via_v6", "V6 arrays (M6 to M7)"),
    ("partition_pin", "partition M6 pins"),
    ("sram_pin", "SRAM M4 pins"),
    ("top_m6", "top M6 straps"),
    ("top_rails", "top M5 and below, rails and vias"),
]


def fail(message):
    print(f"ir_split: FAIL: {message}")
    sys.exit(1)


# Read the arguments
arguments = sys.argv[1:]
net_name = "VDD"
path_only = False
while arguments and arguments[0].startswith("--"):
    if arguments[0] == "--net" and len(arguments) > 1:
        net_name = arguments[1]
        arguments = arguments[2:]
    elif arguments[0] == "--path-only":
        path_only = True
        arguments = arguments[1:]
    else:
        print(USAGE)
        sys.exit(2)
if len(arguments) != 3:
    print(USAGE)
    sys.exit(2)
ir_folder, layout_path, config_path = arguments
current_path = os.path.join(ir_folder, f"{net_name}.current.csv")
voltage_path = os.path.join(ir_folder, f"{net_name}.voltage.csv")
log_path = os.path.join(ir_folder, f"{net_name}.log")
for path in (current_path, voltage_path, log_path, layout_path, config_path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")


def grid(text, where):
    """A csv coordinate in um as a whole number of grid units."""
    match = re.fullmatch(r"(-?)(\d+)\.(\d{4})", text)
    if not match:
        fail(f"{where}: coordinate '{text}' is not a number with four decimals")
    value = int(match.group(2)) * SCALE + int(match.group(3))
    return -value if match.group(1) else value


# Read the feed points from the configuration
try:
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {config_path}: {error}")
sources = config.get("power", {}).get("sources", {}).get(net_name)
if not sources:
    fail(f"{config_path} has no [power] sources for {net_name}")
for source in sources:
    if (len(source) != 3 or source[0] not in LAYERS or not all(isinstance(value, (int, float)) for value in source[1:])):
        fail(f"{config_path}: feed point {source} is not [layer, x, y]")
print(f"ir_split: {len(sources)} feed points for {net_name} from {config_path}")

# Read the analysis summary
reported = {}
with open(log_path) as handle:
    for line in handle:
        match = re.match(r"(Supply voltage|Worstcase voltage|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)", line)
        if match:
            try:
                reported[match.group(1)] = float(match.group(2))
            except ValueError:
                fail(f"{log_path}: cannot read '{line.strip()}'")
for key in ("Supply voltage", "Worstcase voltage", "Worstcase IR drop", "Percentage drop"):
    if key not in reported:
        fail(f"{log_path} has no '{key}' line")
if reported["Percentage drop"] <= 0:
    fail(f"{log_path}: percentage drop {reported['Percentage drop']} is not positive")
reference_volts = reported["Worstcase IR drop"] * 100 / reported["Percentage drop"]
is_ground = reported["Supply voltage"] == 0.0
print(f"ir_split: sign-off reports {reported['Worstcase IR drop'] * 1000:.1f} mV "
      f"({reported['Percentage drop']:.2f}% of {reference_volts:.3f} V)")

# Read the resistors
layer_index = {name: index for index, name in enumerate(LAYERS)}
node_ids = {}
node_layer = []
node_x = []
node_y = []


def node_of(layer, x, y):
    key = (layer, x, y)
    node = node_ids.get(key)
    if node is None:
        node = len(node_layer)
        node_ids[key] = node
        node_layer.append(layer)
        node_x.append(x)
        node_y.append(y)
    return node


rows_first = []
rows_second = []
rows_current = []
with open(current_path) as handle:
    header = handle.readline().rstrip("\n").split(",")
    if header != CURRENT_HEADER:
        fail(f"{current_path}: line 1 is not the expected header")
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split(",")
        where = f"{current_path}:{number}"
        if len(fields) != 7:
            fail(f"{where}: {len(fields)} fields, expected 7")
        if fields[0] not in layer_index or fields[3] not in layer_index:
            fail(f"{where}: unknown layer in '{line.strip()}'")
        first = node_of(layer_index[fields[0]], grid(fields[1], where), grid(fields[2], where))
        second = node_of(layer_index[fields[3]], grid(fields[4], where), grid(fields[5], where))
        try:
            current = float(fields[6])
        except ValueError:
            fail(f"{where}: current '{fields[6]}' is not a number")
        if not current >= 0 or math.isinf(current):
            fail(f"{where}: current {fields[6]} is not a finite magnitude")
        if abs(node_layer[first] - node_layer[second]) > 1:
            fail(f"{where}: a resistor across more than one cut layer")
        rows_first.append(first)
        rows_second.append(second)
        rows_current.append(current)
if not rows_current:
    fail(f"{current_path} holds no resistor")
node_layer = numpy.array(node_layer)
node_x = numpy.array(node_x, dtype=numpy.int64)
node_y = numpy.array(node_y, dtype=numpy.int64)
rows_first = numpy.array(rows_first)
rows_second = numpy.array(rows_second)
rows_current = numpy.array(rows_current)
print(f"ir_split: read {len(rows_current)} resistors between {len(node_layer)} nodes")

# Read the pin voltages
pins = []
with open(voltage_path) as handle:
    header = handle.readline().rstrip("\n").split(",")
    if header != VOLTAGE_HEADER:
        fail(f"{voltage_path}: line 1 is not the expected header")
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split(",")
        where = f"{voltage_path}:{number}"
        if len(fields) != 6:
            fail(f"{where}: {len(fields)} fields, expected 6")
        if fields[2] not in layer_index:
            fail(f"{where}: unknown layer '{fields[2]}'")
        try:
            volts = float(fields[5])
        except ValueError:
            fail(f"{where}: voltage '{fields[5]}' is not a number")
        pins.append((fields[0], grid(fields[3], where), grid(fields[4], where), volts))
if not pins:
    fail(f"{voltage_path} holds no pin")
print(f"ir_split: read {len(pins)} pin voltages")

# Read the layout
database = odb.dbDatabase.create()
try:
    odb.read_db(database, layout_path)
    block = database.getChip().getBlock()
except Exception as error:
    fail(f"cannot read {layout_path}: {error}")
net = block.findNet(net_name)
if net is None:
    fail(f"{layout_path} has no net {net_name}")
DBU_TO_GRID = SCALE // block.getDbUnitsPerMicron()
print(f"ir_split: read {block.getName()} from {layout_path}")

# Collect the wires, the via cuts and the macro pins of the net
wires = {index: [] for index in range(len(LAYERS))}
vias = []
for swire in net.getSWires():
    for box in swire.getWires():
        if box.isVia():
            definition = box.getTechVia() or box.getBlockVia()
            origin_x, origin_y = box.getViaXY()
            cuts = [(origin_x + (shape.xMin() + shape.xMax()) // 2, origin_y + (shape.yMin() + shape.yMax()) // 2)
                    for shape in definition.getBoxes() if shape.getTechLayer().getType() == "CUT"]
            bottom = definition.getBottomLayer().getName()
            if bottom not in layer_index or not cuts:
                fail(f"via {definition.getName()} at {origin_x}, {origin_y} has no cuts between known layers")
            vias.append((layer_index[bottom], box.xMin(), box.yMin(), box.xMax(), box.yMax(), cuts))
        elif box.getTechLayer().getName() in layer_index:
            wires[layer_index[box.getTechLayer().getName()]].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), "wire"))
macro_pins = {}
for iterm in net.getITerms():
    instance = iterm.getInst()
    if not instance.getMaster().isBlock():
        continue
    kind = "partition_pin" if instance.getMaster().getName() == PARTITION_MASTER else "sram_pin"
    boxes = []
    for layer, rectangle in iterm.getGeometries():
        if layer.getName() not in layer_index:
            continue
        box = (rectangle.xMin(), rectangle.yMin(), rectangle.xMax(), rectangle.yMax(), kind)
        wires[layer_index[layer.getName()]].append(box)
        boxes.append((layer_index[layer.getName()], box))
    macro_pins[instance.getName()] = boxes
print(f"ir_split: {sum(len(boxes) for boxes in wires.values())} wire and pin shapes, {len(vias)} vias, "
      f"{len(macro_pins)} macros on {net_name}")


class Buckets:
    """Rectangles in database units, found by a point in grid units."""

    SIZE = 2000

    def __init__(self, rectangles):
        self.rectangles = rectangles
        self.cells = {}
        for index, (x0, y0, x1, y1) in enumerate(box[:4] for box in rectangles):
            for column in range(x0 // self.SIZE, x1 // self.SIZE + 1):
                for row in range(y0 // self.SIZE, y1 // self.SIZE + 1):
                    self.cells.setdefault((column, row), []).append(index)

    def containing(self, x, y, margin=1):
        x //= DBU_TO_GRID
        y //= DBU_TO_GRID
        found = []
        for index in self.cells.get((x // self.SIZE, y // self.SIZE), ()):
            x0, y0, x1, y1 = self.rectangles[index][:4]
            if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                found.append(index)
        return found


# Size every wire resistor
# Sign-off counts a wire between two nodes as the larger of its x and y spans, over the side of the
# shape across that span. A diagonal pair on a strap therefore takes the strap's length as its width.
ohms = numpy.zeros(len(rows_current))
kind = numpy.empty(len(rows_current), dtype=object)
same_layer = node_layer[rows_first] == node_layer[rows_second]
wire_buckets = {index: Buckets(boxes) for index, boxes in wires.items()}
for row in numpy.nonzero(same_layer)[0]:
    first, second = rows_first[row], rows_second[row]
    layer = node_layer[first]
    buckets = wire_buckets[layer]
    middle_x = (node_x[first] + node_x[second]) // 2
    middle_y = (node_y[first] + node_y[second]) // 2
    holders = [index for index in buckets.containing(middle_x, middle_y)
               if index in buckets.containing(node_x[first], node_y[first])
               and index in buckets.containing(node_x[second], node_y[second])]
    if not holders:
        holders = buckets.containing(middle_x, middle_y)
    if not holders:
        fail(f"no {LAYERS[layer]} shape of {net_name} under the resistor at "
             f"{node_x[first] / SCALE:.4f}, {node_y[first] / SCALE:.4f}")
    span_x = abs(int(node_x[second]) - int(node_x[first]))
    span_y = abs(int(node_y[second]) - int(node_y[first]))
    x0, y0, x1, y1, owner = buckets.rectangles[holders[0]]
    for index in holders:
        if buckets.rectangles[index][4] != "wire":
            owner = buckets.rectangles[index][4]
    if span_x > span_y:
        width = (y1 - y0) * DBU_TO_GRID
        length = span_x
    else:
        width = (x1 - x0) * DBU_TO_GRID
        length = span_y
    ohms[row] = SHEET_OHMS[LAYERS[layer]] * length / width
    if owner != "wire":
        kind[row] = owner
    elif LAYERS[layer] in ("M7", "M8", "M9"):
        kind[row] = {"M7": "strap_m7", "M8": "mesh_m8", "M9": "mesh_m9"}[LAYERS[layer]]
    elif LAYERS[layer] == "M6":
        kind[row] = "top_m6"
    else:
        kind[row] = "top_rails"
print(f"ir_split: sized {int(same_layer.sum())} wire resistors")

# Share each via's cuts among the resistors that sign-off made of it
# Sign-off merges the node of every cut with nearby nodes on both layers, so a cut is given to the
# resistor whose two ends lie nearest to it.
via_rows = numpy.nonzero(~same_layer)[0]
lower = numpy.minimum(node_layer[rows_first[via_rows]], node_layer[rows_second[via_rows]])
row_cuts = numpy.zeros(len(rows_current))
row_buckets = {}
for position, row in enumerate(via_rows):
    middle_x = (node_x[rows_first[row]] + node_x[rows_second[row]]) // 2 // DBU_TO_GRID
    middle_y = (node_y[rows_first[row]] + node_y[rows_second[row]]) // 2 // DBU_TO_GRID
    key = (lower[position], middle_x // Buckets.SIZE, middle_y // Buckets.SIZE)
    row_buckets.setdefault(key, []).append(row)
margin = 500
for bottom, x0, y0, x1, y1, cuts in vias:
    candidates = []
    for column in range((x0 - margin) // Buckets.SIZE, (x1 + margin) // Buckets.SIZE + 1):
        for band in range((y0 - margin) // Buckets.SIZE, (y1 + margin) // Buckets.SIZE + 1):
            for row in row_buckets.get((bottom, column, band), ()):
                ends_x = (node_x[rows_first[row]], node_x[rows_second[row]])
                ends_y = (node_y[rows_first[row]], node_y[rows_second[row]])
                if all((x0 - margin) * DBU_TO_GRID <= x <= (x1 + margin) * DBU_TO_GRID for x in ends_x) and \
                   all((y0 - margin) * DBU_TO_GRID <= y <= (y1 + margin) * DBU_TO_GRID for y in ends_y):
                    candidates.append(row)
    if not candidates:
        continue
    candidates = numpy.array(candidates)
    cut_x = numpy.array([cut[0] for cut in cuts]) * DBU_TO_GRID
    cut_y = numpy.array([cut[1] for cut in cuts]) * DBU_TO_GRID
    distance = numpy.zeros((len(cuts), len(candidates)))
    for ends in (rows_first[candidates], rows_second[candidates]):
        distance += numpy.hypot(cut_x[:, None] - node_x[ends][None, :], cut_y[:, None] - node_y[ends][None, :])
    nearest = numpy.argmin(distance, axis=1)
    numpy.add.at(row_cuts, candidates[nearest], 1)
unfed = [row for row in via_rows if row_cuts[row] == 0]
unplaced = [row for row in unfed if rows_current[row] > 0]
if len(unplaced) > 0.01 * len(via_rows):
    fail(f"{len(unplaced)} via resistors carrying current lie on no via of the layout")
for row in unfed:
    # A merged node can leave a resistor without a nearest cut: count it as one cut, the upper bound.
    row_cuts[row] = 1
for position, row in enumerate(via_rows):
    cut_layer = f"V{lower[position] + 1}"
    ohms[row] = CUT_OHMS[cut_layer] / row_cuts[row]
    kind[row] = {"V6": "via_v6", "V7": "via_v7", "V8": "via_v8"}.get(cut_layer, "top_rails")
print(f"ir_split: sized {len(via_rows)} via resistors, {len(unfed)} of them given one cut")

# Link each macro's pins through its terminal, as sign-off does
terminal_of = {}
extra_first = []
extra_second = []
pin_layer_nodes = {}
for name, boxes in macro_pins.items():
    terminal = len(node_layer) + len(terminal_of)
    terminal_of[name] = terminal
    for layer, (x0, y0, x1, y1, owner) in boxes:
        if layer not in pin_layer_nodes:
            members = numpy.nonzero(node_layer == layer)[0]
            pin_layer_nodes[layer] = members
        members = pin_layer_nodes[layer]
        inside = members[(node_x[members] >= x0 * DBU_TO_GRID) & (node_x[members] <= x1 * DBU_TO_GRID)
                         & (node_y[members] >= y0 * DBU_TO_GRID) & (node_y[members] <= y1 * DBU_TO_GRID)]
        if len(inside) == 0:
            fail(f"pin of {name} at {x0 / 1000:.3f}, {y0 / 1000:.3f} has no node")
        centre_x = (x0 + x1) // 2 * DBU_TO_GRID
        centre_y = (y0 + y1) // 2 * DBU_TO_GRID
        closest = inside[numpy.argmin(numpy.abs(node_x[inside] - centre_x) + numpy.abs(node_y[inside] - centre_y))]
        extra_first.append(closest)
        extra_second.append(terminal)
node_count = len(node_layer) + len(terminal_of)

# Build the graph, weighted by each resistor's drop
drop = rows_current * ohms
first_all = numpy.concatenate([rows_first, rows_second, extra_first, extra_second]).astype(numpy.int64)
second_all = numpy.concatenate([rows_second, rows_first, extra_second, extra_first]).astype(numpy.int64)
weight_all = numpy.concatenate([drop, drop, numpy.zeros(2 * len(extra_first))])
row_all = numpy.concatenate([numpy.arange(len(drop)), numpy.arange(len(drop)),
                             -numpy.ones(2 * len(extra_first), dtype=numpy.int64)])
order = numpy.argsort(first_all, kind="stable")
first_all, second_all, weight_all, row_all = first_all[order], second_all[order], weight_all[order], row_all[order]
start = numpy.searchsorted(first_all, numpy.arange(node_count + 1))

# Find the feed nodes
feeds = []
m9_nodes = numpy.nonzero(node_layer == layer_index["M9"])[0]
for layer_name, x, y in sources:
    layer = layer_index[layer_name]
    members = numpy.nonzero(node_layer == layer)[0] if layer != layer_index["M9"] else m9_nodes
    point_x, point_y = round(x * SCALE), round(y * SCALE)
    holders = wire_buckets[layer].containing(point_x, point_y)
    if not holders:
        fail(f"feed point {layer_name} {x}, {y} lies on no wire of {net_name}")
    x0, y0, x1, y1, owner = wire_buckets[layer].rectangles[holders[0]]
    # Sign-off feeds a square of the strap's width around the point.
    half = min(x1 - x0, y1 - y0) * DBU_TO_GRID // 2
    inside = members[(numpy.abs(node_x[members] - point_x) <= half) & (numpy.abs(node_y[members] - point_y) <= half)]
    if len(inside) == 0:
        fail(f"feed point {layer_name} {x}, {y} has no node")
    feeds.extend((int(node), (x, y)) for node in inside)
print(f"ir_split: {len(feeds)} feed nodes")

# Find the smallest drop from any feed point to every node
# Every resistor's drop is known but not its sign. A path that follows the current loses exactly the
# voltage difference, and any other path loses more, so the shortest path gives each node's drop.
distance = numpy.full(node_count, numpy.inf)
previous = numpy.full(node_count, -1, dtype=numpy.int64)
through = numpy.full(node_count, -1, dtype=numpy.int64)
origin = {}
queue = []
for node, point in feeds:
    distance[node] = 0.0
    origin[node] = point
    queue.append((0.0, node))
heapq.heapify(queue)
done = numpy.zeros(node_count, dtype=bool)
while queue:
    length, node = heapq.heappop(queue)
    if done[node]:
        continue
    done[node] = True
    for edge in range(start[node], start[node + 1]):
        other = second_all[edge]
        candidate = length + weight_all[edge]
        if candidate < distance[other]:
            distance[other] = candidate
            previous[other] = node
            through[other] = row_all[edge]
            heapq.heappush(queue, (candidate, other))
if not done[:len(node_layer)].all():
    fail(f"{int((~done[:len(node_layer)]).sum())} nodes cannot be reached from a feed point")
print("ir_split: solved the drop to every node")

# Place every pin on its node
rail_nodes = {}
m1 = numpy.nonzero(node_layer == layer_index["M1"])[0]
for node in m1[numpy.lexsort((node_x[m1], node_y[m1]))]:
    rail_nodes.setdefault(int(node_y[node]), []).append(node)
rail_nodes = {y: numpy.array(nodes) for y, nodes in rail_nodes.items()}
rail_rows = numpy.array(sorted(rail_nodes))
measured = []
for name, x, y, volts in pins:
    if name in terminal_of:
        node = terminal_of[name]
    else:
        row = rail_rows[numpy.argmin(numpy.abs(rail_rows - y))]
        nodes = rail_nodes[row]
        node = nodes[numpy.argmin(numpy.abs(node_x[nodes] - x))]
    sign_off = volts if is_ground else reported["Supply voltage"] - volts
    measured.append((sign_off, distance[node], name, node))
worst = max(measured, key=lambda item: item[0])
errors = numpy.array([item[1] - item[0] for item in measured])
print(f"ir_split: model against sign-off over {len(measured)} pins: mean error {errors.mean() * 1000:+.2f} mV, "
      f"largest {errors.min() * 1000:+.2f} / {errors.max() * 1000:+.2f} mV")


def split(node):
    """The drop of each segment along the path from the nearest feed point, and the path's runs."""
    totals = {key: 0.0 for key, _ in SEGMENTS}
    runs = []
    while previous[node] >= 0:
        row = through[node]
        if row >= 0:
            totals[kind[row]] += drop[row]
            if runs and runs[-1][0] == kind[row]:
                runs[-1][1] += drop[row]
                runs[-1][3] = previous[node]
            else:
                runs.append([kind[row], drop[row], node, previous[node]])
        node = previous[node]
    return totals, runs[::-1], origin.get(node)


def describe(node):
    if node >= len(node_layer):
        return "macro terminal"
    return f"{LAYERS[node_layer[node]]} {node_x[node] / SCALE:.2f}, {node_y[node] / SCALE:.2f}"


def report(title, item):
    sign_off, modelled, name, node = item
    totals, runs, feed = split(node)
    print(f"\n{title}: {name}, sign-off {sign_off * 1000:.1f} mV, model {modelled * 1000:.1f} mV, "
          f"fed at {feed[0]:.2f}, {feed[1]:.2f}")
    print(f"{'segment':36} {'mV':>7} {'share':>7} {'of supply':>9}")
    for key, label in SEGMENTS:
        if totals[key] > 0:
            print(f"{label:36} {totals[key] * 1000:7.2f} {100 * totals[key] / modelled:6.1f}% "
                  f"{100 * totals[key] / reference_volts:8.2f}%")
    print(f"{'total of the model':36} {modelled * 1000:7.2f} {100.0:6.1f}% {100 * modelled / reference_volts:8.2f}%")
    print(f"{'sign-off, not split':36} {(sign_off - modelled) * 1000:7.2f} {100 * (sign_off - modelled) / modelled:6.1f}% "
          f"{100 * (sign_off - modelled) / reference_volts:8.2f}%")
    if not path_only:
        print("path from the feed point:")
        for segment, volts, head, tail in runs:
            label = dict(SEGMENTS)[segment]
            print(f"  {label:34} {volts * 1000:7.2f} mV  {describe(tail)} to {describe(head)}")


# Report the worst pin and the worst pin of each kind
report("worst pin", worst)
kinds = {"partition": lambda name: name in terminal_of and macro_pins[name][0][1][4] == "partition_pin",
         "SRAM": lambda name: name in terminal_of and macro_pins[name][0][1][4] == "sram_pin",
         "top cell": lambda name: name not in terminal_of}
for label, test in kinds.items():
    members = [item for item in measured if test(item[2])]
    if members:
        report(f"worst {label}", max(members, key=lambda item: item[0]))

# Judge the model against sign-off at the worst pin
# The model merges via cuts into nodes only nearly as sign-off does, and comes within about 6%.
gap = abs(worst[1] - worst[0])
if gap > 0.1 * worst[0]:
    fail(f"the model gives {worst[1] * 1000:.1f} mV at {worst[2]} against sign-off's {worst[0] * 1000:.1f} mV")
print(f"\nir_split: PASS: {net_name} split at {worst[2]}, model within {100 * gap / worst[0]:.1f}% of sign-off")
