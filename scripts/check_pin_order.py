# =============================================================================
# check_pin_order.py
# Pin-order file against the layout's pins
# =============================================================================

import argparse
import decimal
import difflib
import re
import sys

EDGES   = ("west", "east", "south", "north")
COLUMNS = "pin,edge,layer,x_um,y_um"

# DEF orientation as a map of a pin's own coordinates into the die's
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

failures = []


def report(name, passed, figure):
    status = "pass" if passed else "FAIL"
    print(f"{status:4}  {name:26} {figure}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"FAIL  {message}")
    print("check_pin_order: FAIL (could not read the inputs)")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# -----------------------------------------------------------------------------
# Layout pins from the DEF
# -----------------------------------------------------------------------------

def statement(path, text, keyword):
    match = re.search(rf"^\s*{keyword}\b([^;]*);", text, re.MULTILINE)
    if not match:
        stop(f"{path}: no {keyword} statement")
    return match.group(1).split()


def point_list(path, tokens):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index:index + 1] != ["("] or len(tokens) < index + 4 or tokens[index + 3] != ")":
            stop(f"{path}: unparsed coordinates '{' '.join(tokens)}'")
        try:
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        except ValueError:
            stop(f"{path}: unparsed coordinates '{' '.join(tokens)}'")
        index += 4
    return points


def parse_pin(path, tokens):
    try:
        return parse_tokens(path, tokens)
    except (IndexError, ValueError):
        stop(f"{path}: unparsed pin '{' '.join(tokens[:12])}'")


def parse_tokens(path, tokens):
    """Name, use and the placed shapes (layer, box) of one PINS statement."""
    name = re.sub(r"\\(.)", r"\1", tokens[1])
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    if use in ("POWER", "GROUND"):
        return name, use, []

    ports = [[]]
    placements = [None]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            stop(f"{path}: pin {name}: unparsed '{' '.join(tokens[index:index + 6])}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1] or placements[-1]:
                ports.append([])
                placements.append(None)
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            ports[-1].append((layer, point_list(path, tokens[index:index + 8])))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            placements[-1] = (point_list(path, tokens[index:index + 4])[0], tokens[index + 4])
            if tokens[index + 4] not in ORIENTATIONS:
                stop(f"{path}: pin {name}: unknown orientation {tokens[index + 4]}")
            index += 5
        else:
            stop(f"{path}: pin {name}: unparsed keyword '{keyword}'")

    shapes = []
    for rectangles, placement in zip(ports, placements):
        if placement is None:
            continue
        (origin_x, origin_y), orientation = placement
        for layer, corners in rectangles:
            turned = [ORIENTATIONS[orientation](x, y) for x, y in corners]
            xs = [origin_x + x for x, _ in turned]
            ys = [origin_y + y for _, y in turned]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return name, use, shapes


def nanometres(twice, scale):
    value, rest = divmod(twice * 1000, 2 * scale)
    return None if rest else value


def layout_pins(path):
    """Each signal port's edge, layer and centre in nm, and the faults found."""
    text = read_text(path)
    units = statement(path, text, "UNITS DISTANCE MICRONS")
    if len(units) != 1 or not units[0].isdigit():
        stop(f"{path}: unparsed units '{' '.join(units)}'")
    scale = int(units[0])
    die_points = point_list(path, statement(path, text, "DIEAREA"))
    die = (min(x for x, _ in die_points), min(y for _, y in die_points),
           max(x for x, _ in die_points), max(y for _, y in die_points))

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not section:
        stop(f"{path}: no PINS section")
    statements = [part.split() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)) or any(tokens[0] != "-" for tokens in statements):
        stop(f"{path}: PINS declares {section.group(1)} pins and holds {len(statements)} statements")

    pins = {}
    faults = []
    for tokens in statements:
        name, use, shapes = parse_pin(path, tokens)
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} placed shapes")
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        edges = [edge for edge, touches in zip(EDGES, (x0 == die[0], x1 == die[2], y0 == die[1], y1 == die[3]))
                 if touches]
        x, y = nanometres(x0 + x1, scale), nanometres(y0 + y1, scale)
        if len(edges) != 1:
            faults.append(f"{name} lies on {len(edges)} die edges")
        elif x is None or y is None:
            faults.append(f"{name} has its centre off the 1 nm grid")
        else:
            pins[name] = (edges[0], layer, x, y)
    return pins, faults


def pin_order(pins):
    along = {name: (EDGES.index(edge), y if edge in ("west", "east") else x, name)
             for name, (edge, _, x, y) in pins.items()}
    return sorted(pins, key=along.get)


# -----------------------------------------------------------------------------
# Pin-order file
# -----------------------------------------------------------------------------

def file_nanometres(text, path, number):
    try:
        value = decimal.Decimal(text) * 1000
    except decimal.InvalidOperation:
        stop(f"{path} line {number}: '{text}' is not a number")
    if value != value.to_integral_value():
        stop(f"{path} line {number}: '{text}' is finer than 1 nm")
    return int(value)


def order_rows(path):
    rows = []
    lines = read_text(path).splitlines()
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]
    if not body or body[0][1] != COLUMNS:
        stop(f"{path}: the column line '{COLUMNS}' is missing")
    for number, line in body[1:]:
        fields = line.split(",")
        if len(fields) != 5 or fields[1] not in EDGES:
            stop(f"{path} line {number}: unparsed '{line}'")
        name, edge, layer, x, y = fields
        rows.append((name, (edge, layer, file_nanometres(x, path, number), file_nanometres(y, path, number))))
    return rows


def shown(place):
    edge, layer, x, y = place
    return f"{edge} {layer} ({x / 1000:.3f}, {y / 1000:.3f})"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("order", help="pin-order file")
    parser.add_argument("--copy", help="committed copy of the pin-order file")
    arguments = parser.parse_args()

    pins, faults = layout_pins(arguments.layout)
    rows = order_rows(arguments.order)
    print(f"check_pin_order: {arguments.order} against {arguments.layout}, {len(pins) + len(faults)} signal ports")

    report("layout pins", not faults and bool(pins),
           f"{len(pins)} on the die edges" if not faults else "; ".join(faults[:4]))

    # Ports
    listed = [name for name, _ in rows]
    missing = [name for name in pin_order(pins) if name not in listed]
    unknown = [name for name in listed if name not in pins]
    repeated = sorted({name for name in listed if listed.count(name) > 1})
    problems = [f"{label} {', '.join(names[:4])}" for label, names in
                (("missing", missing), ("no such port", unknown), ("listed twice", repeated)) if names]
    report("every port listed once", not problems,
           f"{len(pins)} of {len(pins)}" if not problems else "; ".join(problems))

    # Edge, layer and centre
    moved = [f"{name} {shown(place)}, layout {shown(pins[name])}" for name, place in rows
             if name in pins and place != pins[name]]
    report("edge, layer and centre", not moved,
           f"{len(rows) - len(moved)} rows as laid out" if not moved else f"{len(moved)} differ: " + "; ".join(moved[:4]))

    # Order along each edge
    expected = [name for name in pin_order(pins) if name in listed]
    actual = [name for name in listed if name in pins]
    first = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
    counts = ", ".join(f"{edge} {sum(1 for place in pins.values() if place[0] == edge)}" for edge in EDGES)
    report("pin order", first is None and len(actual) == len(expected),
           counts if first is None else f"row {first + 1} is {actual[first]}, the layout has {expected[first]}")

    # Committed copy
    if arguments.copy:
        copy = read_text(arguments.copy).splitlines()
        original = read_text(arguments.order).splitlines()
        changed = [line[2:] for line in difflib.ndiff(copy, original) if line.startswith("- ")]
        report("committed copy", copy == original,
               f"{arguments.copy} equals the file" if copy == original else
               f"{arguments.copy} differs in {len(changed)} of its {len(copy)} lines (the file has {len(original)}), "
               f"first '{changed[0] if changed else ''}'; copy {arguments.order} over it")

    if failures:
        print(f"check_pin_order: FAIL ({len(failures)} missed: {', '.join(failures)})")
        sys.exit(1)
    print("check_pin_order: PASS")


main()
