# =============================================================================
# vt_apply.py
# Threshold swaps applied to a routed database
# =============================================================================

import sys

import odb

database_path, swaps_path = sys.argv[1:3]


def fail(message):
    print(f"vt_apply: FAIL ({message})")
    sys.exit(1)


# Database and swap list
# A database of its own, with no router or resizer attached, so that a
# master swap leaves every wire in place.
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

swaps = []
for number, line in enumerate(open(swaps_path).read().splitlines(), 1):
    fields = line.split()
    if len(fields) != 2:
        fail(f"{swaps_path} line {number} is not an instance and a master")
    swaps.append(fields)

# Swaps
for name, master_name in swaps:
    inst = block.findInst(name)
    master = database.findMaster(master_name)
    if inst is None or master is None:
        fail(f"no instance {name} or master {master_name}")
    wired = [iterm.getNet() for iterm in inst.getITerms()
             if iterm.getNet() is not None and iterm.getNet().getWire() is not None]
    old = inst.getMaster().getName()
    if not inst.swapMaster(master):
        fail(f"{name} cannot take {master_name}")
    for net in wired:
        if net.getWire() is None:
            fail(f"{name}: net {net.getName()} lost its wire")
    print(f"vt_apply: {name} {old} -> {master_name}, {len(wired)} nets keep their wires")

odb.write_db(database, database_path)
print(f"vt_apply: {len(swaps)} swaps written to {database_path}")
