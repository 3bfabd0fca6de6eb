# =============================================================================
# clock_tree.py
# Register clock tree of clk, built from the register map
# =============================================================================

import os

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
vt = os.environ.get("CLOCK_VT", "L")
SRAM_VT = os.environ.get("TREE_SRAM_VT", vt)

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_place.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    raise SystemExit(f"clock_tree.py: {message}")


def clean(name):
    return name.replace("\\", "")


def master(name, flavour=vt):
    found = db.findMaster(f"{name}_ASAP7_75t_{flavour}")
    if found is None:
        fail(f"no master {name}_ASAP7_75t_{flavour}")
    return found


# -----------------------------------------------------------------------------
# Tree levels
# -----------------------------------------------------------------------------

# Each level groups the nodes below it by recursive bisection until a group
# holds no more than its fanout and spans no more than its length in either
# direction. The leaf span keeps a leaf net off the long edges, such as the
# key input registers along the west edge.
LEAF   = dict(fanout=int(os.environ.get("TREE_LEAF_FANOUT", "16")),
              span=float(os.environ.get("TREE_LEAF_SPAN", "24")),
              cell=os.environ.get("TREE_LEAF_CELL", "BUFx8"))
MIDDLE = dict(fanout=int(os.environ.get("TREE_MIDDLE_FANOUT", "8")),
              span=float(os.environ.get("TREE_MIDDLE_SPAN", "60")),
              cell=os.environ.get("TREE_MIDDLE_CELL", "BUFx12f"))
UPPER  = dict(fanout=int(os.environ.get("TREE_UPPER_FANOUT", "4")),
              span=float(os.environ.get("TREE_UPPER_SPAN", "400")),
              cell=os.environ.get("TREE_UPPER_CELL", "BUFx16f"))
SRAM_GROUP = dict(fanout=int(os.environ.get("TREE_SRAM_FANOUT", "4")),
                  span=float(os.environ.get("TREE_SRAM_SPAN", "80")),
                  cell=os.environ.get("TREE_SRAM_CELL", "BUFx16f"),
                  step=float(os.environ.get("TREE_SRAM_STEP", "100")))
SRAM_TAP     = os.environ.get("TREE_SRAM_TAP", "port")
TRUNK_CELL   = os.environ.get("TREE_TRUNK_CELL", "BUFx24")
TRUNK_STEP   = float(os.environ.get("TREE_TRUNK_STEP", "120"))
GATE_CELL    = os.environ.get("TREE_GATE_CELL", "ICGx4_ASAP7_75t_R")


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

macro_boxes = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macro_boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

core = block.getCoreArea()
core_box = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)


def free_point(x, y):
    # A buffer at its group's centroid can land on a macro; it moves to the
    # nearest edge of that macro's halo instead.
    halo = 2.5
    for x0, y0, x1, y1 in macro_boxes:
        if x0 - halo < x < x1 + halo and y0 - halo < y < y1 + halo:
            moves = [(x - (x0 - halo), x0 - halo, y), ((x1 + halo) - x, x1 + halo, y),
                     (y - (y0 - halo), x, y0 - halo), ((y1 + halo) - y, x, y1 + halo)]
            moves = [m for m in moves if core_box[0] < m[1] < core_box[2] and core_box[1] < m[2] < core_box[3]]
            _, x, y = min(moves)
    return x, y


def centroid(nodes):
    return (sum(n["x"] for n in nodes) / len(nodes), sum(n["y"] for n in nodes) / len(nodes))


def span(nodes):
    xs = [n["x"] for n in nodes]
    ys = [n["y"] for n in nodes]
    return max(xs) - min(xs), max(ys) - min(ys)


def split(nodes, count):
    if count <= 1:
        return [nodes]
    width, height = span(nodes)
    axis = "x" if width >= height else "y"
    nodes = sorted(nodes, key=lambda n: n[axis])
    first = (count + 1) // 2
    cut = round(len(nodes) * first / count)
    return split(nodes[:cut], first) + split(nodes[cut:], count - first)


def bisect(nodes, fanout, length):
    groups = []
    for group in split(nodes, -(-len(nodes) // fanout)):
        width, height = span(group)
        if len(group) > 1 and (width > length or height > length):
            groups += bisect(group, max(1, len(group) // 2), length)
        else:
            groups.append(group)
    return groups


# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

created = {"cells": 0, "nets": 0}


def new_buffer(cell, name, x, y, children, flavour=vt):
    x, y = free_point(x, y)
    inst = odb.dbInst_create(block, master(cell, flavour), name)
    net = odb.dbNet_create(block, f"{name}_net")
    net.setSigType("CLOCK")
    inst.setLocation(int(x * dbu), int(y * dbu))
    inst.setPlacementStatus("PLACED")
    inst.findITerm("Y").connect(net)
    for child in children:
        child["pin"].disconnect()
        child["pin"].connect(net)
    created["cells"] += 1
    created["nets"] += 1
    return {"pin": inst.findITerm("A"), "x": x, "y": y, "inst": inst}


def level(nodes, settings, prefix):
    groups = bisect(nodes, settings["fanout"], settings["span"])
    parents = []
    for index, group in enumerate(groups):
        x, y = centroid(group)
        parents.append(new_buffer(settings["cell"], f"{prefix}_{index}", x, y, group))
    return parents


def pin_node(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return {"pin": iterm, "x": x / dbu, "y": y / dbu, "inst": iterm.getInst()}


def output_pin(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm
    return None


def port_point():
    box = port.getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, max((box.yMin() + box.yMax()) / 2 / dbu, core_box[1] + 1.0)


def trunk(prefix, nodes):
    x, y = centroid(nodes)
    top = new_buffer(TRUNK_CELL, f"{prefix}_top", x, y, nodes)
    port_x, port_y = port_point()
    distance = abs(top["x"] - port_x) + abs(top["y"] - port_y)
    stages = max(1, int(distance // TRUNK_STEP) + 1)
    children = [top]
    spine = [top]
    for stage in reversed(range(stages)):
        fraction = stage / stages
        x = port_x + (top["x"] - port_x) * fraction
        y = port_y + (top["y"] - port_y) * fraction
        children = [new_buffer(TRUNK_CELL, f"{prefix}_trunk_{stage}", x, y, children)]
        spine.insert(0, children[0])
    children[0]["pin"].connect(port.getNet())
    print(f"clock_tree: {prefix} trunk of {stages} buffers over {distance:.0f} um to its top buffer")
    return spine


# -----------------------------------------------------------------------------
# Sinks by query
# -----------------------------------------------------------------------------

port = block.findBTerm("clk")
if port is None or port.getNet() is None:
    fail("no clk port net")
clock_net = port.getNet()

# The macros get a branch of their own, below.
macro_pins = []
for iterm in list(clock_net.getITerms()):
    if iterm.getInst().getMaster().isBlock():
        macro_pins.append(pin_node(iterm))
        iterm.disconnect()
if len(macro_pins) != 22:
    fail(f"{len(macro_pins)} SRAM clock pins on clk, not 22")

registers = []
gates = []
for iterm in clock_net.getITerms():
    if not iterm.isInputSignal():
        continue
    master_name = iterm.getInst().getMaster().getName()
    if master_name.startswith("SDFH") or master_name.startswith("DFF"):
        registers.append(pin_node(iterm))
    else:
        gates.append(iterm)
if len(registers) < 1000:
    fail(f"only {len(registers)} registers on clk")
print(f"clock_tree: {len(registers)} registers and {len(gates)} gates on clk")


# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# A clock gate stands at the branch level, in place of a branch buffer, and
# drives middle buffers of its own, so that its registers sit as many stages
# from the port as the free-running ones.
branch_nodes = []
mux_nodes = []
for gate in gates:
    inst = gate.getInst()
    name = inst.getMaster().getName()
    output = output_pin(inst)
    if name.startswith("ICG") and output is not None:
        inst.swapMaster(db.findMaster(GATE_CELL))
        gated = [pin_node(i) for i in output.getNet().getITerms()
                 if i.isInputSignal() and i.getInst().getMaster().getName().startswith("SDFH")]
        base = clean(inst.getName()).replace(".", "_").replace("[", "_").replace("]", "_")
        leaves = level(gated, LEAF, f"clock_leaf_{base}")
        middles = level(leaves, MIDDLE, f"clock_middle_{base}")
        for node in middles:
            node["pin"].disconnect()
            node["pin"].connect(output.getNet())
        print(f"clock_tree: gate {clean(inst.getName())}: {len(gated)} registers, "
              f"{len(leaves)} leaves, {len(middles)} middle buffers")
        branch_nodes.append(pin_node(gate))
    else:
        mux_nodes.append(pin_node(gate))


# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------

# Upper levels of four join the middle buffers up to one top buffer. The
# clock gates and the mux input join the first upper level, as the middle
# buffers' parents do.
leaves = level(registers, LEAF, "clock_leaf")
nodes = level(leaves, MIDDLE, "clock_middle")
print(f"clock_tree: {len(leaves)} leaves, {len(nodes)} middle buffers")
depth = 0
while depth == 0 or len(nodes) > UPPER["fanout"]:
    depth += 1
    nodes = level(nodes, UPPER, f"clock_upper_{depth}")
    if depth == 1:
        nodes += branch_nodes
    print(f"clock_tree: upper level {depth}, {len(nodes)} nodes")
spine = trunk("clock", nodes)

# In test mode the APB registers take clk through the test clock mux and the
# pclk tree after it, which the tree builder adds in the next step. Hung on the
# register tree, they were 190 ps later than the clk registers and took over
# 4,000 hold buffers. The mux gets a driver of its own beside the port instead,
# and the balance step pads it to the register tree.
port_x, port_y = port_point()
for index, node in enumerate(mux_nodes):
    driver = new_buffer(MIDDLE["cell"], f"clock_mux_driver_{index}", port_x, port_y, [node])
    driver["pin"].connect(port.getNet())

# -----------------------------------------------------------------------------
# SRAM clock branch
# -----------------------------------------------------------------------------

# The macros get a branch of their own from the port, so that their wires load
# no net of the register tree (run 08: macros on register tree taps made every
# register 75 ps later). Each pair of neighbouring macros has a driver beside
# its clock pins, which take 25 fF each, fed by a chain of repeaters straight
# from a root beside the port. A common trunk to the middle of the die took
# the south-west tables up and back, 120 ps late. The far banks lie up to
# 400 um from the port, which took the LVT branch to within 30 ps of their
# registers at the slow corner, so the branch is built in SLVT. The advance
# step pads each macro to its target with delay cells.
# With TREE_SRAM_TAP = spine, each pair takes its clock off the register
# tree's trunk or top buffer, whichever is nearest, through a root driver of
# its own beside that buffer. On run 22's placement the far banks came out
# later than from the port (run 23), so the port is the default.
def spine_branch():
    taps = [{"x": node["x"], "y": node["y"], "net": node["inst"].findITerm("Y").getNet(),
             "name": node["inst"].getName(), "heads": []} for node in spine]
    for index, group in enumerate(bisect(macro_pins, SRAM_GROUP["fanout"], SRAM_GROUP["span"])):
        x, y = centroid(group)
        node = new_buffer(SRAM_GROUP["cell"], f"sram_clock_group_{index}", x, y, group, SRAM_VT)
        tap = min(taps, key=lambda t: abs(t["x"] - node["x"]) + abs(t["y"] - node["y"]))
        group_x, group_y = node["x"], node["y"]
        distance = abs(group_x - tap["x"]) + abs(group_y - tap["y"])
        stages = int(distance // SRAM_GROUP["step"]) + 1
        for stage in reversed(range(stages)):
            fraction = stage / stages
            node = new_buffer(TRUNK_CELL, f"sram_clock_repeater_{index}_{stage}",
                              tap["x"] + (group_x - tap["x"]) * fraction,
                              tap["y"] + (group_y - tap["y"]) * fraction, [node], SRAM_VT)
        tap["heads"].append(node)
        print(f"clock_tree: sram group {index}, {len(group)} macros, tap {tap['name']}, "
              f"{stages} repeaters over {distance:.0f} um")
    for number, tap in enumerate(t for t in taps if t["heads"]):
        root = new_buffer(TRUNK_CELL, f"sram_clock_root_{number}", tap["x"], tap["y"], tap["heads"], SRAM_VT)
        root["pin"].connect(tap["net"])


if SRAM_TAP == "spine":
    spine_branch()
else:
    port_x, port_y = port_point()
    chains = []
    for index, group in enumerate(bisect(macro_pins, SRAM_GROUP["fanout"], SRAM_GROUP["span"])):
        x, y = centroid(group)
        node = new_buffer(SRAM_GROUP["cell"], f"sram_clock_group_{index}", x, y, group, SRAM_VT)
        group_x, group_y = node["x"], node["y"]
        from_port = abs(group_x - port_x) + abs(group_y - port_y)
        stages = int(from_port // SRAM_GROUP["step"]) + 1
        for stage in reversed(range(stages)):
            fraction = stage / stages
            node = new_buffer(TRUNK_CELL, f"sram_clock_repeater_{index}_{stage}",
                              port_x + (group_x - port_x) * fraction,
                              port_y + (group_y - port_y) * fraction, [node], SRAM_VT)
        chains.append(node)
        print(f"clock_tree: sram group {index}, {len(group)} macros, {stages} repeaters over {from_port:.0f} um from the port")
    port_x, port_y = port_point()
    root = new_buffer(TRUNK_CELL, "sram_clock_root", port_x, port_y, chains, SRAM_VT)
    root["pin"].connect(port.getNet())
print(f"clock_tree: {created['cells']} buffers in all")

# -----------------------------------------------------------------------------
# Nets of the pclk side
# -----------------------------------------------------------------------------

# The test clock mux's output and the nets behind the APB clock gates get
# their trees from the tree builder in the next step, which needs them by
# name.
pclk_nets = []
pending = [output_pin(gate.getInst()).getNet() for gate in gates
           if not gate.getInst().getMaster().getName().startswith("ICG")]
while pending:
    net = pending.pop()
    if net is None or net.getName() in pclk_nets:
        continue
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    if any(i.getInst().getMaster().getName().startswith(("SDFH", "ICG")) for i in loads):
        pclk_nets.append(net.getName())
    for iterm in loads:
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDFH") or inst.getMaster().isBlock():
            continue
        if name.startswith("ICG") and iterm.getMTerm().getName() != "CLK":
            continue
        output = output_pin(inst)
        if output is not None:
            pending.append(output.getNet())
print(f"clock_tree: pclk side nets {' '.join(clean(n) for n in pclk_nets)}")
with open(f"{build}/pclk_nets.txt", "w") as listing:
    listing.write("\n".join(pclk_nets) + "\n")

design.writeDb(f"{build}/4_0_clock_tree.odb")
