# =============================================================================
# scan_stitch.py
# Scan chains stitched in placement order
# =============================================================================

import glob
import math
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
chain_count = int(os.environ.get("SCAN_CHAINS", "16"))
chain_limit = int(os.environ.get("SCAN_CHAIN_LIMIT", "700"))
balance_pct = float(os.environ.get("SCAN_BALANCE_PCT", "2.0"))
gate_cell = os.environ.get("SCAN_OUT_GATE", "AND2x2_ASAP7_75t_L")
spare_prefix = os.environ.get("SPARE_PREFIX", "spare_")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_2_spares.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    raise SystemExit(f"scan_stitch.py: {message}")


def clean(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Spare flops stay off the chains, with their clock tied low.
functional = [inst for inst in block.getInsts() if not inst.getName().startswith(spare_prefix)]
flops = [inst for inst in functional if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    fail("no scan flops in the placed database")
for inst in functional:
    master = inst.getMaster().getName()
    if re.match(r"(DFF|DHL|DLL|ASYNC)", master):
        fail(f"{clean(inst.getName())} ({master}) is a flop without scan")


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# -----------------------------------------------------------------------------
# Clock domain of each flop
# -----------------------------------------------------------------------------

# A flop whose clock cone reaches the pclk port sits behind the test clock mux.
# In shift it runs on clk, later than the clk registers by the mux and its own
# subtree, so it is only ever followed by clk flops, never preceded.
cone_cache = {}


def clock_ports(net):
    name = net.getName()
    if name in cone_cache:
        return cone_cache[name]
    cone_cache[name] = set()
    ports = {clean(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"}
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        driver = iterm.getInst()
        master = driver.getMaster().getName()
        if master.startswith(("SDF", "DFF")):
            continue
        for pin in driver.getITerms():
            if master.startswith("ICG") and pin.getMTerm().getName() != "CLK":
                continue
            if pin.isInputSignal() and pin.getNet() is not None:
                ports |= clock_ports(pin.getNet())
    cone_cache[name] = ports
    return ports


domain = {}
for inst in flops:
    net = inst.findITerm("CLK").getNet()
    if net is None:
        fail(f"{clean(inst.getName())} has no clock")
    ports = clock_ports(net)
    if "pclk" in ports:
        domain[inst.getName()] = "pclk"
    elif "clk" in ports:
        domain[inst.getName()] = "clk"
    else:
        fail(f"{clean(inst.getName())} is clocked from neither clk nor pclk")

# -----------------------------------------------------------------------------
# Synchronizer pairs
# -----------------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage, so each first stage is
# kept directly ahead of its own second stage and the pair moves as one unit.
synchronizers = set()
for source in glob.glob("rtl/*.sv"):
    text = re.sub(r"//.*", "", open(source).read())
    for match in re.finditer(r"\bsalvia_pcl_synchronizer\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text):
        if not source.endswith("salvia_pcl_synchronizer.sv"):
            synchronizers.add(match.group(1))

first_register = re.compile(r"(^|\.)first_q(\[\d+\])?(\$.*)?$")
stage_pattern = re.compile(r"^(?P<path>.*\.(?P<instance>\w+))\.(?P<stage>first_q|second_q)(?:\$.*|\s*)$")
stages = {}
for inst in flops:
    match = stage_pattern.match(clean(inst.getName()))
    if match and match.group("instance") in synchronizers:
        stages.setdefault(match.group("path"), {})[match.group("stage")] = inst

first_stages = set()
paired = {}
for path, pair in stages.items():
    if "first_q" not in pair:
        continue
    first_stages.add(pair["first_q"].getName())
    if "second_q" in pair:
        paired[pair["first_q"].getName()] = pair["second_q"]
print(f"scan_stitch: {len(synchronizers)} synchronizer instance names in the RTL, "
      f"{len(first_stages)} first stages, {len(paired)} pairs kept together")

units = []
taken = {second.getName() for second in paired.values()}
for inst in flops:
    if inst.getName() in taken:
        continue
    members = [inst]
    if inst.getName() in paired:
        members.append(paired[inst.getName()])
    x, y = location(inst)
    units.append({"members": members, "x": x, "y": y, "domain": domain[inst.getName()]})

# -----------------------------------------------------------------------------
# Regions by recursive bisection
# -----------------------------------------------------------------------------

# Each cut splits the flops in proportion to the chains on either side, across
# the longer side of the group's bounding box, so every chain gets a compact
# region of nearly equal flop count.
def size(group):
    return sum(len(unit["members"]) for unit in group)


def bisect(group, chains):
    if chains == 1:
        return [group]
    xs = [unit["x"] for unit in group]
    ys = [unit["y"] for unit in group]
    key = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    group = sorted(group, key=lambda unit: (unit[key], unit["y" if key == "x" else "x"]))
    left_chains = chains // 2
    target = size(group) * left_chains / chains
    count = 0
    cut = 0
    while cut < len(group) and count + len(group[cut]["members"]) / 2 <= target:
        count += len(group[cut]["members"])
        cut += 1
    return bisect(group[:cut], left_chains) + bisect(group[cut:], chains - left_chains)


regions = bisect(units, chain_count)

# -----------------------------------------------------------------------------
# Order inside each region
# -----------------------------------------------------------------------------

# A serpentine over stripes about two flop pitches wide, running along the
# region's longer side.
def serpentine(group):
    xs = [unit["x"] for unit in group]
    ys = [unit["y"] for unit in group]
    width = max(xs) - min(xs) + 1.0
    height = max(ys) - min(ys) + 1.0
    pitch = 2.0 * math.sqrt(width * height / len(group))
    along, across = ("x", "y") if width >= height else ("y", "x")
    low = min(unit[across] for unit in group)
    stripes = {}
    for unit in group:
        stripes.setdefault(int((unit[across] - low) / pitch), []).append(unit)
    order = []
    for index, stripe in enumerate(sorted(stripes)):
        order += sorted(stripes[stripe], key=lambda unit: unit[along], reverse=index % 2 == 1)
    return order


regions = [serpentine(region) for region in regions]

# -----------------------------------------------------------------------------
# Chains to ports
# -----------------------------------------------------------------------------

def port_location(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    placed, x, y = bterm.getFirstPinLocation()
    if not placed:
        box = block.getDieArea()
        return (box.xMin() / dbu, box.yMin() / dbu)
    return (x / dbu, y / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Greedy assignment on the wire from scan_in to the head and from the tail to
# scan_out, each region tried in both directions.
candidates = []
for chain in range(chain_count):
    scan_in = port_location(f"scan_in[{chain}]")
    scan_out = port_location(f"scan_out[{chain}]")
    for index, region in enumerate(regions):
        head = (region[0]["x"], region[0]["y"])
        tail = (region[-1]["x"], region[-1]["y"])
        candidates.append((distance(scan_in, head) + distance(tail, scan_out), chain, index, False))
        candidates.append((distance(scan_in, tail) + distance(head, scan_out), chain, index, True))

assignment = {}
used = set()
for cost, chain, index, reverse in sorted(candidates):
    if chain in assignment or index in used:
        continue
    assignment[chain] = (index, reverse)
    used.add(index)

chains = []
for chain in range(chain_count):
    index, reverse = assignment[chain]
    order = list(reversed(regions[index])) if reverse else regions[index]
    # pclk flops lead, so that the one domain change in a chain runs from the
    # later clock to the earlier one and needs no hold buffers in shift.
    order = [unit for unit in order if unit["domain"] == "pclk"] + \
            [unit for unit in order if unit["domain"] == "clk"]

    # No chain ends on any register named first_q, synchronizer or not, so
    # the last such unit trades places with the nearest one before it.
    last = len(order) - 1
    while last > 0 and first_register.search(clean(order[last]["members"][-1].getName())):
        last -= 1
    order.append(order.pop(last))
    chains.append([inst for unit in order for inst in unit["members"]])

# -----------------------------------------------------------------------------
# Length and end checks
# -----------------------------------------------------------------------------

lengths = [len(chain) for chain in chains]
spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
print(f"scan_stitch: {len(flops)} flops in {chain_count} chains, lengths {min(lengths)} to {max(lengths)} "
      f"({spread:.2f}% apart)")
if max(lengths) > chain_limit:
    fail(f"a chain of {max(lengths)} flops is over {chain_limit}")
if spread > balance_pct:
    fail(f"chain lengths differ by {spread:.2f}%, over {balance_pct}%")
for chain, members in enumerate(chains):
    if first_register.search(clean(members[-1].getName())):
        fail(f"chain {chain} ends on the first stage {clean(members[-1].getName())}")

# -----------------------------------------------------------------------------
# scan_out ports free of their tie cell
# -----------------------------------------------------------------------------

# The RTL ties every scan_out bit to one constant net. Each port gets a net of
# its own, and the tie cell goes once it drives nothing.
# After buffer_ports the flops hang on the port buffer's output, which is
# where the scan enable tree starts.
scan_enable = block.findBTerm("scan_en").getNet()
loads = [iterm for iterm in scan_enable.getITerms() if iterm.isInputSignal()]
if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
    for iterm in loads[0].getInst().getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            scan_enable = iterm.getNet()
print(f"scan_stitch: scan enable tree from net {clean(scan_enable.getName())}")

old_nets = set()
for chain in range(chain_count):
    bterm = block.findBTerm(f"scan_out[{chain}]")
    if bterm.getNet() is not None:
        old_nets.add(bterm.getNet().getName())
        bterm.disconnect()

for name in old_nets:
    net = block.findNet(name)
    if net.getBTerms():
        continue
    loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if loads:
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        iterm.disconnect()
        if inst.getMaster().getName().startswith("TIE") and \
                all(pin.getNet() is None for pin in inst.getITerms() if pin.isOutputSignal()):
            odb.dbInst.destroy(inst)
    odb.dbNet.destroy(net)


def new_net(name):
    net = block.findNet(name)
    if net is not None:
        suffix = 0
        while block.findNet(f"{name}_{suffix}") is not None:
            suffix += 1
        name = f"{name}_{suffix}"
    return odb.dbNet.create(block, name)


# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

gate_master = db.findMaster(gate_cell)
if gate_master is None:
    fail(f"no cell {gate_cell}")

for chain, members in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    source = scan_in.getNet()
    if source is None:
        source = new_net(f"scan_in[{chain}]")
        scan_in.connect(source)

    for inst in members:
        iterm = inst.findITerm("SI")
        if iterm.getNet() is not None:
            iterm.disconnect()
        iterm.connect(source)
        output = inst.findITerm("QN")
        source = output.getNet()
        if source is None:
            source = new_net(f"{clean(inst.getName())}_scan")
            output.connect(source)

    gate = odb.dbInst.create(block, gate_master, f"scan_out_gate_{chain}")
    gate.findITerm("A").connect(scan_enable)
    gate.findITerm("B").connect(source)
    output = new_net(f"scan_out[{chain}]")
    gate.findITerm("Y").connect(output)
    block.findBTerm(f"scan_out[{chain}]").connect(output)
    x, y = port_location(f"scan_out[{chain}]")
    core = block.getCoreArea()
    x = min(max(int(x * dbu), core.xMin()), core.xMax() - gate_master.getWidth())
    y = min(max(int(y * dbu), core.yMin()), core.yMax() - gate_master.getHeight())
    gate.setLocation(x, y)
    gate.setPlacementStatus("PLACED")

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# scan_en reaches every flop, over 4,000 pins. Left as one net, repair_design
# buffers it as a daisy chain several ns long; instead each chain's region
# gets a buffer of its own, and each run of flops along the chain a leaf
# buffer, so that repair starts from a balanced tree.
group_size = int(os.environ.get("SCAN_ENABLE_GROUP", "16"))
region_master = db.findMaster(os.environ.get("SCAN_ENABLE_REGION_BUFFER", "BUFx12f_ASAP7_75t_L"))
leaf_master = db.findMaster(os.environ.get("SCAN_ENABLE_LEAF_BUFFER", "BUFx4f_ASAP7_75t_L"))
if region_master is None or leaf_master is None:
    fail("no scan enable buffer cell")


def add_buffer(master, name, source, points):
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    buffer = odb.dbInst.create(block, master, name)
    buffer.setLocation(int(x * dbu), int(y * dbu))
    buffer.setPlacementStatus("PLACED")
    output = new_net(f"{name}_net")
    buffer.findITerm("A").connect(source)
    buffer.findITerm("Y").connect(output)
    return output


leaves = 0
for chain, members in enumerate(chains):
    region = add_buffer(region_master, f"scan_enable_region_{chain}", scan_enable,
                        [location(inst) for inst in members])
    for start in range(0, len(members), group_size):
        group = members[start:start + group_size]
        leaf = add_buffer(leaf_master, f"scan_enable_leaf_{chain}_{start // group_size}", region,
                          [location(inst) for inst in group])
        leaves += 1
        for inst in group:
            iterm = inst.findITerm("SE")
            if iterm.getNet() is not None:
                iterm.disconnect()
            iterm.connect(leaf)
print(f"scan_stitch: scan enable tree of {chain_count} region and {leaves} leaf buffers")

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

# SDFHx1 has QN only, so every flop inverts. The inversion count of a flop is
# the number of QN stages from scan_in up to and including its own, and the
# bit seen at scan_out carries the chain's full count.
wire = []
with open(f"{build}/scan_chains.txt", "w") as file:
    file.write("# Scan chains of salvia_pcl, written by flow/scan_stitch.py in placement order\n")
    file.write("# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERSIONS\n")
    file.write("# POSITION INSTANCE DOMAIN INVERSIONS\n")
    for chain, members in enumerate(chains):
        file.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {len(members)} {len(members)}\n")
        previous = port_location(f"scan_in[{chain}]")
        length = 0.0
        changes = 0
        for position, inst in enumerate(members):
            here = location(inst)
            length += distance(previous, here)
            previous = here
            if position and domain[inst.getName()] != domain[members[position - 1].getName()]:
                changes += 1
            file.write(f"{position} {clean(inst.getName())} {domain[inst.getName()]} {position + 1}\n")
        length += distance(previous, port_location(f"scan_out[{chain}]"))
        wire.append(length)
        pclk = sum(1 for inst in members if domain[inst.getName()] == "pclk")
        print(f"scan_stitch: chain {chain:2d} {len(members):4d} flops ({pclk:3d} pclk, {changes} domain change) "
              f"{length:8.1f} um of wire")

print(f"scan_stitch: {sum(wire):.0f} um of scan wire in all")
design.writeDb(f"{build}/3_3_scan_stitch.odb")
