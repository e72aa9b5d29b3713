#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report.py  Tables and verdict of the flat checks
# ----------------------------------------------------------------------------
# Reads what the flat sessions, the physical script and the sign-off runs
# left in build/, writes one reStructuredText report and exits 1 when a
# figure misses its target, an input is missing or a line is not understood.

import argparse
import hashlib
import json
import math
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
SKEW_MAX_PS = 100.0
SLVT_MAX_PCT = 35.0
CHANNEL_MAX_UM = 10.0
CHAIN_MAX_FLOPS = 250
IR_MAX_PCT = {"llc_bank": 1.0, "llc_slice": 2.0}
IR_TOTAL_MAX_PCT = 3.0
LATENCY_MAX_CYCLES = 12
INTERVAL_MAX_CYCLES = 2.0

TIMING_KEYS = ("mode", "corner", "copies", "unannotated_drivers", "unannotated_unloaded",
               "copy_pin_false_paths",
               "setup_wns_ps", "setup_tns_ps", "setup_violations",
               "hold_wns_ps", "hold_tns_ps", "hold_violations", "port_slack_mismatches")
PHYSICAL_KEYS = ("copies", "top_cells", "top_slvt", "bank_cells", "bank_slvt",
                 "flat_cells", "flat_slvt", "flat_slvt_pct", "top_utilization_pct",
                 "top_row_utilization_pct", "bank_utilization_pct", "spine_um",
                 "chains", "bank_chains", "bank_chain_faults", "top_unchained_flops",
                 "bank_unchained_flops")


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []
        self.section_count = 0

    def fail(self, text):
        self.failures.append(text)

    def text(self, *paragraphs):
        for paragraph in paragraphs:
            self.lines += [paragraph, ""]

    def section(self, title):
        self.section_count += 1
        heading = f"{self.section_count}. {title}"
        self.lines += [heading, "=" * len(heading), ""]

    def table(self, intro, header, rows):
        """A simple table; a header cell may hold several lines."""
        self.text(intro)
        header = [str(cell).split("\n") for cell in header]
        rows = [[str(cell) if str(cell) != "" else "-" for cell in row] for row in rows]
        widths = [max([len(line) for line in header[column]] + [len(row[column]) for row in rows])
                  for column in range(len(header))]
        border = "  ".join("=" * width for width in widths)
        self.lines.append(border)
        for index in range(max(len(cell) for cell in header)):
            cells = [cell[index] if index < len(cell) else "" for cell in header]
            self.lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        self.lines.append(border)
        for row in rows:
            self.lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.lines += [border, ""]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lines(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text().splitlines()


def read_figures(path, keys):
    """Key-value file: every line a comment, or a known key and one value."""
    figures = {}
    extra = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise Unreadable(f"{path}:{number} not understood: {line!r}")
        key, value = parts[0], parts[1].strip()
        if key in keys:
            figures[key] = value
        elif key.endswith("_fault"):
            extra.append(value)
        else:
            raise Unreadable(f"{path}:{number} unknown figure {key!r}")
    missing = [key for key in keys if key not in figures]
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    return figures, extra


def number(value, where):
    try:
        result = float(value)
    except ValueError:
        raise Unreadable(f"{where}: {value!r} is no number")
    if math.isnan(result):
        raise Unreadable(f"{where}: not a number")
    return result


def read_table(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != list(columns):
        raise Unreadable(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{path}:{number_} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_inputs(folder):
    """Databases a step read: role, path and the start of its SHA-256."""
    rows = read_table(pathlib.Path(folder) / "inputs.tsv", ("role", "path", "sha256"))
    return {row["role"]: row for row in rows}


def source(inputs, *roles):
    names = []
    for role in roles:
        if role in inputs:
            names.append(f"``{inputs[role]['path']}`` ({inputs[role]['sha256'][:12]})")
    return ", ".join(names)


def slack(value):
    return "-" if value is None else f"{value:.1f}"


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
def session_name(session):
    mode, corner = session.split("_")
    return mode, corner


def timing_part(report, args):
    report.section("Flat timing")
    rows = []
    worst = []
    crossing = []
    inputs = {}
    translated = []
    unloaded = []
    for session in args.sessions:
        folder = args.timing / session
        mode, corner = session_name(session)
        try:
            inputs = read_inputs(folder)
            figures, _ = read_figures(folder / "figures.txt", TIMING_KEYS)
            values = {key: number(figures[key], f"{folder}/figures.txt {key}")
                      for key in TIMING_KEYS if key not in ("mode", "corner")}
            if (figures["mode"], figures["corner"]) != (mode, corner):
                raise Unreadable(f"{folder}/figures.txt holds {figures['mode']} {figures['corner']}")
            for kind in ("setup", "hold"):
                for row in read_table(folder / f"worst_{kind}.tsv",
                                      ("slack_ps", "from", "to", "startpoint", "endpoint"))[:args.paths]:
                    worst.append((mode, corner, kind, number(row["slack_ps"], folder), row))
                for row in read_table(folder / f"crossing_{kind}.tsv",
                                      ("slack_ps", "port", "from", "to", "startpoint", "endpoint"))[:args.paths]:
                    crossing.append((mode, corner, kind, number(row["slack_ps"], folder), row))
        except Unreadable as error:
            report.fail(f"timing {session}: {error}")
            rows.append([mode, corner, "not run", "", "", "", "", "", "FAIL"])
            continue
        if values["unannotated_unloaded"] > 0:
            unloaded.append(f"{mode} {corner} ({values['unannotated_unloaded']:.0f})")
        if values["copy_pin_false_paths"] > 0:
            translated.append(f"{mode} {corner} ({values['copy_pin_false_paths']:.0f} pins)")
        misses = []
        for kind in ("setup", "hold"):
            if values[f"{kind}_wns_ps"] < 0:
                misses.append(f"{kind} {values[f'{kind}_wns_ps']:.1f} ps")
        if values["unannotated_drivers"] > 0:
            misses.append(f"{values['unannotated_drivers']:.0f} loaded drivers without parasitics")
        if values["port_slack_mismatches"] > 0:
            misses.append(f"{values['port_slack_mismatches']:.0f} ports whose slack differs from "
                          f"their worst path's (see timing.log)")
        if values["copies"] != args.copies:
            misses.append(f"{values['copies']:.0f} copies of the partition, not {args.copies}")
        for miss in misses:
            report.fail(f"timing {mode} {corner}: {miss}")
        rows.append([mode, corner, f"{values['setup_wns_ps']:.1f}", f"{values['setup_tns_ps']:.1f}",
                     f"{values['setup_violations']:.0f}", f"{values['hold_wns_ps']:.1f}",
                     f"{values['hold_tns_ps']:.1f}", f"{values['hold_violations']:.0f}",
                     "FAIL" if misses else "pass"])

    report.text(f"Each mode and corner was timed in a session of its own, with the top's netlist "
                f"linked to the partition's and the clocks propagated. The figures come from "
                f"{source(inputs, 'top_netlist', 'top_spef', 'block_netlist', 'block_spef')}. "
                f"The full reports of the worst paths stand in ``{args.timing}/MODE_CORNER/``: "
                f"``paths_setup.txt`` and ``paths_hold.txt`` for the worst of each path group, "
                f"``crossing_setup.txt`` and ``crossing_hold.txt`` for the paths across a copy's "
                f"boundary, ``ports.tsv`` for every port of every copy.")
    if unloaded:
        report.text(f"Drivers whose net has no load get no parasitics from extraction and are "
                    f"not counted as unannotated: {', '.join(unloaded)}.")
    if translated:
        report.text(f"The top's SDC ends false paths at input pins of the copies, which are "
                    f"hierarchical in the flat design. Each was applied again through the same "
                    f"pins, which cuts the same paths: {', '.join(translated)}.")
    report.table("Worst and total negative slack are given in ps for every mode and corner.",
                 ["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup fails", "Hold WNS",
                  "Hold TNS", "Hold fails", "Verdict"], rows)
    if worst:
        report.table("The worst endpoints of each session are listed below with the partitions "
                     "of their startpoint and endpoint.",
                     ["Mode", "Corner", "Check", "Slack (ps)", "From", "To", "Startpoint", "Endpoint"],
                     [[mode, corner, kind, f"{value:.1f}", row["from"], row["to"],
                       f"``{row['startpoint']}``", f"``{row['endpoint']}``"]
                      for mode, corner, kind, value, row in worst])
    if crossing:
        report.table("The worst paths across a boundary of a copy are given below, one through "
                     "each of the worst ports.",
                     ["Mode", "Corner", "Check", "Slack (ps)", "Port", "Startpoint", "Endpoint"],
                     [[mode, corner, kind, f"{value:.1f}", f"``{row['port']}``",
                       f"``{row['startpoint']}``", f"``{row['endpoint']}``"]
                      for mode, corner, kind, value, row in crossing])


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] "
                   r"-(min|max)(?: -add_delay)? \[get_ports \{(\S+)\}\]$")
RECORD_COLUMNS = ("mode", "port", "direction", "max_ps", "min_ps")


def read_budgets(path):
    """Outside delays of every port as write_sdc gives them: {port: {max, min}}."""
    budgets = {}
    for number_, line in enumerate(read_lines(path), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            raise Unreadable(f"{path}:{number_} not understood: {line!r}")
        direction, value, clock, side, port = match.groups()
        budgets.setdefault(port, {"direction": direction})[side] = number(value, f"{path}:{number_}")
    for port, budget in budgets.items():
        if "max" not in budget or "min" not in budget:
            raise Unreadable(f"{path}: {port} lacks a -max or a -min delay")
    return budgets


def read_record(path):
    """Budget set kept from before the revision: {mode: {port or bus[*]: {max, min}}}."""
    lines = [line for line in read_lines(path) if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != list(RECORD_COLUMNS):
        raise Unreadable(f"{path} does not start with the columns {' '.join(RECORD_COLUMNS)}")
    record = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(RECORD_COLUMNS):
            raise Unreadable(f"{path}: line not understood: {line!r}")
        row = dict(zip(RECORD_COLUMNS, fields))
        if row["direction"] not in ("input", "output"):
            raise Unreadable(f"{path}: direction {row['direction']!r} not understood: {line!r}")
        entry = {"direction": row["direction"],
                 "max": number(row["max_ps"], f"{path} {row['port']}"),
                 "min": number(row["min_ps"], f"{path} {row['port']}")}
        ports = record.setdefault(row["mode"], {})
        if row["port"] in ports:
            raise Unreadable(f"{path}: {row['mode']} {row['port']} appears twice")
        ports[row["port"]] = entry
    return record


def recorded(record, port):
    """A port's entry, by its own name or by its bus."""
    if port in record:
        return record[port]
    return record.get(f"{bus(port)}[*]")


def compress(budgets):
    """Rows of a budget record, one a bus when every bit agrees."""
    buses = {}
    for port, budget in budgets.items():
        buses.setdefault(bus(port), []).append((port, budget))
    rows = []
    for name in sorted(buses):
        members = buses[name]
        values = {(budget["direction"], budget["max"], budget["min"]) for _, budget in members}
        if len(values) == 1 and (len(members) > 1 or members[0][0] != name):
            rows.append((f"{name}[*]", members[0][1]))
        else:
            rows += sorted(members)
    return rows


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def budget_text(budget):
    return "-" if budget is None else f"{budget['max']:.0f} / {budget['min']:.0f}"


def placement_rows(args, copies):
    """{copy: (row, column, orientation)} from the physical figures."""
    path = args.physical / "placements.tsv"
    rows = read_table(path, ("instance", "column", "orientation", "x_um", "y_um"))
    placements = {}
    for column in ("west", "east"):
        members = sorted((row for row in rows if row["column"] == column),
                         key=lambda row: number(row["y_um"], f"{path} {row['instance']}"))
        for index, row in enumerate(members):
            placements[row["instance"]] = (index, column, row["orientation"])
    missing = [copy for copy in copies if copy not in placements]
    if missing:
        raise Unreadable(f"{path} places none of {', '.join(missing)}")
    return placements


def ports_part(report, args):
    report.section("Port budgets and flat slack")
    checks = [(mode, kind, session) for mode, kind, session in
              (("func", "setup", args.setup_session), ("func", "hold", args.hold_session),
               ("shift", "setup", args.shift_setup_session), ("shift", "hold", args.shift_hold_session))
              if session]
    sources = {"func": args.budgets, "shift": args.shift_budgets}
    budgets, tables = {}, {}
    inputs = {}
    for mode in sorted({mode for mode, _, _ in checks}):
        try:
            budgets[mode] = read_budgets(sources[mode])
        except Unreadable as error:
            report.fail(f"ports: {mode} budgets: {error}")
    for _, _, session in checks:
        try:
            tables[session] = read_table(args.timing / session / "ports.tsv",
                                         ("copy", "port", "direction", "setup_ps", "hold_ps", "state"))
            inputs = inputs or read_inputs(args.timing / session)
        except Unreadable as error:
            report.fail(f"ports: {session}: {error}")
    try:
        before = read_record(args.budgets_before)
    except Unreadable as error:
        report.fail(f"ports: budgets before the revision: {error}")
        before = {}
    if not tables:
        report.text("No port table could be made, since no session left its port slack.")
        return

    copies = sorted({row["copy"] for rows in tables.values() for row in rows}, key=natural)
    try:
        placements = placement_rows(args, copies)
    except Unreadable as error:
        report.fail(f"ports: {error}")
        placements = {}
    if placements:
        report.table("The placements of the partition are listed below. Rows count from the south, "
                     "and a copy placed MY faces the spine with its port edge as one placed R0 does.",
                     ["Copy", "Row", "Column", "Orientation"],
                     [[copy, *placements[copy]] for copy in copies])

    # Budgets before and after, bus by bus
    revised = False
    for mode in budgets:
        if mode not in before:
            report.fail(f"ports: {args.budgets_before} holds no {mode} budgets")
            continue
        ports = set(budgets[mode])
        for port in sorted(ports, key=natural):
            old = recorded(before[mode], port)
            if old is None:
                report.fail(f"ports: {mode} {port} has no budget before the revision in {args.budgets_before}")
            elif (old["max"], old["min"]) != (budgets[mode][port]["max"], budgets[mode][port]["min"]):
                revised = True
        known = {bus(port) for port in ports} | ports
        for entry in before[mode]:
            name = entry[:-3] if entry.endswith("[*]") else entry
            if name not in known:
                report.fail(f"ports: {args.budgets_before} names {mode} {entry}, which the partition lacks")

    headers = [copy + ("\nrow {}, {}\n{}".format(*placements[copy]) if copy in placements else "")
               for copy in copies]
    for mode, kind, session in checks:
        if session not in tables or mode not in budgets:
            continue
        groups = {}
        for row in tables[session]:
            port = row["port"]
            if port == args.clock_port:
                continue
            group = groups.setdefault(bus(port), {"direction": row["direction"], "slack": {},
                                                  "states": set(), "worst": None, "ports": set()})
            group["ports"].add(port)
            if port not in budgets[mode] and row["state"] == "timed":
                report.fail(f"ports: {mode} {port} has no budget in {sources[mode]}")
            value = row[f"{kind}_ps"]
            if value == "-":
                group["states"].add(row["state"])
                continue
            value = number(value, f"ports {session} {row['copy']} {port}")
            current = group["slack"].get(row["copy"])
            if current is None or value < current:
                group["slack"][row["copy"]] = value
            if group["worst"] is None or value < group["worst"][0]:
                group["worst"] = (value, port, row["copy"])

        rows = []
        for name in sorted(groups, key=natural):
            group = groups[name]
            members = sorted(group["ports"], key=natural)
            old = "; ".join(sorted({budget_text(recorded(before.get(mode, {}), port)) for port in members}))
            new = "; ".join(sorted({budget_text(budgets[mode].get(port)) for port in members}))
            cells = []
            for copy in copies:
                value = group["slack"].get(copy)
                if value is None:
                    cells.append("/".join(sorted(group["states"])) or "-")
                    continue
                cells.append(f"{value:.1f}")
                if value < 0:
                    report.fail(f"ports: {kind} {value:.1f} ps at {copy}/{name} ({mode})")
            worst = group["worst"]
            verdict = "-" if worst is None else ("FAIL" if worst[0] < 0 else "pass")
            rows.append([name, "in" if group["direction"] == "input" else "out", old, new,
                         "-" if worst is None else worst[1]] + cells + [verdict])
        corner = session_name(session)[1]
        report.table(f"The {kind} slack of each port group in {mode} mode at {corner} is given below "
                     f"in ps for every placement, with the group's budget before and after the "
                     f"revision (outside delay -max / -min in ps) and the bit that sets the worst "
                     f"figure.",
                     ["Port", "Dir", "Budget\nbefore", "Budget\nafter", "Worst bit"] + headers
                     + ["Verdict"], rows)

    outside_part(report, args, budgets, tables)

    if budgets and before and not revised:
        report.text(f"The budgets have not been revised yet: the partition's SDC gives the same set "
                    f"as ``{args.budgets_before}``.")
    report.text(f"The slack comes from {source(inputs, 'top_netlist', 'top_spef', 'block_netlist', 'block_spef')}. "
                f"The budgets after the revision are those of the partition's SDC now, as written by "
                f"flow/flat/budgets.tcl into ``{args.budgets}`` and ``{args.shift_budgets}``. The budgets "
                f"before it are kept in ``{args.budgets_before}``. The clock port is left out, since the "
                f"skew table covers it. A port held by case analysis shows as constant, one that no check "
                f"times as untimed, one that the top's SDC cuts as false_path.")


def outside_part(report, args, budgets, tables):
    """The outside delay that the top leaves each port group, against its budget."""
    sides = [("max", args.setup_session), ("min", args.hold_session)]
    func = budgets.get("func", {})
    measured = {}
    for side, session in sides:
        if not session:
            continue
        path = args.timing / session / "outside.tsv"
        try:
            rows = read_table(path, ("copy", "port", "direction", "mean_ps", "outside_max_ps",
                                     "outside_min_ps"))
        except Unreadable as error:
            report.fail(f"ports: outside delays: {error}")
            continue
        timed = {(row["copy"], row["port"]) for row in tables.get(session, []) if row["state"] == "timed"}
        for row in rows:
            value = row[f"outside_{side}_ps"]
            if value == "-":
                continue
            value = number(value, f"{path} {row['copy']} {row['port']}")
            port = row["port"]
            group = measured.setdefault(bus(port), {"direction": row["direction"], "timed": False,
                                                    "misses": {"max": [], "min": []}})
            worst = group.get(side)
            if worst is None or (value > worst[0] if side == "max" else value < worst[0]):
                group[side] = (value, port, row["copy"])

            # A figure outside its budget fails, wherever the port is timed
            if (row["copy"], port) not in timed:
                continue
            group["timed"] = True
            budget = func.get(port)
            if budget is None:
                report.fail(f"ports: outside delays: {port} has no func budget")
                continue
            if (value > budget["max"]) if side == "max" else (value < budget["min"]):
                group["misses"][side].append((value, port, row["copy"]))
    if not measured:
        return
    rows = []
    for name in sorted(measured, key=natural):
        group = measured[name]
        members = [port for port in func if bus(port) == name]
        budget = "; ".join(sorted({budget_text(func[port]) for port in members})) or "-"
        cells = []
        for side in ("max", "min"):
            worst = group.get(side)
            cells.append("-" if worst is None else f"{worst[0]:.1f} ({worst[1]}, {worst[2]})")
            misses = group["misses"][side]
            if misses:
                value, port, copy = max(misses) if side == "max" else min(misses)
                limit = "-max" if side == "max" else "-min"
                report.fail(f"ports: outside delay of {name} leaves its {limit} at {len(misses)} pins, "
                            f"worst {value:.1f} ps ({port}, {copy})")
        verdict = "-" if not group["timed"] else (
            "FAIL" if group["misses"]["max"] or group["misses"]["min"] else "pass")
        rows.append([name, "in" if group["direction"] == "input" else "out", budget] + cells + [verdict])
    late = session_name(args.setup_session)[1] if args.setup_session else "-"
    early = session_name(args.hold_session)[1] if args.hold_session else "-"
    report.table(f"The outside delay that the top leaves each port group in functional mode is given "
                 f"below in ps, in the terms of the partition's SDC: counted from the mean clock "
                 f"arrival of the copy's registers, the latest over all copies and bits at {late} "
                 f"and the earliest at {early}, with the bit and copy that set it. A budget covers "
                 f"a group while its -max is at least the latest figure and its -min at most the "
                 f"earliest, and every pin that leaves it fails the report. A group that the flat "
                 f"timing does not time in functional mode has no verdict.",
                 ["Port", "Dir", "Budget now", "Latest", "Earliest", "Verdict"], rows)


# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------
def skew_part(report, args):
    report.section("Clock skew across both levels")
    rows = []
    inputs = {}
    for session in args.skew_sessions:
        mode, corner = session_name(session)
        try:
            inputs = read_inputs(args.timing / session)
            pins = read_table(args.timing / session / "clock_pins.tsv",
                              ("partition", "kind", "clock", "latency_ps", "pin"))
        except Unreadable as error:
            report.fail(f"skew {session}: {error}")
            rows.append([mode, corner, "not run", "", "", "", "", "FAIL"])
            continue
        if not pins:
            report.fail(f"skew {session}: no clock pin found")
            continue
        groups = {"flat, registers and SRAMs": [], "flat, registers": [], "SRAM clock pins": [], "top": []}
        for pin in pins:
            value = number(pin["latency_ps"], f"skew {session} {pin['pin']}")
            groups["flat, registers and SRAMs"].append(value)
            groups["SRAM clock pins" if pin["kind"] == "sram" else "flat, registers"].append(value)
            groups.setdefault(pin["partition"], []).append(value)
        for name, values in groups.items():
            if not values:
                continue
            spread = max(values) - min(values)
            judged = name == "flat, registers and SRAMs" and mode == args.skew_mode
            verdict = "-"
            if judged:
                verdict = "FAIL" if spread > SKEW_MAX_PS else "pass"
                if spread > SKEW_MAX_PS:
                    report.fail(f"skew {mode} {corner}: {spread:.1f} ps across both levels, "
                                f"over {SKEW_MAX_PS:.0f} ps")
            rows.append([mode, corner, name, len(values), f"{min(values):.1f}", f"{max(values):.1f}",
                         f"{spread:.1f}", verdict])
    report.table(f"The clock arrival of every register and SRAM clock pin was taken midway between "
                 f"its early and late latency. The spread over the whole flat design in {args.skew_mode} "
                 f"mode is held to {SKEW_MAX_PS:.0f} ps at each corner; the other rows are given for the "
                 f"levels' own trees. Latencies are in ps.",
                 ["Mode", "Corner", "Pins", "Count", "Earliest", "Latest", "Spread", "Verdict"], rows)
    report.text(f"The arrivals come from {source(inputs, 'top_netlist', 'top_spef', 'block_netlist', 'block_spef')}.")


# ----------------------------------------------------------------------------
# Cells, channels and scan
# ----------------------------------------------------------------------------
def physical_part(report, args):
    report.section("Cells, channels and scan chains")
    try:
        inputs = read_inputs(args.physical)
        figures, faults = read_figures(args.physical / "figures.txt", PHYSICAL_KEYS)
        values = {key: number(figures[key], f"physical {key}") for key in PHYSICAL_KEYS
                  if key != "spine_um"}
        gaps = read_table(args.physical / "channels.tsv", ("column", "lower", "upper", "gap_um"))
        chains = read_table(args.physical / "chains.tsv", ("start", "flops", "partitions", "end", "fault"))
        placements = read_table(args.physical / "placements.tsv",
                                ("instance", "column", "orientation", "x_um", "y_um"))
    except Unreadable as error:
        report.fail(f"physical: {error}")
        report.text(f"The physical figures could not be read: {error}.")
        return
    top = source(inputs, "top_odb")
    bank = source(inputs, "block_odb")

    share = values["flat_slvt_pct"]
    if share > SLVT_MAX_PCT:
        report.fail(f"physical: SLVT share {share:.2f}% over {SLVT_MAX_PCT:.0f}%")
    if values["copies"] != args.copies:
        report.fail(f"physical: {values['copies']:.0f} copies of the partition, not {args.copies}")
    report.table(f"SLVT cells are counted over the whole flat design, the top's cells and "
                 f"{values['copies']:.0f} copies of the partition's (fill and taps left out). "
                 f"The top is {top}, the partition {bank}.",
                 ["Level", "Cells", "SLVT cells", "SLVT share", "Limit", "Verdict"],
                 [["top", f"{values['top_cells']:.0f}", f"{values['top_slvt']:.0f}",
                   f"{100 * values['top_slvt'] / values['top_cells']:.2f}%", "", ""],
                  ["partition, each copy", f"{values['bank_cells']:.0f}", f"{values['bank_slvt']:.0f}",
                   f"{100 * values['bank_slvt'] / values['bank_cells']:.2f}%", "", ""],
                  ["flat", f"{values['flat_cells']:.0f}", f"{values['flat_slvt']:.0f}", f"{share:.2f}%",
                   f"{SLVT_MAX_PCT:.0f}%", "FAIL" if share > SLVT_MAX_PCT else "pass"]])

    report.table("Utilization counts cells, taps and macros over the core. The top's core holds "
                 "the copies as macros, so its cells are also given over the area of its own rows. "
                 "The starting utilization of the partition is held by the floorplan check; these "
                 "figures are of the databases named above.",
                 ["Level", "Measure", "Utilization"],
                 [["partition", "cells, taps and SRAMs over the core", f"{values['bank_utilization_pct']:.2f}%"],
                  ["top", "cells, taps and copies over the core", f"{values['top_utilization_pct']:.2f}%"],
                  ["top", "cells and taps over its rows", f"{values['top_row_utilization_pct']:.2f}%"]])

    rows = []
    if len(gaps) != max(0, len(placements) - 2):
        report.fail(f"physical: {len(gaps)} channels between {len(placements)} copies in two columns")
    for gap in gaps:
        width = number(gap["gap_um"], "channel")
        bad = width > CHANNEL_MAX_UM or width < 0
        if bad:
            report.fail(f"physical: channel {gap['lower']} to {gap['upper']} is {width:.3f} um")
        rows.append([gap["column"], gap["lower"], gap["upper"], f"{width:.3f}",
                     f"{CHANNEL_MAX_UM:.0f}", "FAIL" if bad else "pass"])
    report.table(f"The channels between vertically adjacent copies were measured in {top}. The "
                 f"spine between the columns ({figures['spine_um']} um) is top placement area, "
                 f"not a channel. Widths are in um.",
                 ["Column", "Lower copy", "Upper copy", "Channel", "Limit", "Verdict"], rows)

    by_partition = {}
    for chain in chains:
        partitions = chain["partitions"].split(",")
        flops = int(number(chain["flops"], f"chain {chain['start']}"))
        name = chain["partitions"] if len(partitions) == 1 else "crossing"
        by_partition.setdefault(name, []).append(flops)
        if chain["fault"] != "-":
            report.fail(f"physical: scan chain from {chain['start']} {chain['fault']}")
        if len(partitions) > 1:
            report.fail(f"physical: scan chain from {chain['start']} crosses {chain['partitions']}")
        if flops > CHAIN_MAX_FLOPS:
            report.fail(f"physical: scan chain from {chain['start']} holds {flops} flops, "
                        f"over {CHAIN_MAX_FLOPS}")
    for key in ("top_unchained_flops", "bank_unchained_flops", "bank_chain_faults"):
        if values[key] > 0:
            report.fail(f"physical: {key.replace('_', ' ')} {values[key]:.0f}")
    for fault in faults:
        report.fail(f"physical: partition chain {fault}")
    rows = []
    for name in sorted(by_partition, key=lambda text: (text == "crossing", text)):
        lengths = by_partition[name]
        bad = name == "crossing" or max(lengths) > CHAIN_MAX_FLOPS
        rows.append([name, len(lengths), min(lengths), max(lengths), CHAIN_MAX_FLOPS,
                     "FAIL" if bad else "pass"])
    report.table(f"The chains were traced from every scan input of the top through its flops and "
                 f"into each copy, whose chains were traced in the partition's database. "
                 f"{len(chains)} chains were found; {values['top_unchained_flops']:.0f} scan flops of "
                 f"the top and {values['bank_unchained_flops']:.0f} of the partition lie on none.",
                 ["Partition", "Chains", "Shortest", "Longest", "Limit", "Verdict"], rows)


# ----------------------------------------------------------------------------
# IR drop and bench figures from the sign-off runs
# ----------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stale(run, prefixes, suffixes=("",)):
    """Inputs of a sign-off run that differ from the files now in place."""
    changed = []
    for path, digest in run.get("inputs", {}).items():
        if not path.startswith(prefixes) or not path.endswith(suffixes):
            continue
        if not pathlib.Path(path).is_file() or sha256(path) != digest:
            changed.append(path)
    return changed


def read_run(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")


def levels_part(report, args):
    report.section("IR drop split and bench figures")
    rows = []
    drops = {}
    for level, path in (("llc_bank", args.bank_run), ("llc_slice", args.slice_run)):
        limit = IR_MAX_PCT[level]
        try:
            run = read_run(path)
        except Unreadable as error:
            report.fail(f"ir {level}: no sign-off report ({error})")
            rows.append([level, "no report", f"{limit:.0f}%", f"``{path}``", "FAIL"])
            continue
        value = run.get("figures", {}).get("ir_drop_pct")
        if value is None:
            why = "its run did not reach ir" if "ir" in run.get("not_run", []) else "no ir_drop_pct in it"
            report.fail(f"ir {level}: no IR figure in {path} ({why})")
            rows.append([level, f"missing, {why}", f"{limit:.0f}%", f"``{path}``", "FAIL"])
            continue
        changed = stale(run, ("build/",), (".odb", ".def"))
        drops[level] = value
        note = f"``{path}``, {run.get('verdict', '?')}"
        if changed:
            report.fail(f"ir {level}: {path} was run on other databases ({', '.join(changed)})")
            note += f", run on other databases: {', '.join(changed)}"
        if value > limit:
            report.fail(f"ir {level}: {value:.2f}% over {limit:.0f}%")
        rows.append([level, f"{value:.2f}%", f"{limit:.0f}%", note,
                     "FAIL" if value > limit or changed else "pass"])
    if len(drops) == 2:
        total = sum(drops.values())
        if total > IR_TOTAL_MAX_PCT:
            report.fail(f"ir: levels add to {total:.2f}%, over {IR_TOTAL_MAX_PCT:.0f}%")
        rows.append(["both levels", f"{total:.2f}%", f"{IR_TOTAL_MAX_PCT:.0f}%", "sum of the above",
                     "FAIL" if total > IR_TOTAL_MAX_PCT else "pass"])
    else:
        rows.append(["both levels", "not known", f"{IR_TOTAL_MAX_PCT:.0f}%", "a level's figure is missing", "FAIL"])
    report.table("The static IR drop of each level was read from its own sign-off report. The "
                 "specification's 3% is shared as 1% inside a partition and 2% at the top.",
                 ["Level", "Worst drop", "Limit", "Source", "Verdict"], rows)

    rows = []
    try:
        run = read_run(args.bench_run)
        changed = stale(run, ("rtl/", "tb/", "sim/", "designs/"))
        status = run.get("checks", {}).get("bench", {}).get("status", "not run")
    except Unreadable as error:
        report.fail(f"bench: {error}")
        run, changed, status = {"figures": {}}, [], "no report"
    for figure, limit in (("bench_read_hit_latency_cycles", LATENCY_MAX_CYCLES),
                          ("bench_read_line_interval_cycles", INTERVAL_MAX_CYCLES)):
        value = run["figures"].get(figure)
        problems = []
        if value is None:
            problems.append("missing")
        elif value > limit:
            problems.append(f"{value} over {limit}")
        if status != "pass":
            problems.append(f"bench check {status}")
        if changed:
            problems.append(f"run on other sources: {', '.join(changed)}")
        for problem in problems:
            report.fail(f"bench {figure}: {problem}")
        rows.append([figure, "-" if value is None else value, limit,
                     f"``{args.bench_run}``, bench {status}", "FAIL" if problems else "pass"])
    report.table("The latency and interval figures were read from the sign-off command's bench run. "
                 "The latency is in cycles from the request port to the first beat out at the "
                 "farthest bank; the interval is the cycles between lines of a read-hit burst.",
                 ["Figure", "Measured", "Limit", "Source", "Verdict"], rows)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
PARTS = {"timing": timing_part, "ports": ports_part, "skew": skew_part,
         "physical": physical_part, "levels": levels_part}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parts", default=",".join(PARTS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timing", type=pathlib.Path, default=pathlib.Path("build/flat/timing"))
    parser.add_argument("--sessions", default="func_SS,func_FF,shift_SS,shift_FF")
    parser.add_argument("--setup-session", default="func_SS")
    parser.add_argument("--hold-session", default="func_FF")
    parser.add_argument("--skew-sessions", default="func_SS,func_FF,shift_SS,shift_FF")
    parser.add_argument("--skew-mode", default="func")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--shift-setup-session", default="shift_SS")
    parser.add_argument("--shift-hold-session", default="shift_FF")
    parser.add_argument("--budgets", type=pathlib.Path, default=pathlib.Path("build/flat/budgets.sdc"))
    parser.add_argument("--shift-budgets", type=pathlib.Path,
                        default=pathlib.Path("build/flat/budgets_shift.sdc"))
    parser.add_argument("--budgets-before", type=pathlib.Path,
                        default=pathlib.Path("constraints/llc_bank_budgets_before.tsv"))
    parser.add_argument("--title", default="Irvine-LLC flat checks")
    parser.add_argument("--made-by", default="make flat-report")
    parser.add_argument("--physical", type=pathlib.Path, default=pathlib.Path("build/flat/physical"))
    parser.add_argument("--bank-run", default="build/signoff/llc_bank/report.json")
    parser.add_argument("--slice-run", default="build/signoff/llc_slice/report.json")
    parser.add_argument("--bench-run", default="build/flat/bench/report.json")
    parser.add_argument("--estimate", action="store_true")
    args = parser.parse_args()
    args.sessions = [name for name in args.sessions.split(",") if name]
    args.skew_sessions = [name for name in args.skew_sessions.split(",") if name]

    report = Report()
    report.lines += ["=" * len(args.title), args.title, "=" * len(args.title), ""]
    report.text(f"The slice is timed and measured here as one design: the top and {args.copies} "
                f"copies of the bank partition. Every slack rests on the SRAMs' typical-only views "
                f"and is an estimate in that respect.",
                f"This file is generated by ``{args.made_by}`` (flow/flat/report.py) from the "
                f"files that it names. It is not edited by hand.")
    if args.estimate:
        report.text("**Estimate.** The top is not routed yet: its netlist and parasitics were "
                    "written from its placed database, with wires estimated from placement.")
        report.fail("estimate: the top's netlist and parasitics come from its placed database")
    for part in args.parts.split(","):
        if part not in PARTS:
            sys.exit(f"report.py: no part {part!r}")
        try:
            PARTS[part](report, args)
        except Unreadable as error:
            report.fail(f"{part}: {error}")
            report.text(f"This part stopped: {error}.")

    report.section("Verdict")
    if report.failures:
        report.text(f"{len(report.failures)} figures miss their target or could not be measured:")
        report.lines += [f"- {failure}" for failure in report.failures] + [""]
    else:
        report.text("Every figure meets its target.")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report.lines))
    for failure in report.failures:
        print(f"FAIL  {failure}")
    print(f"{args.out}: {len(report.failures)} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
