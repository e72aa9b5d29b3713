#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budget_views.py  Port budgets written into the bank's input checks
# ----------------------------------------------------------------------------
# The slice is timed against the bank's port budgets. An input's setup
# constraint is raised to the latest arrival at the pin that its budget
# allows and its hold constraint to the earliest, both counted from the
# registers' mean clock arrival, so that the slice cannot deliver an input
# outside its budget where the copy's own slack would have let it. Delay
# arcs of the outputs stay as the layout gives them, since one table serves
# both the late and the early analysis.
import argparse
import re
import sys
from pathlib import Path


def delays(sdc_text):
    """Input delays of the written SDC, by port: {'max': ps, 'min': ps}."""
    budgets = {}
    for line in sdc_text.splitlines():
        if not line.startswith("set_input_delay "):
            continue
        match = re.match(r"set_input_delay\s+(-?[\d.]+)\s", line)
        ports = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
        sides = [side for side in ("max", "min") if f" -{side} " in line] or ["max", "min"]
        if not match or not ports:
            raise ValueError(f"unparsed input delay: {line}")
        for port in ports.group(1).split():
            for side in sides:
                budgets.setdefault(port, {})[side] = float(match.group(1))
    return budgets


def pin_blocks(text):
    """Start and end offsets of every pin("...") group."""
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


def clamp_values(block, timing_type, floor, counts):
    """Raise every constraint value of one check type to at least floor."""
    parts = re.split(r"(timing\(\)\s*\{)", block)
    for index in range(2, len(parts), 2):
        if not re.search(rf"timing_type : {timing_type};", parts[index]):
            continue

        def raise_row(match):
            values = []
            for value in match.group(1).split(","):
                number = float(value)
                counts["values"] += 1
                if number < floor:
                    counts["raised"] += 1
                    counts["largest"] = max(counts["largest"], floor - number)
                    number = floor
                values.append(f"{number:.5f}")
            return '"' + ", ".join(values) + '"'

        def raise_values(match):
            return re.sub(r'"([^"]+)"', raise_row, match.group(0))

        def raise_table(match):
            return re.sub(r"values\([^)]*\)", raise_values, match.group(0))

        parts[index] = re.sub(r"(?:rise|fall)_constraint\([^)]*\)\s*\{[^}]*\}", raise_table, parts[index])
    return "".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--mean", type=float, required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    text = args.lib.read_text()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"{args.lib}: time unit is not 1ps")
    budgets = delays(args.sdc.read_text())

    # Setup and hold floors of each port
    lines = ["port\tbudget_max_ps\tbudget_min_ps\tsetup_floor_ps\thold_floor_ps\t"
             "setup_raised\thold_raised\tsetup_largest_ps\thold_largest_ps"]
    pieces = []
    last = 0
    checked = 0
    for port, start, end in pin_blocks(text):
        block = text[start:end]
        if "timing_type : setup_rising;" not in block and "timing_type : hold_rising;" not in block:
            continue
        if port not in budgets or set(budgets[port]) != {"max", "min"}:
            sys.exit(f"{args.lib}: {port} has input checks but no -max and -min input delay")
        setup_floor = args.period - args.setup_uncertainty - args.mean - budgets[port]["max"]
        hold_floor = args.mean + budgets[port]["min"] - args.hold_uncertainty
        setup = {"values": 0, "raised": 0, "largest": 0.0}
        hold = {"values": 0, "raised": 0, "largest": 0.0}
        block = clamp_values(block, "setup_rising", setup_floor, setup)
        block = clamp_values(block, "hold_rising", hold_floor, hold)
        if not setup["values"] or not hold["values"]:
            sys.exit(f"{args.lib}: {port} lacks a setup or a hold table")
        pieces.append(text[last:start])
        pieces.append(block)
        last = end
        checked += 1
        lines.append(f"{port}\t{budgets[port]['max']:.1f}\t{budgets[port]['min']:.1f}\t"
                     f"{setup_floor:.1f}\t{hold_floor:.1f}\t{setup['raised']}/{setup['values']}\t"
                     f"{hold['raised']}/{hold['values']}\t{setup['largest']:.1f}\t{hold['largest']:.1f}")
    pieces.append(text[last:])
    if not checked:
        sys.exit(f"{args.lib}: no input pin with setup and hold checks")
    args.lib.write_text("".join(pieces))
    args.report.write_text("\n".join(lines) + "\n")
    print(f"budget_views: {checked} input pins bounded by their budgets in {args.lib}")


if __name__ == "__main__":
    main()
