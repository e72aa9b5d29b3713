#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan_top.py  Floorplan targets of the placed slice top
# ----------------------------------------------------------------------------
"""Hold a placed slice database to the floorplan targets of the top.

Usage: openroad -exit -no_init -python tests/check_floorplan_top.py ODB

Run from the project root. Prints one line a check and exits 1 when any
check fails.
"""

import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow" / "common"))
import pin_table  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
BANK_MASTER = "llc_bank"
CHANNEL_MAX_UM = 10.0
BANK_HALO_UM = 1.08
PIN_LAYER = "M5"
SIGNAL_TOP_LAYER = "M7"
BANK_TOP_LAYER = "M6"
SUPPLY_TOP_LAYER = "M9"
NOTES = "doc/integration.rst"
SOUTH_EDGE = "1. Slice south edge"

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<18} {detail}")
    if not ok:
        failures.append(name)


def main(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        report("database", False, f"cannot read {path}")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

    # ------------------------------------------------------------------------
    # Banks: orientation, tracks, columns, channels
    # ------------------------------------------------------------------------
    if not banks:
        report("banks", False, "no bank in the database")
        return 1
    middle = (die.xMin() + die.xMax()) / 2
    wrong = [f"{b.getName()} {b.getOrient()}" for b in banks
             if b.getOrient() != ("MY" if b.getBBox().xMax() <= middle else "R0")]
    report("bank orientation", not wrong,
           f"{len(banks)} banks, west column MY, east R0" if not wrong else ", ".join(wrong))

    off_track = []
    for bank in banks:
        for iterm in bank.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            mpin = iterm.getMTerm().getMPins()[0]
            layer = mpin.getGeometry()[0].getTechLayer()
            grid = block.findTrackGrid(layer)
            found, x, y = iterm.getAvgXY()
            if layer.getDirection() == "HORIZONTAL":
                on = y in set(grid.getGridY())
            else:
                on = x in set(grid.getGridX())
            if not on:
                off_track.append(f"{bank.getName()}/{iterm.getMTerm().getName()}")
    report("bank pins on track", not off_track,
           "every signal pin on its layer's tracks" if not off_track
           else f"{len(off_track)} off, first {off_track[0]}")

    west = sorted((b for b in banks if b.getBBox().xMax() <= middle), key=lambda b: b.getBBox().yMin())
    east = sorted((b for b in banks if b.getBBox().xMax() > middle), key=lambda b: b.getBBox().yMin())
    channels = []
    for column in (west, east):
        for lower, upper in zip(column, column[1:]):
            channels.append((upper.getBBox().yMin() - lower.getBBox().yMax()) / um)
    wide = [c for c in channels if c < 0 or c > CHANNEL_MAX_UM]
    report("channels", not wide and bool(channels),
           f"{len(channels)} channels, {min(channels, default=0):.3f} to "
           f"{max(channels, default=0):.3f} um, at most {CHANNEL_MAX_UM} um")

    spine_low = max(b.getBBox().xMax() for b in west) if west else die.xMin()
    spine_high = min(b.getBBox().xMin() for b in east) if east else die.xMax()
    band_top = min(b.getBBox().yMin() for b in banks)
    flush = (all(b.getBBox().xMin() == die.xMin() for b in west)
             and all(b.getBBox().xMax() == die.xMax() for b in east))
    report("outline", flush and spine_high > spine_low,
           f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um, spine {(spine_high - spine_low) / um:.3f} um, "
           f"band {(band_top - die.yMin()) / um:.3f} um, columns flush with the die")

    # ------------------------------------------------------------------------
    # Keep-outs: cells only in the band and the spine, clear of the banks
    # ------------------------------------------------------------------------
    halo = int(BANK_HALO_UM * um)
    keep_outs = [b.getBBox() for b in banks]
    stray = []
    for cell in cells:
        box = cell.getBBox()
        in_band = box.yMin() >= die.yMin() + halo and box.yMax() <= band_top - halo
        in_spine = box.xMin() >= spine_low + halo and box.xMax() <= spine_high - halo
        clear = all(box.xMax() <= k.xMin() - halo or box.xMin() >= k.xMax() + halo
                    or box.yMax() <= k.yMin() - halo or box.yMin() >= k.yMax() + halo
                    for k in keep_outs)
        if not (clear and (in_band or in_spine)):
            stray.append(cell.getName())
    report("keep-outs", not stray,
           f"{len(cells)} cells in the band and spine, {BANK_HALO_UM} um clear of banks and pins" if not stray
           else f"{len(stray)} cells outside, first {stray[0]}")

    # ------------------------------------------------------------------------
    # Pins: south edge, layer, tracks, order of the integration table
    # ------------------------------------------------------------------------
    order = [pin for _, pin in pin_table.read(NOTES, SOUTH_EDGE)]
    layer = tech.findLayer(PIN_LAYER)
    tracks = set(block.findTrackGrid(layer).getGridX())
    positions = {}
    misplaced = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in term.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misplaced.append(f"{term.getName()} unplaced")
            continue
        box = boxes[0]
        centre = (box.xMin() + box.xMax()) // 2
        if box.yMin() != die.yMin():
            misplaced.append(f"{term.getName()} off the south edge")
        elif box.getTechLayer().getName() != PIN_LAYER:
            misplaced.append(f"{term.getName()} on {box.getTechLayer().getName()}")
        elif centre not in tracks:
            misplaced.append(f"{term.getName()} off the {PIN_LAYER} tracks")
        positions[term.getName()] = centre
    report("pin sides", not misplaced,
           f"{len(positions)} pins on the south edge, on {PIN_LAYER} tracks" if not misplaced
           else f"{len(misplaced)} wrong, first {misplaced[0]}")

    listed = set(order)
    unlisted = sorted(set(positions) - listed)
    missing = sorted(listed - set(positions))
    swapped = [f"{a} and {b}" for a, b in zip(order, order[1:])
               if a in positions and b in positions and positions[a] >= positions[b]]
    report("pin order", not (unlisted or missing or swapped),
           f"{len(order)} pins west to east as in '{SOUTH_EDGE}'" if not (unlisted or missing or swapped)
           else f"{len(unlisted)} unlisted, {len(missing)} missing, {len(swapped)} out of order"
                + (f", first {swapped[0]}" if swapped else ""))

    clock = positions.get("clk")
    pitch = layer.getPitch()
    centred = clock is not None and abs(clock - middle) <= pitch
    report("clock pin", centred,
           f"clk at {clock / um:.3f} um, die centre {middle / um:.3f} um" if clock is not None
           else "clk not placed")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------
    signal_top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    setting = block.getMaxRoutingLayer()
    high = [net.getName() for net in block.getNets() if net.getWire() is not None
            and any(shape.getTechLayer() is not None
                    and shape.getTechLayer().getRoutingLevel() > signal_top
                    for shape in net.getWire().getShapes())]
    supply_top = tech.findLayer(SUPPLY_TOP_LAYER).getRoutingLevel()
    high_supply = [net.getName() for net in block.getNets() if net.isSpecial()
                   for swire in net.getSWires() for box in swire.getWires()
                   if not box.isVia() and box.getTechLayer().getRoutingLevel() > supply_top]
    bank_top = tech.findLayer(BANK_TOP_LAYER).getRoutingLevel()
    master = banks[0].getMaster()
    bank_layers = [box.getTechLayer() for mterm in master.getMTerms() for mpin in mterm.getMPins()
                   for box in mpin.getGeometry()] + [box.getTechLayer() for box in master.getObstructions()]
    bank_high = sorted({layer.getName() for layer in bank_layers
                        if layer is not None and layer.getRoutingLevel() > bank_top})
    ok = 0 < setting <= signal_top and not high and not high_supply and not bank_high
    report("routing layers", ok,
           f"signals to {SIGNAL_TOP_LAYER} (setting level {setting}), supplies to {SUPPLY_TOP_LAYER}, "
           f"bank to {BANK_TOP_LAYER}" if ok
           else f"setting level {setting}, {len(high)} signal nets and {len(high_supply)} supply "
                f"nets too high, bank uses {bank_high}")

    # ------------------------------------------------------------------------
    # Utilization, reported
    # ------------------------------------------------------------------------
    core = block.getCoreArea()
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()
    macro_area = sum(area(b) for b in banks)
    cell_area = sum(area(c) for c in cells)
    core_area = core.dx() * core.dy()
    print(f"NOTE  utilization      {100 * (cell_area + macro_area) / core_area:.1f} % of the core "
          f"(banks {100 * macro_area / core_area:.1f} %, cells {100 * cell_area / core_area:.1f} %); "
          f"the starting-utilization target binds the bank only")

    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.stderr.write(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
