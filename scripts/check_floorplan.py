# Floorplan and scan target check
#
# Run as: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
# LEVEL is tte_peer or tte_top. Exits 1 on any miss and 2 when it cannot judge.

import fnmatch
import re
import sys

import odb

level = sys.argv[1] if len(sys.argv) > 1 else ""
database_path = sys.argv[2] if len(sys.argv) > 2 else ""
if level not in ("tte_peer", "tte_top") or not database_path:
    print("check_floorplan: usage: check_floorplan.py tte_peer|tte_top DATABASE")
    sys.exit(2)

misses = []
checked = []


def check(name, passed, detail):
    checked.append(name)
    print(f"check_floorplan: {name}: {'pass' if passed else 'MISS'}: {detail}")
    if not passed:
        misses.append(name)


def setting(path, name):
    """A make variable's value from a flow settings file."""
    with open(path) as settings:
        for line in settings:
            found = re.match(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(.*)$", line)
            if found:
                return found.group(1).strip()
    found = re.search(rf"\b{name}=(\S+)", open(path).read())
    if found:
        return found.group(1)
    print(f"check_floorplan: {name} is not set in {path}")
    sys.exit(2)


# Targets from the specification
targets = {
    "tte_peer": {"utilization": 58, "top_layer": "M6", "chains": 4, "west": ["rx_clk", "rx_rst_n", "rx_data*", "rx_valid"], "north": []},
    "tte_top": {"utilization": 52, "top_layer": "M7", "chains": 17, "west": ["rx_clk_*", "rx_rst_n_*", "rx_data_*", "rx_valid_*"],
                "north": ["msg_*", "ring_*", "scan_*", "test_mode"]},
}[level]

# Read the database
database = odb.dbDatabase.create()
try:
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
except Exception as error:
    print(f"check_floorplan: cannot read {database_path}: {error}")
    sys.exit(2)
tech = database.getTech()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
print(f"check_floorplan: {level} from {database_path}")

# Compare the flow's settings with the targets
flow_file = f"flow/{level}.mk"
if level == "tte_top":
    flow_file = "flow/top/tte_top.mk"
utilization_setting = float(setting(flow_file, "UTILIZATION" if level == "tte_peer" else "TOP_UTILIZATION"))
check("utilization setting", utilization_setting == targets["utilization"],
      f"{utilization_setting:g}% against {targets['utilization']}%")
signal_layers = setting("flow/asap7.mk" if level == "tte_peer" else flow_file,
                        "SIGNAL_LAYERS" if level == "tte_peer" else "TOP_SIGNAL_LAYERS")
check("routing layers setting", signal_layers.split("-")[-1] == targets["top_layer"],
      f"{signal_layers} ends at {targets['top_layer']}")

# Measure the utilization of the rows
standard_area = 0
macro_area = 0
tap_count = 0
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif master.getType() == "CORE_WELLTAP":
        tap_count += 1
        standard_area += area
    elif not master.isFiller():
        standard_area += area
    if not inst.isPlaced():
        unplaced.append(inst.getName())
check("placed", not unplaced, f"{len(unplaced)} instances not placed, first {', '.join(unplaced[:3])}" if unplaced
      else "every instance placed")
core_area = core.dx() * core.dy()
utilization = 100.0 * standard_area / max(core_area - macro_area, 1)
print(f"check_floorplan: core {core.dx() / unit:.2f} x {core.dy() / unit:.2f} um, "
      f"cells {standard_area / unit / unit:.0f} um2, macros {macro_area / unit / unit:.0f} um2, taps {tap_count}")
if level == "tte_peer":
    check("placed utilization", targets["utilization"] - 2 <= utilization <= 80,
          f"{utilization:.1f}% of the core, from {targets['utilization']}% at the floorplan before repair")
else:
    check("placed utilization", utilization <= 80, f"{utilization:.1f}% of the rows outside the macros")
check("taps", tap_count > 0, f"{tap_count} tap cells")

# Hold the top's outline to the aspect limit
if level == "tte_top":
    aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    check("aspect ratio", aspect <= 1.3, f"{aspect:.3f} against 1.3")


def edge_of(bterm):
    """The die edge that a pin touches, or None."""
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west"
            if box.xMax() >= die.xMax():
                return "east"
            if box.yMax() >= die.yMax():
                return "north"
            if box.yMin() <= die.yMin():
                return "south"
    return None


def pin_layers(bterm):
    return {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}


# Check every pin's edge and layer
top_routing = tech.findLayer(targets["top_layer"]).getRoutingLevel()
wrong_edge = []
wrong_layer = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = "east"
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in targets["west"]):
        wanted = "west"
    elif any(fnmatch.fnmatchcase(name, pattern) for pattern in targets["north"]):
        wanted = "north"
    if edge_of(bterm) != wanted:
        wrong_edge.append(f"{name} on {edge_of(bterm)}, wanted {wanted}")
    for layer_name in pin_layers(bterm):
        if tech.findLayer(layer_name).getRoutingLevel() > top_routing:
            wrong_layer.append(f"{name} on {layer_name}")
check("pin sides", not wrong_edge, "; ".join(wrong_edge[:5]) or "every signal pin on its edge")
check("pin layers", not wrong_layer, "; ".join(wrong_layer[:5]) or f"every signal pin at or below {targets['top_layer']}")


# Measure rows from their origins
# Every odb.Rect that dbRow.getBBox returns prints a memory leak warning when it is freed, thousands
# of lines at the top, so a row's extent is computed and held in a Span instead.
class Span:
    """A rectangle in database units, read as a dbBox is."""

    def __init__(self, x_low, y_low, x_high, y_high):
        self.box = (x_low, y_low, x_high, y_high)

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


def row_span(row):
    x, y = row.getOrigin()
    site = row.getSite()
    length = row.getSiteCount() * row.getSpacing()
    if row.getDirection() == "HORIZONTAL":
        return x, y, x + length, y + site.getHeight()
    return x, y, x + site.getWidth(), y + length


# Check macro orientation and keep-outs at the top
if level == "tte_top":
    corr_buffers = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "tte_peer"]
    check("macro count", len(corr_buffers) == 8 and len(partitions) == 8,
          f"{len(corr_buffers)} correlation buffers and {len(partitions)} partitions")

    # Face every correlation buffer's pin edge toward the collector channel
    # The pins sit on the west edge at R0, so a single column is mirrored to face east, and of two
    # columns on either side of the channel the west one is mirrored.
    columns = sorted({inst.getBBox().xMin() for inst in corr_buffers})
    wanted_orient = {x: "MY" if x == columns[0] else "R0" for x in columns}
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in corr_buffers
             if wanted_orient.get(inst.getBBox().xMin()) != inst.getOrient()]
    check("correlation buffer orientation", corr_buffers and len(columns) <= 2 and not wrong,
          ", ".join(wrong[:4]) or f"columns at x {', '.join(f'{x / unit:.3f}' for x in columns)} um, "
          f"{' and '.join(wanted_orient.values())}, pin edges facing the channel")

    # Find the strips and the column of top rows west of them
    strips = sorted(partitions, key=lambda inst: inst.getBBox().yMin())
    strip_west = {inst.getBBox().xMin() for inst in partitions}
    strips_west = min(strip_west, default=core.xMax())
    row_boxes = [(row.getName(), Span(*row_span(row))) for row in block.getRows()]
    column_rows = [box for _, box in row_boxes if box.xMax() <= strips_west]
    column = None
    column_detail = "no top rows west of the strips"
    if column_rows:
        column = Span(min(box.xMin() for box in column_rows), min(box.yMin() for box in column_rows),
                      max(box.xMax() for box in column_rows), max(box.yMax() for box in column_rows))
        column_detail = (f"{len(column_rows)} top rows west of the strips, x {column.xMin() / unit:.3f} to "
                         f"{column.xMax() / unit:.3f} um ({(column.xMax() - column.xMin()) / unit:.3f} um wide)")
    print(f"check_floorplan: west buffer column: {column_detail}")

    # Hold the strips to one column at the core's west edge, or beside the buffer column
    # A strip may stand up to one 2.16 um row step east of the column's rows, which holds its halo.
    column_east = column.xMax() if column else core.xMin()
    on_west_edge = len(strip_west) == 1 and column_east <= strips_west <= column_east + round(2.16 * unit)
    check("partitions on the west edge", on_west_edge,
          f"strips start at {', '.join(f'{x / unit:.3f}' for x in sorted(strip_west))} um, "
          f"{'the column ends' if column else 'the core starts'} at {column_east / unit:.3f} um")

    # Measure the channels between vertically adjacent strips
    cell_boxes = [(inst.getName(), inst.getBBox()) for inst in block.getInsts() if not inst.getMaster().isBlock()]
    widths = []
    wide = []
    filled = []
    for lower, upper in zip(strips, strips[1:]):
        low_box = lower.getBBox()
        high_box = upper.getBBox()
        width = high_box.yMin() - low_box.yMax()
        widths.append(width)
        if not 0 < width <= 12 * unit:
            wide.append(f"{lower.getName()} to {upper.getName()} {width / unit:.3f} um")
        x_low = max(low_box.xMin(), high_box.xMin())
        x_high = min(low_box.xMax(), high_box.xMax())
        inside = [name for name, box in cell_boxes + row_boxes
                  if box.xMin() < x_high and box.xMax() > x_low
                  and box.yMin() < high_box.yMin() and box.yMax() > low_box.yMax()]
        if inside:
            filled.append(f"{lower.getName()} to {upper.getName()} holds {len(inside)}, first {inside[0]}")
    if len(strips) != 8:
        wide.append(f"{len(strips)} strips, the plan has 8")
    check("channel widths", not wide,
          "; ".join(wide[:5]) or f"{len(widths)} channels, {min(widths) / unit:.3f} to {max(widths) / unit:.3f} um "
          f"against at most 12 um")
    check("channels between strips", not filled,
          "; ".join(filled[:5]) or "no row and no standard cell between the strips")

    # Find each partition's rx ports
    strip_of = {}
    for inst in partitions:
        found = re.fullmatch(r"u_peer_(\d+)", inst.getName())
        if found:
            strip_of[int(found.group(1))] = inst
    rx_ports = []
    for bterm in block.getBTerms():
        found = re.fullmatch(r"rx_(data|valid|rst_n|clk)_(\d+)(\[\d+\])?", bterm.getName())
        if found:
            rx_ports.append((bterm, int(found.group(2)), f"rx_{found.group(1)}{found.group(3) or ''}"))
    counts = [sum(index == peer for _, index, _ in rx_ports) for peer in range(8)]
    check("rx ports", counts == [35] * 8 and sorted(strip_of) == list(range(8)),
          f"{len(rx_ports)} rx ports, {', '.join(str(count) for count in counts)} for u_peer_0 to u_peer_7, "
          f"each needs 35")

    # Hold every rx port to the west edge beside its strip
    astray = []
    for bterm, index, _ in rx_ports:
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        strip_box = strip_of[index].getBBox() if index in strip_of else None
        if strip_box is None or not boxes:
            astray.append(f"{bterm.getName()} has {'no pin' if strip_box else 'no partition'}")
            continue
        if not all(box.xMin() <= die.xMin() and strip_box.yMin() <= box.yMin() and box.yMax() <= strip_box.yMax()
                   for box in boxes):
            astray.append(f"{bterm.getName()} at ({boxes[0].xMin() / unit:.3f}, {boxes[0].yMin() / unit:.3f}) um, "
                          f"u_peer_{index} from y {strip_box.yMin() / unit:.3f} to {strip_box.yMax() / unit:.3f} um")
    check("rx ports beside their strips", not astray,
          "; ".join(astray[:5]) or "every rx port on the west edge within its partition's height")


    def pin_label(iterm):
        return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


    def signal_terms(master, direction):
        return [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == direction]


    # Follow every rx port through one buffer in the column to its partition pin
    unbuffered = []
    rx_buffers = set()
    for bterm, index, pin_name in rx_ports:
        name = bterm.getName()
        loads = list(bterm.getNet().getITerms()) if bterm.getNet() else []
        if len(loads) != 1 or loads[0].getInst().getMaster().isBlock():
            unbuffered.append(f"{name} drives {', '.join(pin_label(iterm) for iterm in loads[:3]) or 'nothing'}")
            continue
        buffer = loads[0].getInst()
        master = buffer.getMaster()
        outputs = signal_terms(master, "OUTPUT")
        if not re.match(r"(BUF|HB)", master.getName()) or len(signal_terms(master, "INPUT")) != 1 or len(outputs) != 1:
            unbuffered.append(f"{name} drives {buffer.getName()} ({master.getName()}), not a buffer")
            continue
        box = buffer.getBBox()
        if column is None or not buffer.isPlaced() or not (column.xMin() <= box.xMin() and box.xMax() <= column.xMax()
                                                           and column.yMin() <= box.yMin() and box.yMax() <= column.yMax()):
            unbuffered.append(f"{name} drives {buffer.getName()} at ({box.xMin() / unit:.3f}, {box.yMin() / unit:.3f}) um, "
                              "outside the column")
            continue
        output_net = buffer.findITerm(outputs[0].getName()).getNet()
        partition_pins = [iterm for iterm in (output_net.getITerms() if output_net else [])
                          if iterm.getInst().getMaster().isBlock()]
        if [pin_label(iterm) for iterm in partition_pins] != [f"u_peer_{index}/{pin_name}"]:
            unbuffered.append(f"{name} drives {buffer.getName()}, which drives "
                              f"{', '.join(pin_label(iterm) for iterm in partition_pins) or 'no partition pin'}, "
                              f"not u_peer_{index}/{pin_name} alone")
            continue
        rx_buffers.add(buffer.getName())

    # Keep every other cell but the taps out of the column
    if column is not None:
        for inst in block.getInsts():
            box = inst.getBBox()
            if (inst.isPlaced() and not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"
                    and inst.getName() not in rx_buffers and box.xMin() < column.xMax() and box.xMax() > column.xMin()
                    and box.yMin() < column.yMax() and box.yMax() > column.yMin()):
                unbuffered.append(f"{inst.getName()} ({inst.getMaster().getName()}) stands in the column")
    detail = [column_detail] if column is None else []
    detail += unbuffered[:5]
    if len(unbuffered) > 5:
        detail.append(f"{len(unbuffered)} misses in all")
    check("west buffer column", column is not None and rx_ports and not unbuffered,
          "; ".join(detail) or f"each of {len(rx_ports)} rx ports drives one buffer in the column, "
          "which drives its partition pin, and the column holds no other cell but taps")

# Trace the scan chains
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
plain_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")
               and "sync_stage" not in inst.getName()]
check("scan flops", scan_flops and not plain_flops,
      f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops outside the synchronizers")
chain_heads = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
check("chain count", len(chain_heads) == targets["chains"], f"{len(chain_heads)} scan_in ports")
def through_buffers(net):
    """The nets that a net reaches through buffers, itself first."""
    reached = [net]
    for current in reached:
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("BUF", "HB")):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None and output not in reached:
                    reached.append(output)
    return reached


visited = set()
broken = []
for head in sorted(chain_heads, key=lambda bterm: bterm.getName()):
    net = head.getNet()
    length = 0
    last = None
    while net is not None:
        reached_nets = through_buffers(net)
        followers = [iterm for reached in reached_nets for iterm in reached.getITerms()
                     if iterm.getMTerm().getName() == "SI"]
        partition_pins = [iterm for reached in reached_nets for iterm in reached.getITerms()
                          if iterm.getInst().getMaster().getName() == "tte_peer"
                          and re.fullmatch(r"scan_in\[\d+\]", iterm.getMTerm().getName())]
        if not followers and len(partition_pins) == 1:
            # Step through a partition's own chain, which its level checks
            pin = partition_pins[0]
            bit = re.search(r"\d+", pin.getMTerm().getName()).group(0)
            net = pin.getInst().findITerm(f"scan_out[{bit}]").getNet()
            length += 1
            last = pin.getInst()
            continue
        if len(followers) != 1:
            break
        flop = followers[0].getInst()
        if flop.getName() in visited:
            broken.append(f"{head.getName()} loops at {flop.getName()}")
            break
        visited.add(flop.getName())
        length += 1
        last = flop
        net = flop.findITerm("QN").getNet()
    ends_at_port = net is not None and any(re.fullmatch(r"scan_out\[\d+\]", bterm.getName())
                                           for reached in through_buffers(net) for bterm in reached.getBTerms())
    if length == 0 or not ends_at_port:
        broken.append(f"{head.getName()} has {length} flops and {'reaches' if ends_at_port else 'misses'} scan_out")
    elif "sync_stage" in last.getName():
        broken.append(f"{head.getName()} ends on {last.getName()}")
    print(f"check_floorplan: chain {head.getName()}: {length} flops")
unchained = len(scan_flops) - len(visited)
check("chains", not broken and unchained == 0,
      "; ".join(broken[:5]) or f"{len(visited)} flops in {len(chain_heads)} chains, none left out")
enable_missing = [inst.getName() for inst in scan_flops if inst.findITerm("SE").getNet() is None]
check("scan enable", not enable_missing, ", ".join(enable_missing[:5]) or "every scan flop's SE is connected")

print(f"check_floorplan: {len(checked) - len(misses)} passed, {len(misses)} failed")
sys.exit(1 if misses else 0)
