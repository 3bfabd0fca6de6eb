# =============================================================================
# hold_cells.py
# Hold cells of the post-route repair, by what they feed
# =============================================================================

import argparse
import collections
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"hold_cells: FAIL ({message})")
    sys.exit(2)


def load(path):
    global tech, design
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    block = design.getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return block


# The post-route repair names its hold buffers hold<N> and the test legs'
# buffers test_hold_<N>.
PATTERN = re.compile(r"^(test_hold_|hold)\d+$")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# A hold cell stands on a macro input pin when its output reaches one
# through buffers, inverters and the collar's muxes, within a few cells.
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")


def reaches_macro(inst, depth=6):
    net = output_net(inst)
    if net is None or depth == 0:
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        load_inst = iterm.getInst()
        if load_inst.getMaster().isBlock():
            return True
        if load_inst.getMaster().getName().startswith(SEQUENTIAL):
            continue
        if reaches_macro(load_inst, depth - 1):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--before", help="routed database before the post-route repair")
    arguments = parser.parse_args()

    earlier = set()
    if arguments.before:
        earlier = {inst.getName() for inst in load(arguments.before).getInsts()}
    block = load(arguments.database)
    holds = [inst for inst in block.getInsts()
             if PATTERN.match(inst.getName()) and inst.getName() not in earlier]
    kinds = collections.Counter("test leg" if inst.getName().startswith("test_hold_") else "repair"
                                for inst in holds)
    on_macros = collections.Counter()
    for inst in holds:
        if reaches_macro(inst):
            on_macros["test leg" if inst.getName().startswith("test_hold_") else "repair"] += 1

    print(f"{'kind':10} {'cells':>7} {'on macro input pins':>20}")
    for kind in ("repair", "test leg"):
        print(f"{kind:10} {kinds[kind]:7d} {on_macros[kind]:20d}")
    print(f"{'total':10} {sum(kinds.values()):7d} {sum(on_macros.values()):20d}")


main()
