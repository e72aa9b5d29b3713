#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_top_faults.py  Damaged copies of the placed slice top
# ----------------------------------------------------------------------------
"""Write a copy of a placed slice database with one floorplan fault.

Usage: openroad -exit -no_init -python tests/cases/floorplan_top_faults.py ODB FAULT OUT

tests/check_floorplan_top.py must fail on every copy, on the check named
after the fault below.
"""

import sys

import odb

FAULTS = {
    "orientation": "bank orientation",
    "track": "bank pins on track",
    "channel": "channels",
    "keep_out": "keep-outs",
    "pin_side": "pin sides",
    "pin_order": "pin order",
    "layers": "routing layers",
}


def bank(block, west):
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    return banks[0] if west else banks[-1]


def damage(block, fault):
    um = block.getDbUnitsPerMicron()
    if fault == "orientation":
        inst = bank(block, west=True)
        x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(x, y)
    elif fault == "track":
        inst = bank(block, west=False)
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + 12)
    elif fault == "channel":
        inst = bank(block, west=True)
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y - int(9.6 * um))
    elif fault == "keep_out":
        cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock())
        inst = bank(block, west=True)
        cell.setLocation(inst.getBBox().xMin() + 10 * um, inst.getBBox().yMax() + um // 2)
    elif fault == "pin_side":
        term = block.findBTerm("req_valid")
        for bpin in term.getBPins():
            box = bpin.getBoxes()[0]
            layer, width = box.getTechLayer(), box.getDX()
            odb.dbBox.destroy(box)
            odb.dbBox.create(bpin, layer, 0, 100 * um, width * 4, 100 * um + width)
    elif fault == "pin_order":
        first, second = block.findBTerm("fill_data[0]"), block.findBTerm("wr_data[0]")
        boxes = [bpin.getBoxes()[0] for term in (first, second) for bpin in term.getBPins()]
        shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
        for term, shape in ((first, shapes[1]), (second, shapes[0])):
            bpin = term.getBPins()[0]
            odb.dbBox.destroy(bpin.getBoxes()[0])
            odb.dbBox.create(bpin, *shape)
    elif fault == "layers":
        block.setMaxRoutingLayer(block.getDataBase().getTech().findLayer("M9").getRoutingLevel())
    else:
        raise SystemExit(f"unknown fault {fault}; known: {', '.join(FAULTS)}")


def main(source, fault, out):
    db = odb.read_db(odb.dbDatabase.create(), source)
    damage(db.getChip().getBlock(), fault)
    odb.write_db(db, out)
    print(f"{fault}: expect FAIL on '{FAULTS[fault]}'")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.stderr.write(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
