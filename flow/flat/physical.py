#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# physical.py  Cells, channels and scan chains across both levels
# ----------------------------------------------------------------------------
# Usage: openroad -exit -no_init -python flow/flat/physical.py TOP.odb BANK.odb OUT_DIR
#
# Writes figures.txt, placements.tsv, channels.tsv and chains.tsv into
# OUT_DIR. A database that can't be read stops the script with an error.

import collections
import pathlib
import sys

import odb

BANK_MASTER = "llc_bank"
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX = "TAPCELL"
SLVT_SUFFIX = "_ASAP7_75t_SL"
CHAIN_CELLS = ("BUF", "INV", "HB", "CKINV")


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        sys.exit(f"physical.py: cannot read {path}")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
# Cells are the standard cells without fill and taps, as in each level's
# stage reports; utilization counts cells, taps and macros over the core.
def cell_figures(block):
    cells = 0
    slvt = 0
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
            continue
        if name.startswith(FILL_PREFIXES):
            continue
        cell_area += area
        if name.startswith(TAP_PREFIX):
            continue
        cells += 1
        if name.endswith(SLVT_SUFFIX):
            slvt += 1
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    row_area = 0.0
    for row in block.getRows():
        box = row.getBBox()
        row_area += microns(block, box.dx()) * microns(block, box.dy())
    return {
        "cells": cells,
        "slvt": slvt,
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "core_area_um2": core_area,
        "row_area_um2": row_area,
        "utilization_pct": 100.0 * (cell_area + macro_area) / core_area,
    }


# ----------------------------------------------------------------------------
# Bank placements and channels
# ----------------------------------------------------------------------------
def placements(block):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    rows = []
    for inst in banks:
        box = inst.getBBox()
        column = "west" if (box.xMin() + box.xMax()) / 2 < middle else "east"
        rows.append((inst.getName().replace("\\", ""), column, inst.getOrient(), box))
    return sorted(rows, key=lambda row: (row[1], row[3].yMin()))


def channels(block, rows):
    found = []
    by_column = collections.defaultdict(list)
    for name, column, orient, box in rows:
        by_column[column].append((name, box))
    for column, banks in sorted(by_column.items()):
        for (lower, lower_box), (upper, upper_box) in zip(banks, banks[1:]):
            gap = microns(block, upper_box.yMin() - lower_box.yMax())
            found.append((column, lower, upper, gap))
    spine = None
    if len(by_column) == 2:
        west = max(box.xMax() for name, box in by_column["west"])
        east = min(box.xMin() for name, box in by_column["east"])
        spine = microns(block, east - west)
    return found, spine


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def is_scan_flop(master):
    return master.getName().startswith("SDF")


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


# Chain members reached from a net through buffers and inverters: scan
# flops by their SI pin, macro pins and output ports. A chain's flop may
# also drive a functional output, so the caller keeps scan pins alone.
def chain_sinks(net):
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                found.append(("macro", inst, pin))
            elif is_scan_flop(master) and pin == "SI":
                found.append(("flop", inst, pin))
            elif master.getName().startswith(CHAIN_CELLS):
                queue.extend(outputs(inst))
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm, bterm.getName()))
    return found


def trace(block, start, bank_chains=None):
    """Follow one chain from an input port; returns members, end, fault."""
    members = []
    net = block.findBTerm(start).getNet()
    seen = set()
    while True:
        sinks = [sink for sink in chain_sinks(net)
                 if sink[0] == "flop" or sink[2].startswith(("scan_in", "scan_out"))]
        if not sinks:
            return members, None, "ends on no flop or port"
        if len(sinks) > 1:
            return members, None, f"branches to {len(sinks)} sinks"
        kind, item, pin = sinks[0]
        if kind == "port":
            return members, item.getName(), None
        if kind == "flop":
            if item.getId() in seen:
                return members, None, "loops"
            seen.add(item.getId())
            members.append(("top", item.getName()))
            nets = outputs(item)
            if len(nets) != 1:
                return members, None, f"{item.getName()} has {len(nets)} output nets"
            net = nets[0]
            continue
        copy = item.getName().replace("\\", "")
        if bank_chains is None or pin not in bank_chains:
            return members, None, f"enters {copy}/{pin}, which starts no chain of the partition"
        length, end = bank_chains[pin]
        if end is None:
            return members, None, f"enters {copy}/{pin}, whose chain is broken"
        members.extend([(copy, None)] * length)
        iterm = item.findITerm(end)
        if iterm is None or iterm.getNet() is None:
            return members, None, f"{copy}/{end} is not connected"
        net = iterm.getNet()


def scan_inputs(block):
    names = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")]
    return sorted(names, key=lambda name: int(name[len("scan_in["):-1]))


def scan_flops(block):
    return {inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster())}


def main(top_path, bank_path, out_path):
    out = pathlib.Path(out_path)
    out.mkdir(parents=True, exist_ok=True)
    top = read(top_path)
    bank = read(bank_path)

    top_cells = cell_figures(top)
    bank_cells = cell_figures(bank)
    rows = placements(top)
    copies = len(rows)
    gaps, spine = channels(top, rows)

    # Partition chains, by the input pin that starts each
    bank_chains = {}
    bank_faults = []
    bank_chained = set()
    for start in scan_inputs(bank):
        members, end, fault = trace(bank, start)
        bank_chains[start] = (len(members), end)
        bank_chained.update(name for partition, name in members)
        if fault:
            bank_faults.append(f"{start}: {fault}")
    bank_unchained = len(scan_flops(bank) - bank_chained)

    # Chains of the whole slice, from the top's scan inputs
    chains = []
    top_chained = set()
    for start in scan_inputs(top):
        members, end, fault = trace(top, start, bank_chains)
        partitions = sorted({partition for partition, name in members})
        top_chained.update(name for partition, name in members if partition == "top")
        chains.append((start, len(members), partitions, end or "-", fault or "-"))
    top_unchained = len(scan_flops(top) - top_chained)

    with open(out / "placements.tsv", "w") as handle:
        handle.write("instance\tcolumn\torientation\tx_um\ty_um\n")
        for name, column, orient, box in rows:
            handle.write(f"{name}\t{column}\t{orient}\t{microns(top, box.xMin()):.3f}\t"
                         f"{microns(top, box.yMin()):.3f}\n")

    with open(out / "channels.tsv", "w") as handle:
        handle.write("column\tlower\tupper\tgap_um\n")
        for column, lower, upper, gap in gaps:
            handle.write(f"{column}\t{lower}\t{upper}\t{gap:.3f}\n")

    with open(out / "chains.tsv", "w") as handle:
        handle.write("start\tflops\tpartitions\tend\tfault\n")
        for start, length, partitions, end, fault in chains:
            handle.write(f"{start}\t{length}\t{','.join(partitions) or '-'}\t{end}\t{fault}\n")

    flat_cells = top_cells["cells"] + copies * bank_cells["cells"]
    flat_slvt = top_cells["slvt"] + copies * bank_cells["slvt"]
    figures = [
        ("copies", copies),
        ("top_cells", top_cells["cells"]),
        ("top_slvt", top_cells["slvt"]),
        ("bank_cells", bank_cells["cells"]),
        ("bank_slvt", bank_cells["slvt"]),
        ("flat_cells", flat_cells),
        ("flat_slvt", flat_slvt),
        ("flat_slvt_pct", f"{100.0 * flat_slvt / flat_cells:.2f}"),
        ("top_utilization_pct", f"{top_cells['utilization_pct']:.2f}"),
        ("top_row_utilization_pct", f"{100.0 * top_cells['cell_area_um2'] / top_cells['row_area_um2']:.2f}"),
        ("bank_utilization_pct", f"{bank_cells['utilization_pct']:.2f}"),
        ("spine_um", "-" if spine is None else f"{spine:.3f}"),
        ("chains", len(chains)),
        ("bank_chains", len(bank_chains)),
        ("bank_chain_faults", len(bank_faults)),
        ("top_unchained_flops", top_unchained),
        ("bank_unchained_flops", bank_unchained),
    ]
    with open(out / "figures.txt", "w") as handle:
        handle.write(f"# Physical figures of {top_path} with {bank_path}\n")
        for name, value in figures:
            handle.write(f"{name:<28} {value}\n")
        for fault in bank_faults:
            handle.write(f"{'bank_chain_fault':<28} {fault}\n")
    print(open(out / "figures.txt").read())
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: physical.py TOP.odb BANK.odb OUT_DIR")
    sys.exit(main(*sys.argv[1:]))
