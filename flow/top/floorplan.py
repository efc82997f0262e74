# Top floorplan

import math
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    design.evalTclString(command)


# Read the kit, the views of the partition and SRAMs, and the netlist
tcl(f"source {os.environ['FLOW_DIR']}/scripts/open.tcl")
for lef in [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]:
    tcl(f"read_lef {lef}")
tcl(f"read_verilog {os.environ['NETLIST']}")
tcl(f"link_design {os.environ['DESIGN']}")
tcl(f"source {os.environ['FLOW_DIR']}/scripts/constraints.tcl")

database = design.getDb()
block = design.getBlock()
technology = database.getTech()
dbu = block.getDbUnitsPerMicron()
site = next(lib.findSite(os.environ["SITE"]) for lib in database.getLibs() if lib.findSite(os.environ["SITE"]))
site_width = site.getWidth()
row_height = site.getHeight()


def um(value):
    return int(round(value * dbu))


def microns(value):
    return value / dbu


def snap_up(value, step):
    return int(math.ceil(value / step)) * step


def snap_down(value, step):
    return int(math.floor(value / step)) * step


# Sizes and margins
# Macros sit on multiples of 0.432 um in x (sites and the M3 to M5 tracks) and 2.16 um in y
# (rows and the M4 track), so that their pins land on the top's tracks.
utilization = float(os.environ["UTILIZATION"]) / 100
max_aspect = 1.3
x_step = um(0.432)
y_step = um(2.16)
margin = um(2.16)
strip_spacing = um(0.54)
strip_halo = um(1.08)
sram_halo = um(1.08)
buffer_column = um(2.16)
min_region = um(2.0)
min_channel = um(10.8)
north_band = um(2.7)

# Find the partitions and SRAMs by their masters
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
strips = sorted([inst for inst in macros if inst.getMaster().getName() == "tte_peer"],
                key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
corr_buffers = sorted([inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"],
                      key=lambda inst: inst.getName())
ts_buffers = sorted([inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"],
                    key=lambda inst: inst.getName())
if (len(strips), len(corr_buffers), len(ts_buffers)) != (8, 8, 2) or len(macros) != 18:
    raise SystemExit(f"floorplan: expected 8 partitions, 8 + 2 SRAMs, found {[inst.getName() for inst in macros]}")
strip_width = strips[0].getMaster().getWidth()
strip_height = strips[0].getMaster().getHeight()
corr_width = corr_buffers[0].getMaster().getWidth()
corr_height = corr_buffers[0].getMaster().getHeight()
ts_width = ts_buffers[0].getMaster().getWidth()
ts_height = ts_buffers[0].getMaster().getHeight()

# Measure the top's own cells, each flop at the size of the scan flop that replaces it
scan_master = database.findMaster(os.environ["SCAN_FLOP_CELL"])
cell_area = 0
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName() == os.environ["FLOP_CELL"]:
        master = scan_master
    cell_area += master.getWidth() * master.getHeight()
    cell_count += 1
print(f"floorplan: {cell_count} top cells, {cell_area / dbu / dbu:.1f} um2 with scan flops")

# Stack the strips east of the rx buffer column, u_peer_0 at the north beside the ring ports
# The ring enters at the north, passes u_peer_0 first and leaves from u_peer_7 at the south. The pitch is a
# multiple of 2.16 um, so that every strip's pins land on the top's M4 tracks.
strip_pitch = snap_up(strip_height + strip_spacing, y_step)
core_x0 = margin
core_y0 = margin
strip_x = snap_up(core_x0 + buffer_column + strip_halo, x_step)
stack_height = 7 * strip_pitch + strip_height
core_height = snap_up(stack_height, row_height)
strip_place = {}
for index, inst in enumerate(strips):
    strip_place[inst.getName()] = (strip_x, core_y0 + (7 - index) * strip_pitch, "R0")
strip_east = strip_x + strip_width

# Put each correlation buffer beside its own strip's report pins, mirrored so that its pins face east
corr_x = snap_up(strip_east + strip_halo + sram_halo, x_step)
corr_east = corr_x + corr_width
sram_place = {}
for index, inst in enumerate(corr_buffers):
    sram_place[inst.getName()] = (corr_x, strip_place[strips[index].getName()][1], "MY")

# Stack the timestamp buffers at the north-east corner under the message port, pins facing the channel
# A band of rows above them holds the message port's buffers.
channel_x0 = corr_east + sram_halo
ts_north = snap_down(core_y0 + core_height - north_band - ts_height, y_step)
ts_south = snap_down(ts_north - sram_halo - sram_halo - ts_height, y_step)


def place_ts(channel):
    x = snap_up(channel_x0 + channel + sram_halo, x_step)
    sram_place[ts_buffers[0].getName()] = (x, ts_north, "R0")
    sram_place[ts_buffers[1].getName()] = (x, ts_south, "R0")
    return core_x0 + snap_up(x + ts_width - core_x0, x_step)


def keepouts():
    """The strip stack with its halo, and every SRAM with its own."""
    boxes = [(strip_x - strip_halo, core_y0, strip_east + strip_halo, core_y0 + core_height)]
    for name, (x, y, orient) in sram_place.items():
        master = block.findInst(name).getMaster()
        boxes.append((x - sram_halo, y - sram_halo, x + master.getWidth() + sram_halo, y + master.getHeight() + sram_halo))
    return boxes


def row_segments(core_x1):
    """Free stretches of each row, those under the minimum width dropped."""
    segments = []
    dropped = []
    cuts_all = keepouts()
    for y in range(core_y0, core_y0 + core_height, row_height):
        cuts = sorted((x0, x1) for x0, y0, x1, y1 in cuts_all if y0 < y + row_height and y1 > y)
        start = core_x0
        for x0, x1 in cuts + [(core_x1, core_x1)]:
            x0 = core_x0 + snap_down(x0 - core_x0, site_width)
            if x0 > start:
                (segments if x0 - start >= min_region else dropped).append((start, y, x0))
            start = max(start, core_x0 + snap_up(x1 - core_x0, site_width))
    return segments, dropped


# Count the taps that the floorplan adds to the rows of the top's cells
# The rx buffer column holds only its buffers and taps, so its rows are left out of the utilization.
# Each row stretch gets an end cap at both ends, and the taps stand a distance apart on every other
# row, staggered, which comes to about one tap for each four distances of row.
column_x1 = strip_x - strip_halo
tap_master = database.findMaster(os.environ["TAP_CELL"])
tap_distance = um(float(os.environ["TAP_DISTANCE"]))


def plan(segments):
    """The planned cell area and row area outside the rx buffer column."""
    outside = [(x0, y, x1) for x0, y, x1 in segments if x0 >= column_x1]
    length = sum(x1 - x0 for x0, y, x1 in outside)
    taps = 2 * len(outside) + length / (4 * tap_distance)
    return cell_area + taps * tap_master.getWidth() * tap_master.getHeight(), length * row_height


# Widen the channel between the correlation buffers and the timestamp buffers until the top's cells
# fill the rows at the planned utilization, and keep the width that comes nearest to it
channel = min_channel
trials = []
while True:
    core_x1 = place_ts(channel)
    segments, dropped = row_segments(core_x1)
    planned, row_area = plan(segments)
    trials.append((abs(planned / row_area - utilization), channel))
    if planned <= utilization * row_area:
        break
    channel += x_step
channel = min(trials)[1]
core_x1 = place_ts(channel)
segments, dropped = row_segments(core_x1)
planned, row_area = plan(segments)
die_width = core_x1 + margin
die_height = core_y0 + core_height + margin
aspect = max(die_width, die_height) / min(die_width, die_height)
print(f"floorplan: die {microns(die_width):.3f} x {microns(die_height):.3f} um, aspect {aspect:.3f}, "
      f"top rows {row_area / dbu / dbu:.1f} um2 at {100 * planned / row_area:.1f}% with taps, outside the rx column")
if aspect > max_aspect:
    raise SystemExit(f"floorplan: aspect ratio {aspect:.3f} is over {max_aspect}")

# Make the die, rows and tracks, then keep only the free stretches of each row
tcl(f"initialize_floorplan -die_area {{0 0 {microns(die_width)} {microns(die_height)}}} "
    f"-core_area {{{microns(core_x0)} {microns(core_y0)} {microns(core_x1)} {microns(core_y0 + core_height)}}} "
    f"-site {os.environ['SITE']}")
tcl(f"source {os.environ['TRACKS_TCL']}")
row_orient = {row.getOrigin()[1]: row.getOrient() for row in block.getRows()}
for row in list(block.getRows()):
    odb.dbRow.destroy(row)
for index, (x0, y, x1) in enumerate(segments):
    odb.dbRow.create(block, f"ROW_{index}", site, x0, y, row_orient[y], "HORIZONTAL", (x1 - x0) // site_width, site_width)
print(f"floorplan: {len(segments)} row stretches, {len(dropped)} under {microns(min_region):.0f} um left out")

# Place and fix the partitions and SRAMs
for name, (x, y, orient) in {**strip_place, **sram_place}.items():
    inst = block.findInst(name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        raise SystemExit(f"floorplan: {name} landed at {box.xMin()} {box.yMin()}, not {x} {y}")

# Block standard cells from the keep-outs and the stretches too short for taps
for x0, y0, x1, y1 in keepouts():
    odb.dbBlockage.create(block, x0, y0, x1, y1)
for x0, y, x1 in dropped:
    odb.dbBlockage.create(block, x0, y, x1, y + row_height)

# Pins
# West and east edges use M4, the north edge M5. Each rx port lies beside its partition's pin.
pin_layers = {"west": technology.findLayer("M4"), "east": technology.findLayer("M4"), "north": technology.findLayer("M5")}
die = block.getDieArea()
taken = {edge: set() for edge in pin_layers}


def tracks(edge):
    grid = block.findTrackGrid(pin_layers[edge])
    if edge == "north":
        return sorted(x for x in grid.getGridX() if die.xMin() + margin <= x <= die.xMax() - margin)
    return sorted(y for y in grid.getGridY() if die.yMin() + margin <= y <= die.yMax() - margin)


edge_tracks = {edge: tracks(edge) for edge in pin_layers}


def place_pin(bterm, edge, position, spacing=4):
    """Put a pin on the free track nearest the position, keeping spacing tracks to its neighbours."""
    layer = pin_layers[edge]
    choices = edge_tracks[edge]
    nearest = min(range(len(choices)), key=lambda index: abs(choices[index] - position))
    for offset in sorted(range(-len(choices), len(choices)), key=abs):
        index = nearest + offset
        if 0 <= index < len(choices) and all(index + near not in taken[edge] for near in range(1 - spacing, spacing)):
            break
    else:
        raise SystemExit(f"floorplan: no free track for {bterm.getName()} on the {edge} edge")
    taken[edge].add(index)
    track = choices[index]
    half = layer.getWidth() // 2
    length = um(0.5)
    for old in bterm.getBPins():
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    if edge == "west":
        odb.dbBox.create(pin, layer, die.xMin(), track - half, die.xMin() + length, track + half)
    elif edge == "east":
        odb.dbBox.create(pin, layer, die.xMax() - length, track - half, die.xMax(), track + half)
    else:
        odb.dbBox.create(pin, layer, track - half, die.yMax() - length, track + half, die.yMax())
    pin.setPlacementStatus("FIRM")


def ports(pattern):
    found = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    if not found:
        raise SystemExit(f"floorplan: {pattern} names no port")
    return sorted(found, key=lambda bterm: [int(part) if part.isdigit() else part
                                            for part in re.split(r"(\d+)", bterm.getName())])


# Put each rx port beside the pin of its partition that it drives
placed = set()
for inst in strips:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        if box.xMin() != inst.getBBox().xMin():
            continue
        for bterm in net.getBTerms():
            place_pin(bterm, "west", (box.yMin() + box.yMax()) // 2, spacing=2)
            placed.add(bterm.getName())
rx_ports = ports(r"rx_(clk|rst_n|valid)_\d|rx_data_\d\[\d+\]")
if {bterm.getName() for bterm in rx_ports} != placed:
    raise SystemExit("floorplan: some rx ports do not face their partition's pins")


def spread(bterms, edge, centre, step):
    """Pins in order, step um apart, centred on a position."""
    start = centre - (len(bterms) - 1) * um(step) // 2
    for index, bterm in enumerate(bterms):
        place_pin(bterm, edge, start + index * um(step))


# East edge: the clock between the time of day inputs and the correction outputs
east_centre = (die.yMin() + die.yMax()) // 2
place_pin(ports("clk_core")[0], "east", east_centre)
spread(ports(r"core_rst_n|tod_in_strobe|tod_in_time\[\d+\]"), "east", east_centre + um(22), 0.576)
spread(ports(r"corr_out_(valid|peer\[\d\]|word\[\d+\])"), "east", east_centre - um(18), 0.576)

# North edge: the message port over the channel and the timestamp buffers, the ring and test ports over
# the correlation column
message_centre = (channel_x0 + core_x1) // 2
spread(ports(r"msg_in_(valid|ready|data\[\d+\])"), "north", message_centre - um(13), 0.192)
spread(ports(r"msg_out_(valid|ready|data\[\d+\])"), "north", message_centre + um(13), 0.192)
column_centre = (corr_x + corr_east) // 2
spread(ports(r"ring_(clk|rst_n|in_valid|in_data\[\d\]|out_valid|out_data\[\d\])"), "north", column_centre - um(4), 0.192)
spread(ports(r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]"), "north", column_centre + um(4), 0.192)
unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise SystemExit(f"floorplan: no edge for {', '.join(unplaced)}")

# Insert taps and end caps on the remaining rows
tcl(f"tapcell -distance {os.environ['TAP_DISTANCE']} -tapcell_master {os.environ['TAP_CELL']} "
    f"-endcap_master {os.environ['TAP_CELL']} -halo_width_x {microns(sram_halo)} -halo_width_y {microns(sram_halo)}")

# Buffer every sample port in the west column, on the row of its pin
# The buffer drives every load of the port, the partition's pin and any top synchronizer, and is fixed,
# so the column holds nothing else.
column_x1 = strip_x - strip_halo
buffer_master = database.findMaster(os.environ["PORT_BUFFER"])
taken_sites = []
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.isFixed() and not inst.getMaster().isBlock() and box.xMin() < column_x1:
        taken_sites.append((box.xMin(), box.yMin(), box.xMax()))


def free_spot(y):
    """The first site east of the taps in a row of the column that fits a buffer."""
    width = buffer_master.getWidth()
    x = core_x0
    for x0, y0, x1 in sorted(taken_sites):
        if y0 == y and x0 < x + width and x1 > x:
            x = core_x0 + snap_up(x1 - core_x0, site_width)
    if x + width > column_x1:
        return None
    return x


buffer_count = 0
for bterm in rx_ports:
    net = bterm.getNet()
    stem = re.sub(r"\W+", "_", bterm.getName()).strip("_")
    buffer = odb.dbInst.create(block, buffer_master, f"{stem}_buffer")
    buffered = odb.dbNet.create(block, f"{stem}_buffered")
    for iterm in list(net.getITerms()):
        iterm.disconnect()
        iterm.connect(buffered)
    for iterm in buffer.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        iterm.connect(net if iterm.isInputSignal() else buffered)
    pin_y = bterm.getBPins()[0].getBBox().yCenter()
    row_y = core_y0 + snap_down(pin_y - core_y0, row_height)
    for offset in sorted(range(-8, 9), key=abs):
        y = row_y + offset * row_height
        x = free_spot(y) if core_y0 <= y < core_y0 + core_height else None
        if x is not None:
            break
    else:
        raise SystemExit(f"floorplan: no room in the west column for {bterm.getName()}'s buffer")
    buffer.setOrient(row_orient[y])
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("FIRM")
    taken_sites.append((x, y, x + buffer_master.getWidth()))
    buffer_count += 1

# Fence the column with its buffers and taps, so that the placers put nothing else there
column = odb.dbRegion.create(block, "rx_buffer_column")
column.setRegionType("EXCLUSIVE")
odb.dbBox.create(column, core_x0, core_y0, column_x1, core_y0 + core_height)
fenced = 0
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.isFixed() and not inst.getMaster().isBlock() and box.xMax() <= column_x1:
        column.addInst(inst)
        fenced += 1
print(f"floorplan: {buffer_count} rx port buffers in the west column, {fenced} cells fenced there")

# Measure the rows and cells as built outside the rx column, taps included
built_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and inst.getRegion() is None:
        master = scan_master if master.getName() == os.environ["FLOP_CELL"] else master
        built_cells += master.getWidth() * master.getHeight()
built_rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows() if row.getBBox().xMin() >= column_x1)
print(f"floorplan: built {built_cells / dbu / dbu:.1f} um2 of cells over {built_rows / dbu / dbu:.1f} um2 of rows "
      f"outside the rx column, {100 * built_cells / built_rows:.1f}%")

# Report the die, the core and each macro's place
lines = [
    f"die_um {microns(die_width):.3f} {microns(die_height):.3f}",
    f"core_um {microns(core_x0):.3f} {microns(core_y0):.3f} {microns(core_x1):.3f} {microns(core_y0 + core_height):.3f}",
    f"aspect {aspect:.3f}",
    f"top_cells {cell_count}",
    f"top_cell_area_um2 {cell_area / dbu / dbu:.1f}",
    f"top_row_area_um2 {row_area / dbu / dbu:.1f}",
    f"top_planned_area_um2 {planned / dbu / dbu:.1f}",
    f"top_planned_utilization_pct {100 * planned / row_area:.1f}",
    f"top_built_area_um2 {built_cells / dbu / dbu:.1f}",
    f"top_built_row_area_um2 {built_rows / dbu / dbu:.1f}",
    f"top_utilization_pct {100 * built_cells / built_rows:.1f}",
    f"rx_buffers {buffer_count}",
    f"buffer_column_um {microns(core_x0):.3f} {microns(column_x1):.3f}",
    f"strip_channel_um {microns(strip_pitch - strip_height):.3f}",
    f"corr_column_um {microns(corr_x):.3f} {microns(corr_east):.3f}",
    f"channel_um {microns(channel):.3f}",
]
for name, (x, y, orient) in {**strip_place, **sram_place}.items():
    inst = block.findInst(name)
    box = inst.getBBox()
    lines.append(f"macro {name} {inst.getMaster().getName()} {orient} "
                 f"{microns(box.xMin()):.3f} {microns(box.yMin()):.3f} {microns(box.xMax()):.3f} {microns(box.yMax()):.3f}")
with open(os.path.join(os.environ["REPORT_DIR"], "floorplan.txt"), "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(f"floorplan: {line}" for line in lines))

odb.write_db(database, os.environ["OUTPUT_DB"])
