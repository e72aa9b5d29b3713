#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed bank held to its floorplan targets
# ----------------------------------------------------------------------------
"""Check a placed llc_bank DEF and the flow's settings against the floorplan.

Usage: check_floorplan.py [--def FILE] [--chains FILE] [--expect-fail MESSAGE ...]

The DEF is the one the place stage writes (build/llc_bank/3_place.def). Cell
and SRAM sizes come from the LEFs of the platform copy (build/platform/asap7),
or of the kit when there is no copy. With --chains, the scan chains that the
stitch wrote are traced through the DEF's nets. With --expect-fail the run
passes only if the check fails and every MESSAGE is among its faults.
"""

import argparse
import os
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow" / "common"))
import pin_table  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 54.0           # cells, taps and SRAMs over the core, percent
UTILIZATION_TOLERANCE = 2.0  # placement buffers and taps add about a point
HALO = 2.0                   # um kept free of cells around every SRAM
PIN_ROOM = 10.0              # um of logic space in front of an SRAM's pins
WIDTH_GRID = 1.728           # um: site, M1, M3, M5 and M7 pitches
HEIGHT_GRID = 8.64           # um: row, M4 and M6 pitches
PIN_LAYER = "M4"
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "FW": "MXR90", "E": "R270", "FE": "MYR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SCAN_CHAINS = 16
SCAN_LENGTH = 250            # flops a chain at most
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def lef_sizes(directory):
    """{master: (width, height)} from every LEF of the directory."""
    sizes = {}
    for path in sorted(directory.glob("*.lef")):
        master = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    """Die box, core rows box, components and pins of a DEF, in um."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = [(float(x) / units, float(y) / units) for x, y in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]

    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in block.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            components[name.replace("\\", "")] = (entry.split()[2], "UNPLACED", 0.0, 0.0, "N")

    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in block.split(";\n"):
        if not entry.strip().startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "shape": [float(v) / units for v in layer.groups()[1:]] if layer else None,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }
    return die, rows, components, pins


def read_nets(path):
    """{net: [(instance or PIN, pin)]} from the DEF's NETS section."""
    text = pathlib.Path(path).read_text()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise ValueError("the DEF has no NETS section")
    nets = {}
    for entry in match.group(1).split(";\n"):
        entry = entry.split("+")[0].strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                      for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return nets


def read_chains(path):
    """{chain: [instance, ...]} in shift order, from the stitch's chain file."""
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, inst = line.split()[:3]
        chains.setdefault(int(chain), []).append((int(position), inst.replace("\\", "")))
    return {chain: [inst for _, inst in sorted(entries)] for chain, entries in chains.items()}, \
        {chain: [position for position, _ in sorted(entries)] for chain, entries in chains.items()}


def flow_settings(path):
    """Tcl 'set NAME VALUE' lines of the bank's setup script."""
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(def_path):
    faults = []
    platform = ROOT / "build" / "platform" / "asap7" / "lef"
    if not platform.is_dir():
        platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    sizes = lef_sizes(platform)
    die, rows, components, pins = read_def(def_path)
    settings = flow_settings(ROOT / "flow" / "llc_bank" / "setup.tcl")
    limits = tomllib.loads((ROOT / "signoff" / "llc_bank.limits.toml").read_text())

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width - float(settings["bank_width"])) > 1e-3 or abs(height - float(settings["bank_height"])) > 1e-3:
        faults.append(f"outline {width:.3f} x {height:.3f} um differs from the flow's "
                      f"{settings['bank_width']} x {settings['bank_height']}")
    for size, grid, name in ((width, WIDTH_GRID, "width"), (height, HEIGHT_GRID, "height")):
        if abs(size / grid - round(size / grid)) > 1e-4:
            faults.append(f"{name} {size:.3f} um is no multiple of {grid} um")

    # Core rows
    if not rows:
        faults.append("the DEF has no rows")
        core = die
    else:
        row_height = 0.27
        core = [min(x for x, _ in rows), min(y for _, y in rows),
                die[2], max(y for _, y in rows) + row_height]

    # Components
    macros = {}
    cell_area = 0.0
    macro_area = 0.0
    cells = []
    for name, (master, status, x, y, orient) in components.items():
        if master not in sizes:
            faults.append(f"{name}: no LEF size for master {master}")
            continue
        if status == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if master in SRAMS:
            macros[name] = (master, status, ORIENTATIONS.get(orient, orient), box)
            macro_area += w * h
        else:
            cells.append((name, box))
            cell_area += w * h

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.1f} % is not within {UTILIZATION_TOLERANCE} "
                      f"points of {UTILIZATION} %")

    # SRAMs: count, status, orientation, pin edge facing logic, halo
    if len(macros) != 11:
        faults.append(f"{len(macros)} SRAMs placed, not 11")
    for name, (master, status, orientation, box) in sorted(macros.items()):
        if status not in ("FIXED", "FIRM"):
            faults.append(f"SRAM {name} is {status}, not fixed")
        if orientation not in ("R0", "MY"):
            faults.append(f"SRAM {name} stands {orientation}, not R0 or MY")
            continue
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"SRAM {name} leaves the die")
        if orientation == "R0":
            front = (box[0] - PIN_ROOM, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + PIN_ROOM, box[3])
        if front[0] < die[0] - 1e-6 or front[2] > die[2] + 1e-6:
            faults.append(f"SRAM {name} ({orientation}) has its pins toward the die edge")
        for other, (_, _, _, other_box) in macros.items():
            if other == name:
                continue
            if overlap(box, other_box):
                faults.append(f"SRAM {name} overlaps {other}")
            if overlap(front, other_box):
                faults.append(f"SRAM {name} ({orientation}) has its pins toward {other}")

    for cell, box in cells:
        for name, (_, _, _, macro_box) in macros.items():
            kept = (macro_box[0] - HALO + 1e-3, macro_box[1] - HALO + 1e-3,
                    macro_box[2] + HALO - 1e-3, macro_box[3] + HALO - 1e-3)
            if overlap(box, kept):
                faults.append(f"cell {cell} lies within {HALO} um of SRAM {name}")
                break

    # Pins: all on the west edge on M4, in the table's order from south to north
    order = [pin for _, pin in pin_table.read(ROOT / "doc" / "integration.rst", "2. Bank port edge")]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(order) - set(signal)):
        faults.append(f"pin {name} of the table is not in the layout")
    for name in sorted(set(signal) - set(order)):
        faults.append(f"pin {name} is not in the table")
    last = None
    for name in order:
        pin = signal.get(name)
        if not pin or not pin["at"] or not pin["shape"]:
            continue
        x, y = pin["at"]
        if pin["layer"] != PIN_LAYER:
            faults.append(f"pin {name} is on {pin['layer']}, not {PIN_LAYER}")
        if abs(x + pin["shape"][0] - die[0]) > 1e-3:
            faults.append(f"pin {name} is not on the west edge")
        if last is not None and y <= last[1]:
            faults.append(f"pin {name} lies south of {last[0]}, against the table's order")
        last = (name, y)
    if "clk" in signal and signal["clk"]["at"]:
        middle = (die[1] + die[3]) / 2.0
        if abs(signal["clk"]["at"][1] - middle) > 1.0:
            faults.append(f"clk is {signal['clk']['at'][1] - middle:+.2f} um from the middle of the port edge")

    # The tag SRAM faces the request pins
    request = [signal[n]["at"][1] for n in order if n.startswith("req_") and n in signal and signal[n]["at"]]
    tags = [box for master, _, _, box in macros.values() if master == "fakeram7_64x256"]
    if request and tags and not (tags[0][1] <= min(request) and max(request) <= tags[0][3]):
        faults.append("the request pins do not face the tag SRAM")

    # Routing layers of the flow against the limits
    top_layer = limits["routing"]["top_layer"]
    for key in ("bank_signal_layers", "bank_clock_layers"):
        highest = settings.get(key, "").split("-")[-1]
        if highest not in LAYERS or LAYERS.index(highest) > LAYERS.index(top_layer):
            faults.append(f"{key} {settings.get(key)} reaches above {top_layer}")
    if LAYERS.index(settings.get("bank_pin_layer", "M9")) > LAYERS.index(top_layer):
        faults.append(f"pin layer above {top_layer}")

    summary = (f"{len(cells)} cells, {len(macros)} SRAMs, {len(signal)} pins, "
               f"utilization {utilization:.1f} %")
    return faults, summary


def check_scan(def_path, chains_path):
    """Scan chains against the DEF: count, length, cover and every link."""
    faults = []
    _, _, components, _ = read_def(def_path)
    nets = read_nets(def_path)
    chains, positions = read_chains(chains_path)

    # Net of every instance pin, and the pins of every net
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def master(inst):
        return components.get(inst, ("?",))[0]

    def trace_back(net, port):
        """Follow the net back through repeaters to a port; inversions counted."""
        inversions = 0
        for _ in range(64):
            pins = nets.get(net, [])
            if ("PIN", port) in pins:
                return inversions
            drivers = [(inst, pin) for inst, pin in pins if inst != "PIN" and pin in ("Y", "QN", "Q")]
            if len(drivers) != 1:
                return None
            inst, _ = drivers[0]
            if INVERTER.match(master(inst)):
                inversions += 1
            elif not REPEATER.match(master(inst)):
                return None
            net = net_of.get((inst, "A"))
        return None

    def trace_forward(net, target):
        """Follow the net forward through repeaters to a pin; inversions counted."""
        front = [(net, 0)]
        for _ in range(64):
            following = []
            for net, inversions in front:
                pins = nets.get(net, [])
                if target in pins:
                    return inversions
                for inst, pin in pins:
                    if inst == "PIN" or pin != "A":
                        continue
                    if INVERTER.match(master(inst)):
                        following.append((net_of.get((inst, "Y")), inversions + 1))
                    elif REPEATER.match(master(inst)):
                        following.append((net_of.get((inst, "Y")), inversions))
            front = following
        return None

    # Count, numbering and length
    if sorted(chains) != list(range(SCAN_CHAINS)):
        faults.append(f"scan chains {sorted(chains)} are not 0 to {SCAN_CHAINS - 1}")
    for chain, insts in sorted(chains.items()):
        if positions[chain] != list(range(len(insts))):
            faults.append(f"scan chain {chain} has gaps or repeats in its positions")
        if len(insts) > SCAN_LENGTH:
            faults.append(f"scan chain {chain} holds {len(insts)} flops, over {SCAN_LENGTH}")

    # Every scan flop on exactly one chain, no plain flop left
    listed = {}
    for chain, insts in chains.items():
        for inst in insts:
            if inst in listed:
                faults.append(f"scan flop {inst} is on chains {listed[inst]} and {chain}")
            listed[inst] = chain
    for inst, (cell, *_rest) in sorted(components.items()):
        if SCAN_FLOP.match(cell) and inst not in listed:
            faults.append(f"scan flop {inst} is on no chain")
        if PLAIN_FLOP.match(cell):
            faults.append(f"flop {inst} ({cell}) is no scan flop")
    for inst in sorted(listed):
        if inst not in components:
            faults.append(f"chain {listed[inst]} names {inst}, which is not in the layout")
        elif not SCAN_FLOP.match(master(inst)):
            faults.append(f"chain {listed[inst]} names {inst}, a {master(inst)}")

    # Links: each flop shifts into the next, the ends reach their ports
    for chain, insts in sorted(chains.items()):
        present = [inst for inst in insts if inst in components]
        if not present:
            continue
        for before, after in zip(present, present[1:]):
            if trace_forward(net_of.get((before, "QN")), (after, "SI")) != 0:
                faults.append(f"scan chain {chain} is broken between {before} and {after}")
        if trace_back(net_of.get((present[0], "SI")), f"scan_in[{chain}]") != 0:
            faults.append(f"scan chain {chain} does not start at scan_in[{chain}] through repeaters")
        if trace_forward(net_of.get((present[-1], "QN")), ("PIN", f"scan_out[{chain}]")) != 0:
            faults.append(f"scan chain {chain} does not end at scan_out[{chain}] through repeaters")
        for inst in present:
            if trace_back(net_of.get((inst, "SE")), "scan_en") is None:
                faults.append(f"scan flop {inst} of chain {chain} has its enable off scan_en")
                break

    lengths = [len(insts) for insts in chains.values()] or [0]
    summary = (f"{len(listed)} scan flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", default=str(ROOT / "build" / "llc_bank" / "3_place.def"))
    parser.add_argument("--chains", dest="chains_path")
    parser.add_argument("--expect-fail", nargs="*", metavar="MESSAGE")
    args = parser.parse_args()

    try:
        faults, summary = check(args.def_path)
        if args.chains_path:
            scan_faults, scan_summary = check_scan(args.def_path, args.chains_path)
            faults += scan_faults
            summary += f", {scan_summary}"
    except (OSError, KeyError, AttributeError, ValueError, pin_table.TableError) as error:
        print(f"check_floorplan: cannot check {args.def_path}: {error!r}")
        return 1

    for fault in faults:
        print(f"FAULT  {fault}")
    print(f"check_floorplan: {summary}, {len(faults)} faults")

    if args.expect_fail is None:
        return 1 if faults else 0
    missing = [m for m in args.expect_fail if not any(m in f for f in faults)]
    for message in missing:
        print(f"check_floorplan: expected fault not found: {message}")
    if faults and not missing:
        print("check_floorplan: the damaged floorplan fails as expected")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
