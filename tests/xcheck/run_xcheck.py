#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_xcheck.py  Four-state reset check of the slice in Icarus
# ----------------------------------------------------------------------------
"""Build and run llc_xcheck_tb.v on the slice RTL with the kit's models.

The SRAM and cell models are read from $FLOW_HOME at run time. The closing
line gives the checks passed and failed. Exit status: 0 when every check
passes, 1 when a check fails, 2 when the check cannot run (missing file,
compile error, crash, time-out or no closing line).

Usage: run_xcheck.py [--work DIR] [--replace FILE] [--run-only] [--watchdog EDGES]
                     [--timeout SECONDS]
"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[2]
TESTBENCH = Path(__file__).with_name("llc_xcheck_tb.v")
TAG_MODEL = ROOT / "sim" / "fakeram7_64x256.v"

KIT_SRAMS = ["fakeram_256x128.v", "fakeram_256x64.v"]
KIT_CELLS = "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CELLS     = ["DFFASRHQNx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"]

# Path delays that Icarus cannot model; the cells' function is unaffected
IGNORED = "sorry: ifnone with an edge-sensitive path"

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def sram_copy(source, work):
    """Run-time copy of a kit SRAM model without its specify block.

    The block holds only zero-delay placeholders, and Icarus rejects its
    edge-sensitive path (posedge clk *> rd_out) for lack of a data source.
    """
    text = source.read_text()
    stripped, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", text,
                              flags=re.S | re.M)
    if count != 1:
        raise CannotRun(f"{source}: expected one specify block, found {count}")
    target = work / "kit" / source.name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(f"// Run-time copy of {source}, specify block removed\n" + stripped)
    return target


def sources(arguments, work):
    kit = Path(arguments.flow_home) / "platforms" / "asap7" / "verilog"
    cells = kit / KIT_CELLS
    for path in [TESTBENCH, TAG_MODEL, cells] + [kit / name for name in KIT_SRAMS]:
        if not path.is_file():
            raise CannotRun(f"missing {path}")
    cell_text = cells.read_text()
    for cell in CELLS:
        if not re.search(rf"^module\s+{cell}\b", cell_text, re.M):
            raise CannotRun(f"{cells} has no model of {cell}")

    rtl = sorted((ROOT / "rtl").glob("*.v"))
    if not rtl:
        raise CannotRun("no RTL under rtl/")
    if arguments.replace:
        replacement = Path(arguments.replace).resolve()
        names = [path.name for path in rtl]
        if not replacement.is_file() or replacement.name not in names:
            raise CannotRun(f"{arguments.replace} does not stand for a file of rtl/")
        rtl = [replacement if path.name == replacement.name else path for path in rtl]
        print(f"xcheck: rtl/{replacement.name} replaced by {arguments.replace}")

    srams = [sram_copy(kit / name, work) for name in KIT_SRAMS]
    return [TESTBENCH] + rtl + [TAG_MODEL] + srams + [cells]


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(files, work, timeout):
    binary = work / "llc_xcheck.vvp"
    command = ["iverilog", "-g2012", "-s", "llc_xcheck_tb", "-o", str(binary)]
    command += [str(path) for path in files]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("iverilog not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"iverilog ran past {timeout} s")
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if IGNORED not in line]
    (work / "iverilog.log").write_text("\n".join(messages) + "\n")
    for line in messages:
        print(f"iverilog: {line}")
    if result.returncode != 0:
        raise CannotRun(f"iverilog failed with status {result.returncode}")
    return binary


def simulate(binary, work, timeout, watchdog):
    log = work / "llc_xcheck.log"
    command = ["vvp", "-n", str(binary)]
    if watchdog:
        command.append(f"+watchdog={watchdog}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("vvp not found")
    except subprocess.TimeoutExpired as stop:
        output = stop.stdout.decode() if isinstance(stop.stdout, bytes) else (stop.stdout or "")
        log.write_text(output)
        raise CannotRun(f"vvp ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"vvp stopped with status {result.returncode}, see {log}")
    return result.stdout.splitlines()


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def verdict(lines):
    # The SRAM models warn when enabled with an unknown address or write
    # enable, which corrupts the whole array. Counted and shown, not checked.
    sram_warnings = [line for line in lines if line.startswith("warning:")]
    for line in lines:
        if not (line.startswith("warning:") or CLOSING.match(line) or "$finish called" in line):
            print(line)
    if sram_warnings:
        print(f"note: {len(sram_warnings)} SRAM model warnings, first: {sram_warnings[0]}")

    closing = [CLOSING.match(line) for line in lines if CLOSING.match(line)]
    if len(closing) != 1:
        raise CannotRun(f"expected one closing line, found {len(closing)}")
    passed, failed = (int(value) for value in closing[0].groups())
    fail_lines = [line for line in lines if line.startswith("FAIL")]
    if passed + failed == 0:
        raise CannotRun("no check ran")
    status = 1 if failed or fail_lines else 0
    return status, closing[0].group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default="build/xcheck/rtl", help="scratch folder")
    parser.add_argument("--replace", help="file that stands in for the rtl/ file of its name")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--run-only", action="store_true",
                        help="run the simulation already built in the scratch folder")
    parser.add_argument("--watchdog", type=int, help="watchdog limit in clock edges")
    parser.add_argument("--timeout", type=int, default=300, help="per tool, in seconds")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        if arguments.run_only:
            binary = work / "llc_xcheck.vvp"
            if not binary.is_file():
                raise CannotRun(f"no simulation built in {work}")
        else:
            binary = build(sources(arguments, work), work, arguments.timeout)
        status, closing = verdict(simulate(binary, work, arguments.timeout, arguments.watchdog))
    except CannotRun as error:
        print(f"FAIL xcheck cannot run: {error}")
        print("0 passed, 1 failed")
        return 2
    print(f"xcheck: {'passed' if status == 0 else 'FAILED'} in {time.monotonic() - start:.0f} s")
    print(closing)
    return status


if __name__ == "__main__":
    sys.exit(main())
