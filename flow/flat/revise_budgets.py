#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revise_budgets.py  Bank port budgets revised from one flat run
# ----------------------------------------------------------------------------
# For each data port of the partition and each placement, the outside delay
# that the top really leaves the port is found in the terms of the
# partition's own SDC (its driving cell, its load, its reference register):
# a budget B that the bank's own timing meets with slack S_bank, and that
# flat timing meets with slack S_flat, stands for an outside delay of
#
#     setup:  B_max + S_bank - S_flat        (the latest the top leaves)
#     hold:   B_min - S_bank + S_flat        (the earliest the top leaves)
#
# since the paths inside the bank are the same netlist and wires in both
# timings. The flat figure of timing.tcl (outside.tsv) counts from the
# copy's register mean as well, but with the real load on an output and the
# bank's own wire on an input counted as outside, so it does not fit the
# partition's SDC terms and serves only as a cross-check.
#
# A revised budget is the worst of these over every bit of the group and
# every placement, with a margin (MARGIN_PS) for what the top's next closure
# moves, rounded outward to 10 ps. The result is a proposal table; the
# partition's SDC takes it by hand, with each change's reason in the plan.
# The run fails on any port without figures.

import argparse
import collections
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import report  # noqa: E402

MARGIN_PS = 10.0
GROUPS = (("req_ready", "req_ready"), ("req_", "req_"), ("rst_n", "rst_n"), ("wr_data", "wr_data"),
          ("wr_", "wr_ control"), ("cfg_", "cfg_"), ("rd_", "rd_"), ("err_", "err_"))
SKIPPED = ("scan_", "test_mode", "clk", "VDD", "VSS")


def group_of(port):
    for prefix, name in GROUPS:
        if port.startswith(prefix):
            return name
    return None


def read_tsv(path, columns):
    try:
        rows = report.read_table(pathlib.Path(path), columns)
    except report.Unreadable as error:
        raise SystemExit(f"revise_budgets.py: {error}")
    if not rows:
        raise SystemExit(f"revise_budgets.py: {path} holds no rows")
    return rows


def value(text, where):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"revise_budgets.py: {where}: '{text}' is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, type=pathlib.Path, help="flat timing folder")
    parser.add_argument("--bank", required=True, type=pathlib.Path,
                        help="folder of bank_ports.tcl tables MODE_CORNER.tsv")
    parser.add_argument("--before", required=True, type=pathlib.Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--name", required=True, help="the flat run's name for the table")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--keep", action="append", default=[], metavar="GROUP",
                        help="a group whose budgets stay as they were (the plan gives the reason)")
    parser.add_argument("--keep-max", action="store_true",
                        help="every -max stays as it was; only the -min budgets are revised")
    args = parser.parse_args()
    unknown = [group for group in args.keep if group not in [name for _, name in GROUPS]]
    if unknown:
        raise SystemExit(f"revise_budgets.py: --keep names no group: {', '.join(unknown)}")

    try:
        before = report.read_record(args.before)[args.mode]
    except (report.Unreadable, KeyError) as error:
        raise SystemExit(f"revise_budgets.py: {args.before}: {error}")

    late = collections.defaultdict(lambda: (-math.inf, None))
    early = collections.defaultdict(lambda: (math.inf, None))
    bank_setup = collections.defaultdict(lambda: (math.inf, None))
    bank_hold = collections.defaultdict(lambda: (math.inf, None))
    budget_of = {}
    untimed = set()
    for corner in ("SS", "FF"):
        bank = {row["port"]: row for row in
                read_tsv(args.bank / f"{args.mode}_{corner}.tsv", ("port", "direction", "setup_ps", "hold_ps"))}
        flat = read_tsv(args.flat / f"{args.mode}_{corner}" / "ports.tsv",
                        ("copy", "port", "direction", "setup_ps", "hold_ps", "state"))
        for row in flat:
            port = row["port"]
            if port.startswith(SKIPPED) or row["state"] != "timed":
                continue
            group = group_of(port)
            if group is None:
                raise SystemExit(f"revise_budgets.py: {port} belongs to no group")
            budget = report.recorded(before, port)
            if budget is None:
                raise SystemExit(f"revise_budgets.py: {port} has no budget in {args.before}")
            budget_of.setdefault(group, set()).add((budget["max"], budget["min"]))
            if port not in bank:
                raise SystemExit(f"revise_budgets.py: {port} has no slack in the bank's {corner} table")
            where = f"{row['copy']} {port} {corner}"
            if "-" in (bank[port]["setup_ps"], bank[port]["hold_ps"]):
                untimed.add(port)
                continue
            s_bank = value(bank[port]["setup_ps"], where + " bank setup")
            h_bank = value(bank[port]["hold_ps"], where + " bank hold")
            s_flat = value(row["setup_ps"], where + " flat setup")
            h_flat = value(row["hold_ps"], where + " flat hold")
            if corner == "SS":
                outside = budget["max"] + s_bank - s_flat
                if outside > late[group][0]:
                    late[group] = (outside, f"{port}, {row['copy']}")
                if s_bank < bank_setup[group][0]:
                    bank_setup[group] = (s_bank, port)
            outside = budget["min"] - h_bank + h_flat
            if outside < early[group][0]:
                early[group] = (outside, f"{port}, {row['copy']}, {corner}")
            if h_bank < bank_hold[group][0]:
                bank_hold[group] = (h_bank, f"{port}, {corner}")

    # A port that the partition's SDC leaves untimed in this mode has no
    # budget to revise; a group with no timed port at all is left out
    groups = [name for _, name in GROUPS if name in late and name in early]
    if not groups:
        raise SystemExit(f"revise_budgets.py: no port is timed in both the bank and the flat run")

    lines = ["# " + "-" * 76,
             f"# {args.out.name}  Bank port budgets revised from flat run {args.name}, {args.mode} mode",
             "# " + "-" * 76,
             "# Generated by flow/flat/revise_budgets.py, not edited by hand. Outside",
             f"# delays in ps in the partition's SDC terms, from {args.flat} and",
             f"# {args.bank}; margin {MARGIN_PS:.0f} ps, rounded outward to 10 ps. Bank slack is",
             "# the bank's own worst slack in the group on its present budgets; 'bank",
             "# after' is that slack on the revised budgets (negative: the bank must",
             "# close again).",
             f"# Ports timed flat but untimed by the partition's own {args.mode} SDC, left out: {len(untimed)}.",
             "# Kept as they were: " + (", ".join(args.keep) or "none")
             + ("; every -max" if args.keep_max else "") + ".",
             "# Groups without a timed port: "
             + (", ".join(name for _, name in GROUPS if name not in groups) or "none") + ".",
             "\t".join(("group", "before_max", "before_min", "latest", "latest_at", "earliest", "earliest_at",
                        "after_max", "after_min", "bank_setup_after", "bank_hold_after"))]
    for group in groups:
        budgets = budget_of[group]
        if len(budgets) != 1:
            raise SystemExit(f"revise_budgets.py: {group} has several budgets before: {sorted(budgets)}")
        (old_max, old_min), = budgets
        latest, latest_at = late[group]
        earliest, earliest_at = early[group]
        new_max = math.ceil((latest + MARGIN_PS) / 10.0) * 10.0
        new_min = math.floor((earliest - MARGIN_PS) / 10.0) * 10.0
        if group in args.keep:
            new_max, new_min = old_max, old_min
        if args.keep_max:
            new_max = old_max
        setup_after = bank_setup[group][0] - (new_max - old_max)
        hold_after = bank_hold[group][0] + (new_min - old_min)
        lines.append("\t".join((group, f"{old_max:.0f}", f"{old_min:.0f}", f"{latest:.1f}", latest_at,
                                f"{earliest:.1f}", earliest_at, f"{new_max:.0f}", f"{new_min:.0f}",
                                f"{setup_after:.1f}", f"{hold_after:.1f}")))
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("#")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
