# =============================================================================
# check_floorplan.py
# Floorplan, pin and layer targets on a flow database
# =============================================================================

import argparse
import os
import re
import sys

import odb

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

ASPECT_MINIMUM       = 1.45
ASPECT_MAXIMUM       = 1.55
UTILIZATION_TARGET   = 0.56
UTILIZATION_SPREAD   = 0.015
UTILIZATION_CEILING  = 0.70
BANK_CHANNEL_UM      = 26.0
TABLE_CHANNEL_UM     = 16.0
BAND_MINIMUM_UM      = 25.0
CHANNEL_DENSITY      = 0.60
TOP_SIGNAL_LAYER     = "M7"
POWER_ONLY_LAYERS    = ("M8", "M9")
SUPPLY_NETS          = ("VDD", "VSS")
CHANNEL_TOLERANCE_UM = 0.1
TABLE_PIN_KEEPOUT_UM = 0.85

MACRO_COUNTS = {
    "fakeram7_64x256":  16,
    "fakeram7_2048x39": 4,
    "fakeram7_256x34":  2,
}

PIN_SIDES = (
    ("key_",      "west"),
    ("res_",      "east"),
    ("apb_",      "south"),
    ("scan_",     "south"),
    ("test_mode", "south"),
    ("clk",       "south"),
    ("rst_n",     "south"),
    ("pclk",      "south"),
    ("presetn",   "south"),
)

UPRIGHT_ORIENTATIONS = ("R0", "MX", "MY", "R180")

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

failures = []


def report(name, passed, figure):
    status = "pass" if passed else "FAIL"
    print(f"{status:4}  {name:34} {figure}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"FAIL  {message}")
    print("check_floorplan: FAIL (could not read the inputs)")
    sys.exit(2)


# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*(?::=|\?=|\+=|=)\s*(.*)$", line)
        if not match:
            stop(f"{path}: unparsed line '{line}'")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, key):
    if key not in settings:
        stop(f"flow setting {key} is missing")
    return settings[key]


def setting_number(settings, key):
    value = setting(settings, key)
    try:
        return float(value)
    except ValueError:
        stop(f"flow setting {key} = '{value}' is not a number")


def layer_range(settings, key):
    value = setting(settings, key)
    match = re.match(r"^M(\d+)-M(\d+)$", value)
    if not match:
        stop(f"flow setting {key} = '{value}' is not a range such as M2-M7")
    return int(match.group(1)), int(match.group(2))


def check_settings(settings):
    top = int(TOP_SIGNAL_LAYER[1:])

    value = setting_number(settings, "CORE_UTILIZATION")
    report("setting CORE_UTILIZATION", abs(value - UTILIZATION_TARGET) < 1e-6, f"{value}")

    value = setting_number(settings, "CORE_ASPECT")
    report("setting CORE_ASPECT", ASPECT_MINIMUM <= value <= ASPECT_MAXIMUM, f"{value}")

    value = setting_number(settings, "BANK_CHANNEL")
    report("setting BANK_CHANNEL", value >= BANK_CHANNEL_UM, f"{value} um")

    value = setting_number(settings, "TABLE_CHANNEL")
    report("setting TABLE_CHANNEL", value >= TABLE_CHANNEL_UM, f"{value} um")

    value = setting_number(settings, "BAND_MINIMUM")
    report("setting BAND_MINIMUM", value >= BAND_MINIMUM_UM, f"{value} um")

    value = setting_number(settings, "CHANNEL_LIMIT")
    report("setting CHANNEL_LIMIT", value <= CHANNEL_DENSITY, f"{value}")

    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = layer_range(settings, key)
        report(f"setting {key}", 1 <= low <= high <= top, f"M{low}-M{high}")


# -----------------------------------------------------------------------------
# Geometry helpers
# -----------------------------------------------------------------------------

class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @property
    def area(self):
        return max(0.0, self.x1 - self.x0) * max(0.0, self.y1 - self.y0)

    def overlap(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0),
                   min(self.x1, other.x1), min(self.y1, other.y1))

    def grow(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)


def to_box(rect, block):
    scale = block.getDbUnitsPerMicron()
    return Box(rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def overlap_area(box, others):
    # Pairwise overlaps are taken off once, which is exact while no three
    # boxes share an area.
    parts = [box.overlap(other) for other in others]
    parts = [part for part in parts if part.area > 0]
    total = sum(part.area for part in parts)
    for i in range(len(parts)):
        for j in range(i + 1, len(parts)):
            total -= parts[i].overlap(parts[j]).area
    return total


# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

def check_outline(block, core):
    width = core.x1 - core.x0
    height = core.y1 - core.y0
    aspect = height / width
    report("core aspect (height / width)", ASPECT_MINIMUM <= aspect <= ASPECT_MAXIMUM,
           f"{aspect:.3f} ({width:.1f} x {height:.1f} um)")


def check_utilization(block, core, macros, cells, placed):
    macro_area = sum(to_box(inst.getBBox(), block).area for inst in macros)
    cell_area = 0.0
    for inst in cells:
        master = inst.getMaster()
        cell_area += master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
    utilization = (macro_area + cell_area) / core.area
    figure = f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core.area:.0f} um2)"
    if placed:
        report("utilization below ceiling", utilization <= UTILIZATION_CEILING, figure)
    else:
        report("utilization at floorplan", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_SPREAD, figure)


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

def pin_edge(inst, block):
    # The kit's SRAMs have every signal pin along one edge, so the side nearest
    # the centroid of their pins is the side that the logic must face.
    box = to_box(inst.getBBox(), block)
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2 / block.getDbUnitsPerMicron())
        ys.append((shape.yMin() + shape.yMax()) / 2 / block.getDbUnitsPerMicron())
    if not xs:
        stop(f"macro {inst.getName()} has no signal pins")
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {
        "west":  x - box.x0,
        "east":  box.x1 - x,
        "south": y - box.y0,
        "north": box.y1 - y,
    }
    return min(distances, key=distances.get)


def pin_centroid(inst, block, prefix):
    points = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName().startswith(prefix):
            shape = iterm.getBBox()
            points.append((shape.yMin() + shape.yMax()) / 2 / block.getDbUnitsPerMicron())
    return sum(points) / len(points) if points else None


def free_space(inst, side, boxes, core, block):
    # Distance from the pin edge to the next macro or the core edge, looking
    # straight out across the span of that edge.
    box = to_box(inst.getBBox(), block)
    nearest = None
    neighbour = None
    for other, other_box in boxes:
        if other is inst:
            continue
        if side in ("west", "east"):
            if other_box.y1 <= box.y0 or other_box.y0 >= box.y1:
                continue
            gap = box.x0 - other_box.x1 if side == "west" else other_box.x0 - box.x1
        else:
            if other_box.x1 <= box.x0 or other_box.x0 >= box.x1:
                continue
            gap = box.y0 - other_box.y1 if side == "south" else other_box.y0 - box.y1
        if gap < 0:
            continue
        if nearest is None or gap < nearest:
            nearest, neighbour = gap, other
    edge = {"west": box.x0 - core.x0, "east": core.x1 - box.x1,
            "south": box.y0 - core.y0, "north": core.y1 - box.y1}[side]
    if nearest is None or edge < nearest:
        return edge, None
    return nearest, neighbour


def check_macros(block, core, macros, settings):
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report("macro count", counts == MACRO_COUNTS,
           ", ".join(f"{name} {counts.get(name, 0)}/{count}" for name, count in MACRO_COUNTS.items()))

    halo_setting = setting_number(settings, "MACRO_HALO")
    boxes = [(inst, to_box(inst.getBBox(), block)) for inst in macros]

    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    report("macros placed and fixed", not unplaced and all(inst.isFixed() for inst in macros),
           f"{len(macros) - len(unplaced)}/{len(macros)} placed" + (f", not: {unplaced[:3]}" if unplaced else ""))

    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in UPRIGHT_ORIENTATIONS]
    report("macro orientation upright", not turned, "all R0, MX, MY or R180" if not turned else "; ".join(turned[:4]))

    outside = [inst.getName() for inst, box in boxes
               if box.x0 < core.x0 - 1e-3 or box.y0 < core.y0 - 1e-3 or box.x1 > core.x1 + 1e-3 or box.y1 > core.y1 + 1e-3]
    report("macros inside the core", not outside, f"{len(macros) - len(outside)}/{len(macros)}")

    # The keep-out is the row-free margin around each macro. The pin side of a
    # 2048x39 table keeps less (0.89 um once rows snap to sites), so that its
    # 16 um channel still holds rows of 14 um, the shortest that gets taps.
    rows = [to_box(row.getBBox(), block) for row in block.getRows()]
    crowded = []
    for inst, box in boxes:
        margins = {side: halo_setting for side in ("west", "east", "south", "north")}
        if inst.getMaster().getName() == "fakeram7_2048x39":
            margins[pin_edge(inst, block)] = TABLE_PIN_KEEPOUT_UM
        keep_out = Box(box.x0 - margins["west"] + 1e-3, box.y0 - margins["south"] + 1e-3,
                       box.x1 + margins["east"] - 1e-3, box.y1 + margins["north"] - 1e-3)
        if any(row.overlap(keep_out).area > 0 for row in rows):
            crowded.append(inst.getName())
    report("macro keep-outs free of rows", not crowded,
           f"{halo_setting} um ({TABLE_PIN_KEEPOUT_UM} um on table pin sides) around all {len(macros)}"
           if not crowded else "; ".join(crowded[:4]))

    narrow = []
    lonely = []
    widths = []
    for inst, box in boxes:
        name = inst.getMaster().getName()
        side = pin_edge(inst, block)
        space, neighbour = free_space(inst, side, boxes, core, block)
        target = BANK_CHANNEL_UM if name == "fakeram7_64x256" else TABLE_CHANNEL_UM
        widths.append(space)
        if space + CHANNEL_TOLERANCE_UM < target:
            narrow.append(f"{inst.getName()} {side} {space:.1f} um")
        if name == "fakeram7_64x256":
            facing = neighbour is not None and neighbour.getMaster().getName() == name
            opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}[side]
            if not facing or pin_edge(neighbour, block) != opposite:
                lonely.append(inst.getName())
    report("macro pins face a channel", not narrow,
           f"narrowest {min(widths):.1f} um" if not narrow else "; ".join(narrow[:4]))
    report("banks face to face", not lonely,
           "every bank faces a bank across its channel" if not lonely else "; ".join(lonely[:4]))

    upside = []
    for inst in macros:
        if inst.getMaster().getName() != "fakeram7_2048x39":
            continue
        read = pin_centroid(inst, block, "rd_out")
        address = pin_centroid(inst, block, "addr_in")
        if read is None or address is None or read <= address:
            upside.append(inst.getName())
    report("2048x39 read pins to the north", not upside,
           "all four" if not upside else "; ".join(upside))


# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

def port_side(bterm, block, die):
    sides = set()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            box = to_box(shape, block)
            if abs(box.x0 - die.x0) < 0.01:
                sides.add("west")
            if abs(box.x1 - die.x1) < 0.01:
                sides.add("east")
            if abs(box.y0 - die.y0) < 0.01:
                sides.add("south")
            if abs(box.y1 - die.y1) < 0.01:
                sides.add("north")
    return sides


def check_ports(block, die, tech):
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    wrong_side = []
    unknown = []
    too_high = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = None
        for prefix, side in PIN_SIDES:
            if name == prefix or name.startswith(prefix + "[") or (prefix.endswith("_") and name.startswith(prefix)):
                wanted = side
                break
        if wanted is None:
            unknown.append(name)
            continue
        counted += 1
        sides = port_side(bterm, block, die)
        if sides != {wanted}:
            wrong_side.append(f"{name} {'/'.join(sorted(sides)) or 'unplaced'}")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top:
                    too_high.append(f"{name} {shape.getTechLayer().getName()}")
    report("ports named by interface", not unknown, f"{counted} ports" if not unknown else "; ".join(unknown[:4]))
    report("port sides", not wrong_side, f"{counted} ports on their edges" if not wrong_side else "; ".join(wrong_side[:4]))
    report("port layers", not too_high, f"all at or below {TOP_SIGNAL_LAYER}" if not too_high else "; ".join(too_high[:4]))


# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

def highest_wire_layer(net):
    wire = net.getWire()
    if wire is None:
        return None
    highest = None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getLayer()
            if layer is not None and (highest is None or layer.getRoutingLevel() > highest.getRoutingLevel()):
                highest = layer
        operation = decoder.next()
    return highest


def check_layers(block, tech):
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    strapped = {(net, layer): 0 for net in SUPPLY_NETS for layer in POWER_ONLY_LAYERS}
    foreign = []
    signal_high = []
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is None or layer.getName() not in POWER_ONLY_LAYERS:
                    continue
                if name in SUPPLY_NETS:
                    strapped[(name, layer.getName())] += 1
                else:
                    foreign.append(f"{name} {layer.getName()}")
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layer = highest_wire_layer(net)
        if layer is not None and layer.getRoutingLevel() > top:
            signal_high.append(f"{name} {layer.getName()}")
    missing = [f"{net} {layer}" for (net, layer), count in strapped.items() if count == 0]
    report("supply straps on M8 and M9", not missing,
           ", ".join(f"{net} {layer} {count}" for (net, layer), count in strapped.items()) if not missing
           else "none for " + "; ".join(missing))
    report("M8 and M9 carry supply only", not foreign, "no other net" if not foreign else "; ".join(foreign[:4]))
    report("signal wires at or below M7", not signal_high,
           "none above" if not signal_high else "; ".join(signal_high[:4]))

    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    if high > 0:
        report("database routing layers", high <= top, f"levels {low} to {high}")


# -----------------------------------------------------------------------------
# Bank channels
# -----------------------------------------------------------------------------

def bank_channels(block, core, macros):
    # A channel is the gap between the pin edges of two banks that face each
    # other. Pairs stacked directly above each other share a channel, so their
    # gaps merge; a column split by other logic gives two channels.
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
    boxes = [(inst, to_box(inst.getBBox(), block)) for inst in macros]
    gaps = []
    for inst in banks:
        side = pin_edge(inst, block)
        if side != "east":
            continue
        space, neighbour = free_space(inst, side, boxes, core, block)
        if neighbour is None or neighbour.getMaster().getName() != "fakeram7_64x256":
            continue
        box = to_box(inst.getBBox(), block)
        other = to_box(neighbour.getBBox(), block)
        gaps.append(Box(box.x1, max(box.y0, other.y0), other.x0, min(box.y1, other.y1)))
    channels = []
    for gap in sorted(gaps, key=lambda g: (round(g.x0, 2), g.y0)):
        for channel in channels:
            if abs(channel.x0 - gap.x0) < 0.01 and abs(channel.x1 - gap.x1) < 0.01 and gap.y0 <= channel.y1 + 1.0:
                channel.y0 = min(channel.y0, gap.y0)
                channel.y1 = max(channel.y1, gap.y1)
                break
        else:
            channels.append(Box(gap.x0, gap.y0, gap.x1, gap.y1))
    return channels


def check_channels(block, core, macros, cells, placed):
    channels = bank_channels(block, core, macros)
    if not channels:
        report("bank channels found", False, "no pair of banks faces across a channel")
        return
    if not placed:
        print(f"note  bank channel density       {len(channels)} channels; judged on a placed database only")
        return

    keep_outs = []
    for inst in macros:
        halo = inst.getTransformedHalo() if inst.getHalo() is not None else None
        box = to_box(inst.getBBox(), block)
        if halo is not None:
            box = Box(box.x0 - halo.xMin() / block.getDbUnitsPerMicron(), box.y0 - halo.yMin() / block.getDbUnitsPerMicron(),
                      box.x1 + halo.xMax() / block.getDbUnitsPerMicron(), box.y1 + halo.yMax() / block.getDbUnitsPerMicron())
        keep_outs.append(box)
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            keep_outs.append(to_box(blockage.getBBox(), block))

    rows = [to_box(row.getBBox(), block) for row in block.getRows()]
    cell_boxes = [to_box(inst.getBBox(), block) for inst in cells if inst.isPlaced()]
    for index, channel in enumerate(channels):
        row_area = 0.0
        for row in rows:
            part = row.overlap(channel)
            if part.area > 0:
                row_area += part.area - overlap_area(part, keep_outs)
        used = sum(box.overlap(channel).area for box in cell_boxes)
        if row_area <= 0:
            report(f"bank channel {index} density", False, "no free row area")
            continue
        density = used / row_area
        report(f"bank channel {index} density", density < CHANNEL_DENSITY,
               f"{100 * density:.1f}% of {row_area:.0f} um2 "
               f"(x {channel.x0:.1f} to {channel.x1:.1f}, y {channel.y0:.1f} to {channel.y1:.1f})")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("config", nargs="?", default="flow/config.mk")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)

    if not os.path.isfile(arguments.database):
        stop(f"cannot read {arguments.database}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, arguments.database)
    except Exception as error:
        stop(f"cannot read {arguments.database}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{arguments.database} holds no block")
    block = chip.getBlock()
    tech = db.getTech()

    die = to_box(block.getDieArea(), block)
    core = to_box(block.getCoreArea(), block)
    if core.area <= 0:
        stop("the core area is empty")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
    if not cells:
        stop("the database holds no standard cells")
    logic = [inst for inst in cells if inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]

    # Filler and decap cells go in before detailed routing and fill every
    # free site, so utilization and channel density leave them out.
    cells = [inst for inst in cells if inst.getMaster().getType() != "CORE_SPACER"
             and not inst.getMaster().getName().startswith(("DECAP", "FILLER"))]
    placed = sum(1 for inst in logic if inst.isPlaced()) == len(logic)

    print(f"check_floorplan: {arguments.database}, {len(cells)} cells, {len(macros)} macros, "
          f"{'placed' if placed else 'floorplan'}")
    check_settings(settings)
    check_outline(block, core)
    check_utilization(block, core, macros, cells, placed)
    check_macros(block, core, macros, settings)
    check_ports(block, die, tech)
    check_layers(block, tech)
    check_channels(block, core, macros, cells, placed)

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} missed: {', '.join(failures)})")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
