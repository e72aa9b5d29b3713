#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_physical_faults.py  Damaged copies of both levels for the flat check
# ----------------------------------------------------------------------------
# Usage: openroad -exit -no_init -python tests/cases/flat_physical_faults.py TOP.odb BANK.odb OUT_DIR
#
# Writes OUT_DIR/top.odb and OUT_DIR/bank.odb with three faults:
#   channel   bank[2] moved 10 um north, so the channel below it is 11.92 um
#             and the copy above overlaps it
#   slvt      three of every five cells of the partition swapped to SLVT
#   chain     the first top chain led on into bank[0]'s chain 0, so it
#             crosses into the copy, holds over 250 flops, and the slice
#             chain that fed bank[0] ends nowhere

import pathlib
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow" / "flat"))
import physical  # noqa: E402


def main(top_path, bank_path, out_path):
    out = pathlib.Path(out_path)
    out.mkdir(parents=True, exist_ok=True)
    top_db = odb.dbDatabase.create()
    odb.read_db(top_db, top_path)
    bank_db = odb.dbDatabase.create()
    odb.read_db(bank_db, bank_path)
    top = top_db.getChip().getBlock()
    bank = bank_db.getChip().getBlock()
    um = top.getDbUnitsPerMicron()

    # Channel
    moved = top.findInst("bank\\[2\\].u_bank")
    x, y = moved.getLocation()
    moved.setPlacementStatus("PLACED")
    moved.setLocation(x, y + 10 * um)

    # SLVT share
    swapped = 0
    cells = [inst for inst in bank.getInsts()
             if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(physical.FILL_PREFIXES + (physical.TAP_PREFIX,))]
    for index, inst in enumerate(cells):
        name = inst.getMaster().getName()
        if index % 5 > 2 or name.endswith("_SL"):
            continue
        twin = bank_db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1

    # Chain through a copy: the first chain of the top's own ends at its last
    # flop, which now drives bank[0]'s scan_in[0] in place of the slice port
    for start in physical.scan_inputs(top):
        members, end, fault = physical.trace(top, start, {})
        if members and not fault and all(partition == "top" for partition, name in members):
            break
    last = top.findInst(members[-1][1])
    top.findBTerm(end).disconnect()
    entry = top.findInst("bank\\[0\\].u_bank").findITerm("scan_in[0]")
    entry.disconnect()
    entry.connect(physical.outputs(last)[0])

    odb.write_db(top_db, str(out / "top.odb"))
    odb.write_db(bank_db, str(out / "bank.odb"))
    print(f"bank[2] moved 10 um; {swapped} of {len(cells)} partition cells swapped to SLVT; "
          f"chain from {start} ({len(members)} flops, ended at {end}) led into bank[0]/scan_in[0]")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: flat_physical_faults.py TOP.odb BANK.odb OUT_DIR")
    main(*sys.argv[1:])
