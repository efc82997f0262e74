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
        check("placed", False, f"{inst.getName()} is not placed")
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

# Check macro orientation and keep-outs at the top
if level == "tte_top":
    corr_buffers = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "tte_peer"]
    check("macro count", len(corr_buffers) == 8 and len(partitions) == 8,
          f"{len(corr_buffers)} correlation buffers and {len(partitions)} partitions")
    if corr_buffers:
        middle = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in corr_buffers) / len(corr_buffers)
        wrong = [inst.getName() for inst in corr_buffers
                 if ((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < middle) != (inst.getOrient() == "MY")]
        check("correlation buffer orientation", not wrong,
              ", ".join(wrong) or "west column MY, east column R0, pin edges facing the channel")
    strip_west = {inst.getBBox().xMin() for inst in partitions}
    check("partitions on the west edge", partitions and max(strip_west) - die.xMin() <= core.xMin() - die.xMin() + unit,
          f"strips start at {sorted(x / unit for x in strip_west)} um")
    placed_in_channels = []
    strips = sorted((inst.getBBox() for inst in partitions), key=lambda box: box.yMin())
    for lower, upper in zip(strips, strips[1:]):
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            if box.xMax() <= lower.xMax() and box.yMin() >= lower.yMax() and box.yMax() <= upper.yMin():
                placed_in_channels.append(inst.getName())
    check("channels between strips", not placed_in_channels,
          ", ".join(placed_in_channels[:5]) or "no standard cell between the strips")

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
