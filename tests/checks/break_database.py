# =============================================================================
# break_database.py
# Writes a copy of a flow database with one planted fault
# =============================================================================

import argparse
import glob
import os
import sys

import odb


def turned_macro(block, db):
    # A bank turned by 90 degrees and the key_valid pin moved to the east edge
    bank = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256")
    bank.setPlacementStatus("PLACED")
    bank.setOrient("R90")
    die = block.getDieArea()
    pin = block.findBTerm("key_valid").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    height = box.yMax() - box.yMin()
    width = box.xMax() - box.xMin()
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, die.xMax() - width, die.yMin() + die.dy() // 2,
                     die.xMax(), die.yMin() + die.dy() // 2 + height)


def ungated_scan_out(block, db):
    # scan_out[3] driven by its gate with both inputs on the chain's last flop
    net = block.findBTerm("scan_out[3]").getNet()
    gate = next(iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal())
    inputs = [iterm for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]

    # The enable input is the one not driven by a flop: scan_en reaches the
    # gate through the stitch's buffer tree, not from the port directly.
    def from_flop(iterm):
        return any(other.isOutputSignal() and other.getInst().getMaster().isSequential()
                   for other in iterm.getNet().getITerms())

    data = [iterm for iterm in inputs if from_flop(iterm)]
    held = [iterm for iterm in inputs if not from_flop(iterm)]
    if not held or not data:
        sys.exit("break_database: scan_out[3] has no gate on scan_en to break")
    for iterm in held:
        iterm.disconnect()
        iterm.connect(data[0].getNet())


def live_spare_flop(block, db):
    # A spare flop's clock moved from its tie cell onto the clk port
    spare = next(inst for inst in block.getInsts()
                 if inst.getName().startswith("spare_") and inst.getMaster().isSequential())
    clock = spare.findITerm("CLK")
    clock.getNet().setDoNotTouch(False)
    clock.disconnect()
    clock.connect(block.findBTerm("clk").getNet())


def slvt_majority(block, db):
    # Every second cell swapped to its SLVT twin
    libraries = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_*.lef"))
    if not libraries:
        sys.exit("break_database: no SLVT LEF in the kit")
    odb.read_lef(db, libraries[0])
    swapped = 0
    for index, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        if index % 2 or inst.isDoNotTouch() or not name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L")) \
                or name.startswith("TAPCELL"):
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"break_database: {swapped} cells swapped to SLVT")


def late_sram_clock(block, db):
    # Eight buffers in series ahead of one bank's clock pin
    bank = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256")
    clock_pin = bank.findITerm("clk")
    net = clock_pin.getNet()
    buffer = db.findMaster("BUFx2_ASAP7_75t_R")
    x, y = bank.getLocation()
    clock_pin.disconnect()
    for index in range(8):
        inst = odb.dbInst_create(block, buffer, f"late_clock_buffer_{index}")
        inst.setLocation(x - 2000, y + 270 * index)
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"late_clock_net_{index}")
        inst.findITerm("Y").connect(net)
    clock_pin.connect(net)


FAULTS = {
    "turned_macro":     turned_macro,
    "ungated_scan_out": ungated_scan_out,
    "live_spare_flop":  live_spare_flop,
    "slvt_majority":    slvt_majority,
    "late_sram_clock":  late_sram_clock,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("database")
    parser.add_argument("output")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    FAULTS[arguments.fault](db.getChip().getBlock(), db)
    odb.write_db(db, arguments.output)
    print(f"break_database: {arguments.fault} written to {arguments.output}")


main()
