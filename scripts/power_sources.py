# =============================================================================
# power_sources.py
# Supply feed points under the assumed bump array
# =============================================================================

import argparse
import sys
import tomllib

import odb

# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------

# Each rail has its own 50 um lattice, and the two interleave diagonally.
# The combined array is centred on the die, with VDD at its first position.
# With VSS starting 50 um in from the lower left corner (run 09), the far
# corner of the bank array lay 52 um from the nearest VSS bump and dropped
# 4.35% even on the denser grid. The chip may put either lattice anywhere
# within one pitch of this, so each can be moved for the worst-case runs.
BUMP_PITCH_UM = 50.0
PAD_UM        = 16.0
LAYER         = "M9"
RAILS         = ("VDD", "VSS")
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def origins(die, offsets):
    step = BUMP_PITCH_UM / 2
    first = []
    for low, high in ((die[0], die[2]), (die[1], die[3])):
        span = (high - low - PAD_UM) // step * step
        first.append(low + (high - low - span) / 2)
    centred = {"VDD": tuple(first), "VSS": (first[0] + step, first[1] + step)}
    return {rail: (x + offsets[rail][0], y + offsets[rail][1]) for rail, (x, y) in centred.items()}


def straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: net {net_name} is missing")
    scale = block.getDbUnitsPerMicron()
    found = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != LAYER:
                continue
            found.append((wire.xMin() / scale, wire.yMin() / scale, wire.xMax() / scale, wire.yMax() / scale))
    if not found:
        sys.exit(f"power_sources: {net_name} has no {LAYER} straps")
    return found


def pads(die, origin):
    # An offset lattice is the same lattice moved, so it is walked back to its
    # first pad that still fits on the die in each direction.
    half = PAD_UM / 2
    x0, y0 = origin
    x0 -= (x0 - half - die[0]) // BUMP_PITCH_UM * BUMP_PITCH_UM
    y0 -= (y0 - half - die[1]) // BUMP_PITCH_UM * BUMP_PITCH_UM
    y = y0
    while y + half <= die[3]:
        x = x0
        while x + half <= die[2]:
            yield x, y
            x += BUMP_PITCH_UM
        y += BUMP_PITCH_UM


def distance(strap, x, y):
    dx = max(strap[0] - x, 0.0, x - strap[2])
    dy = max(strap[1] - y, 0.0, y - strap[3])
    return (dx * dx + dy * dy) ** 0.5


def feed_points(x, y, rail):
    # Points go on every strap of the rail under the pad. A pad with none
    # under it is joined by the bump's own metal to the nearest strap, and
    # its points go on the part of that strap closest to the pad.
    half = PAD_UM / 2
    under = [s for s in rail if s[0] < x + half and s[2] > x - half and s[1] < y + half and s[3] > y - half]
    joined = not under
    if joined:
        under = [min(rail, key=lambda strap: distance(strap, x, y))]
    points = []
    for x0, y0, x1, y1 in under:
        centre = round((x0 + x1) / 2, 3)
        margin = min(0.5, (y1 - y0) / 4)
        for offset in POINT_OFFSETS:
            point = round(min(max(y + offset, y0 + margin), y1 - margin), 3)
            if (centre, point) not in points:
                points.append((centre, point))
    return points, joined


def check(block, path):
    # Each committed point must still lie on a strap of its rail; small moves
    # of the grid leave it there, larger ones call for a new file.
    try:
        with open(path, "rb") as file:
            sources = tomllib.load(file)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power_sources: cannot read {path}: {error}")
    missed = 0
    for net_name in RAILS:
        rail = straps(block, net_name)
        points = sources.get(net_name, [])
        off = [(x, y) for layer, x, y in points
               if layer != LAYER or not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rail)]
        missed += len(off) + (not points)
        print(f"power_sources: {net_name} {len(points)} points, {len(off)} off its {LAYER} straps"
              + (f": {off[:3]}" if off else ""))
    if missed:
        sys.exit(f"power_sources: {path} no longer fits the grid; write it again from this database")
    print(f"power_sources: {path} fits the grid")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--check", action="store_true", help="check the points in OUTPUT instead of writing it")
    parser.add_argument("--offset-vdd", nargs=2, type=float, default=(0.0, 0.0), metavar=("DX", "DY"),
                        help="move the VDD lattice from its centred place, in um")
    parser.add_argument("--offset-vss", nargs=2, type=float, default=(0.0, 0.0), metavar=("DX", "DY"),
                        help="move the VSS lattice from its centred place, in um")
    arguments = parser.parse_args()
    offsets = {"VDD": tuple(arguments.offset_vdd), "VSS": tuple(arguments.offset_vss)}

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    if arguments.check:
        check(block, arguments.output)
        return
    scale = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() / scale, area.yMin() / scale, area.xMax() / scale, area.yMax() / scale)

    lines = [
        "# =============================================================================",
        "# salvia_pcl.sources.toml",
        "# Supply feed points under the bumps, generated",
        "# =============================================================================",
        "",
        "# Written by scripts/power_sources.py from the floorplan database. The build",
        "# checks that every point still lies on its rail's M9 straps.",
        "",
    ]
    moved = [f"the {rail} lattice by ({dx:g}, {dy:g}) um" for rail, (dx, dy) in offsets.items() if dx or dy]
    if moved:
        lines += [f"# These points move {' and '.join(moved)} from the centred array.", ""]
    lines.append("[power.sources]")
    for net_name, origin in origins(die, offsets).items():
        rail = straps(block, net_name)
        points = []
        joined = []
        count = 0
        for x, y in pads(die, origin):
            count += 1
            found, was_joined = feed_points(x, y, rail)
            if was_joined:
                joined.append(f"({x:.0f}, {y:.0f})")
            points += found
        print(f"power_sources: {net_name} {count} pads, {len(points)} points; "
              f"{len(joined)} pads with no strap under them: {' '.join(joined) or 'none'}")
        lines.append(f"{net_name} = [")
        lines += [f'    ["{LAYER}", {x:8.3f}, {y:8.3f}],' for x, y in points]
        lines.append("]")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")


main()
