# =============================================================================
# spares.py
# Spare cell groups over the placed logic
# =============================================================================

import os
import sys
from collections import Counter

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
source = sys.argv[1] if len(sys.argv) > 1 else f"{build}/3_2_global_place.odb"
target = sys.argv[2] if len(sys.argv) > 2 else f"{build}/3_2_spares.odb"
prefix = os.environ.get("SPARE_PREFIX", "spare_")
cells = os.environ["SPARE_CELLS"].split()
tie_cell = os.environ["SPARE_TIE"]
tile_um = float(os.environ["SPARE_TILE"])
threshold = int(os.environ["SPARE_THRESHOLD"])

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    raise SystemExit(f"spares.py: {message}")


def clean(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Masters
# -----------------------------------------------------------------------------

masters = []
for name in cells:
    master = db.findMaster(name)
    if master is None:
        fail(f"no cell {name} in the libraries")
    masters.append(master)
tie_master = db.findMaster(tie_cell)
if tie_master is None or len([m for m in tie_master.getMTerms() if m.getIoType() == "OUTPUT"]) != 1:
    fail(f"no tie cell {tie_cell} with one output")
if any(inst.getName().startswith(prefix) for inst in block.getInsts()):
    fail(f"the database already holds {prefix}* instances")

# -----------------------------------------------------------------------------
# Placed logic by tile
# -----------------------------------------------------------------------------

# Logic is every placed core cell but taps, end caps and fill; the macros and
# their halos hold none, so a tile over a macro stays below the threshold.
def is_logic(inst):
    master = inst.getMaster()
    return master.isCore() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") \
        and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")) and inst.isPlaced()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


core = block.getCoreArea()
columns = max(1, round(core.dx() / (tile_um * dbu)))
rows = max(1, round(core.dy() / (tile_um * dbu)))
tile_width = core.dx() / columns
tile_height = core.dy() / rows

tiles = {}
for inst in block.getInsts():
    if not is_logic(inst):
        continue
    x, y = centre(inst)
    column = min(columns - 1, int((x - core.xMin()) / tile_width))
    row = min(rows - 1, int((y - core.yMin()) / tile_height))
    tiles.setdefault((column, row), []).append(inst)
print(f"spares: {columns} x {rows} tiles of {tile_width / dbu:.1f} x {tile_height / dbu:.1f} um, "
      f"{sum(len(members) for members in tiles.values())} logic cells")

# -----------------------------------------------------------------------------
# Unit of each tile
# -----------------------------------------------------------------------------

# Gates lose their hierarchy in synthesis and registers keep it, so a tile is
# named after the unit that owns most of its registers.
def unit(inst):
    parts = clean(inst.getName()).split(".")[:-1]
    return ".".join(parts[:2]) if parts else "top"


def tile_unit(members):
    owners = Counter(unit(inst) for inst in members if inst.getMaster().isSequential())
    return owners.most_common(1)[0][0] if owners else "gates only"


# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Each group sits on the logic cell nearest the centroid of its tile's logic,
# which lies in a channel even where the tile also covers a macro. The
# detailed placer legalizes the group among its neighbours.
def create(master, name, x, y):
    inst = odb.dbInst.create(block, master, name)
    inst.setOrient("R0")
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
    for iterm in inst.getITerms():
        net = block.findNet(iterm.getMTerm().getName()) if iterm.getSigType() in ("POWER", "GROUND") else None
        if net is not None:
            iterm.connect(net)
    return inst


groups = []
for (column, row), members in sorted(tiles.items(), key=lambda item: (item[0][1], item[0][0])):
    if len(members) < threshold:
        continue
    points = [centre(inst) for inst in members]
    mean_x = sum(point[0] for point in points) / len(points)
    mean_y = sum(point[1] for point in points) / len(points)
    anchor = min(members, key=lambda inst: abs(centre(inst)[0] - mean_x) + abs(centre(inst)[1] - mean_y))
    x, y = anchor.getLocation()
    group = f"{prefix}x{column}y{row}"

    tie = create(tie_master, f"{group}_tie", x, y)
    low = odb.dbNet.create(block, f"{group}_low")
    next(iterm for iterm in tie.getITerms() if iterm.isOutputSignal()).connect(low)
    x += tie_master.getWidth()

    spares = [tie]
    for master in masters:
        inst = create(master, f"{group}_{master.getName().split('_')[0].lower()}", x, y)
        x += master.getWidth()
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND"):
                iterm.connect(low)
        spares.append(inst)

    # A dont_touch flop stops the clock tree builder (ODB-0370), so the flops
    # stay free. Their clock is tied low, off every clock net.
    for inst in spares:
        if not inst.getMaster().isSequential():
            inst.setDoNotTouch(True)
    low.setDoNotTouch(True)
    groups.append((group, len(members), tile_unit(members), anchor.getLocation(), spares))

if not groups:
    fail(f"no tile holds {threshold} logic cells")

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

count = sum(len(spares) for *_, spares in groups)
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for *_, spares in groups for inst in spares)
for group, members, owner, (x, y), spares in groups:
    print(f"spares: {group:12} at ({x / dbu:6.1f}, {y / dbu:6.1f}) um  {members:5d} logic cells  {owner}")
nearest = []
for group, _, _, (x, y), _ in groups:
    others = [abs(x - ox) + abs(y - oy) for other, _, _, (ox, oy), _ in groups if other != group]
    nearest.append(min(others) / dbu if others else 0.0)
nearest.sort()
print(f"spares: {len(groups)} groups of {len(cells) + 1} cells, {count} cells, {area / dbu ** 2:.1f} um2")
print(f"spares: nearest group {nearest[0]:.1f} to {nearest[-1]:.1f} um, median {nearest[len(nearest) // 2]:.1f} um")
design.writeDb(target)
