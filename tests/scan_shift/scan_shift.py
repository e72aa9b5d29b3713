#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------------
"""Shift patterns through every scan chain of a stitched netlist in Icarus.

The netlist runs on the kit's own cell models. Chains of hardened blocks are
taken from each block's netlist and chain file, and are reached through the
level's scan ports. The closing line gives the checks passed and failed; the
exit status is non-zero on any failure, and on anything that stops the test.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TESTBENCH = Path(__file__).with_name("scan_shift_tb.v")

KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Ports the test drives; every other input is held low
DRIVEN_PORTS = ("clk", "scan_en", "test_mode", "scan_in", "scan_out")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL  = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:SL|L|R)(\s)", re.MULTILINE)
FLOP  = re.compile(r"^(SDF[HL]|DFF)")


class TestError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def plain_name(token):
    """An identifier as the tools name it: escapes dropped."""
    return token[1:] if token.startswith("\\") else token


def read_modules(path):
    """Modules of a structural netlist: ports, widths, directions, instances."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = plain_name(tokens[index + 1])
        module = {"ports": {}, "order": [], "instances": {}}
        modules[name] = module
        index += 2
        statement = []
        while index < len(tokens) and tokens[index] != "endmodule":
            if tokens[index] == ";":
                read_statement(module, statement)
                statement = []
            else:
                statement.append(tokens[index])
            index += 1
    return modules


def read_statement(module, statement):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout"):
        width = 1
        rest = statement[1:]
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = abs(msb - lsb) + 1
            rest = rest[close + 1:]
        for token in rest:
            if token not in (",", "wire", "reg"):
                module["ports"][plain_name(token)] = (head, width)
                module["order"].append(plain_name(token))
    elif head == "(":
        return
    elif head not in ("wire", "assign", "reg", "supply0", "supply1", "tri", "parameter"):
        if len(statement) > 2 and statement[2] == "(":
            module["instances"][plain_name(statement[1])] = plain_name(head)


def verilog_name(name):
    """Identifier for a hierarchical reference to an instance named `name`."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------
def read_chains(path):
    """Chain file: 'chain position instance inverting|plain' on each line."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[3] not in ("inverting", "plain"):
            raise TestError(f"{path}:{number}: unreadable line: {line}")
        chain, position = int(fields[0]), int(fields[1])
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise TestError(f"{path}:{number}: chain {chain} position {position} out of order")
        flops.append((fields[2].replace("\\", ""), fields[3] == "inverting"))
    if not chains:
        raise TestError(f"{path}: no chains")
    return chains


def check_members(chains, module, source):
    """Every scan flop of the netlist is on exactly one chain, and every
    listed flop is a scan flop."""
    seen = set()
    for chain, flops in chains.items():
        for name, _ in flops:
            cell = module["instances"].get(name)
            if cell is None:
                raise TestError(f"{source}: chain {chain} lists {name}, which the netlist lacks")
            if not cell.startswith("SDF"):
                raise TestError(f"{source}: chain {chain} lists {name}, a {cell}")
            if name in seen:
                raise TestError(f"{source}: {name} stands on two chains")
            seen.add(name)
    left_out = sorted(name for name, cell in module["instances"].items()
                      if cell.startswith("SDF") and name not in seen)
    if left_out:
        raise TestError(f"{source}: {len(left_out)} scan flops on no chain, {left_out[0]} first")


# ----------------------------------------------------------------------------
# Simulation files
# ----------------------------------------------------------------------------
def kit_modules(models):
    """Module name -> (port order, directions) of the kit's cell models."""
    found = {}
    for file_name in KIT_MODEL_FILES:
        for name, body in re.findall(r"^module\s+(\w+)\s*(.*?)endmodule",
                                     (models / file_name).read_text(), re.S | re.M):
            header = re.match(r"\(([^)]*)\)", body)
            ports = [port.strip() for port in header.group(1).split(",")] if header else []
            outputs = set()
            for names in re.findall(r"^\s*output\s+([^;]*);", body, re.M):
                outputs.update(name.strip() for name in names.split(","))
            found[name] = (ports, outputs)
    return found


def rename_cells(text):
    """Map every flavour to the kit's RVT models, flops to their shift twins."""
    def cell(match):
        base = match.group(2)
        suffix = "_ASAP7_75t_R_shift" if FLOP.match(base) else "_ASAP7_75t_R"
        return match.group(1) + base + suffix + match.group(3)
    return CELL.sub(cell, text)


def flop_wrappers(names, kit, delay):
    """Kit flop with a delay on its output, so that every flop samples before
    any output moves, whatever the clock tree and gates add in zero time."""
    lines = ["// Flop wrappers written by scan_shift.py", "`timescale 1ns/1ps"]
    for name in sorted(names):
        ports, outputs = kit[name]
        lines.append(f"module {name}_shift ({', '.join(ports)});")
        for port in ports:
            direction = "output" if port in outputs else "input"
            lines.append(f"  {direction} {port};")
        for port in ports:
            if port in outputs:
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #{delay} {port} = {port}_cell;")
        pins = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})"
                         for port in ports)
        lines.append(f"  {name} kit_cell ({pins});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def macro_stub(name, lef_dir):
    """Empty model of an SRAM macro from its LEF pins: outputs held low."""
    lef = lef_dir / f"{name}.lef"
    if not lef.exists():
        raise TestError(f"no model, netlist or LEF for cell {name}")
    widths, directions, buses = {}, {}, set()
    for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)",
                                     lef.read_text(), re.M):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, 0)
        if match:
            buses.add(base)
        widths[base] = max(widths.get(base, 0), bit + 1)
        directions[base] = direction.lower()
    lines = [f"module {name} ({', '.join(widths)});"]
    for base, width in widths.items():
        span = f"[{width - 1}:0] " if base in buses else ""
        lines.append(f"  {directions[base]} {span}{base};")
        if directions[base] == "output":
            lines.append(f"  assign {base} = {{{width}{{1'b0}}}};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def dut_instance(top, module):
    lines = [f"  {top} dut ("]
    pins = []
    for port in module["order"]:
        direction, width = module["ports"][port]
        if port in DRIVEN_PORTS:
            pins.append(f"    .{port}({port})")
        elif direction == "input":
            pins.append(f"    .{port}({{{width}{{1'b0}}}})")
        else:
            pins.append(f"    .{port}()")
    lines.append(",\n".join(pins))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def chain_header(chains, width):
    """CHAINS, MAX_LENGTH, the chain table and the per-flop content probes."""
    missing = [chain for chain in range(width) if chain not in chains]
    extra = [chain for chain in chains if chain >= width]
    if missing or extra:
        raise TestError(f"chains without a file entry: {missing}; entries without a port: {extra}")
    longest = max(len(flops) for _, flops in chains.values())
    sizes = f"localparam CHAINS     = {width};\nlocalparam MAX_LENGTH = {longest};\n"
    lines = ["task load_chains;", "  begin"]
    for chain in sorted(chains):
        _, flops = chains[chain]
        parity = sum(inverting for _, inverting in flops) % 2
        lines.append(f"    chain_length[{chain}] = {len(flops)}; chain_parity[{chain}] = 1'b{parity};")
    lines += ["  end", "endtask", "", "task check_contents;", "  begin"]
    for chain in sorted(chains):
        prefix, flops = chains[chain]
        parity = 0
        for position, (name, inverting) in enumerate(flops):
            parity ^= inverting
            reference = "dut." + "".join(verilog_name(part) + "." for part in prefix) + \
                verilog_name(name) + ".QN"
            lines.append(f"    check_flop({chain}, {position}, 1'b{parity}, {reference});")
    lines += ["  end", "endtask", ""]
    return sizes, "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    models = Path(arguments.models)
    kit = kit_modules(models)

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise TestError(f"{arguments.netlist} has no module {arguments.top}")
    top = modules[arguments.top]
    for port in DRIVEN_PORTS:
        if port not in top["ports"]:
            raise TestError(f"{arguments.top} has no port {port}")
    width = top["ports"]["scan_in"][1]

    # Level chains, then the chains of each hardened block instance
    level = read_chains(arguments.chains)
    check_members(level, top, arguments.chains)
    chains = {chain: ((), flops) for chain, flops in level.items()}
    netlists = [arguments.netlist]
    for block_module, block_netlist, block_chains, per_block in arguments.block:
        per_block = int(per_block)
        block = read_modules(block_netlist).get(block_module)
        if block is None:
            raise TestError(f"{block_netlist} has no module {block_module}")
        block_level = read_chains(block_chains)
        check_members(block_level, block, block_chains)
        if sorted(block_level) != list(range(per_block)):
            raise TestError(f"{block_chains}: chains {sorted(block_level)}, not 0 to {per_block - 1}")
        instances = [name for name, cell in top["instances"].items() if cell == block_module]
        if not instances:
            raise TestError(f"{arguments.top} has no instance of {block_module}")
        for instance in instances:
            number = re.search(r"\[(\d+)\]", instance)
            if number is None:
                raise TestError(f"no index in block instance name {instance}")
            for chain, flops in block_level.items():
                port = per_block * int(number.group(1)) + chain
                if port in chains:
                    raise TestError(f"scan port {port} serves two chains")
                chains[port] = ((instance,), flops)
        netlists.append(block_netlist)

    # Netlists on the kit models, flops behind their wrappers
    defined = set(kit)
    used = set()
    sources = []
    for index, netlist in enumerate(netlists):
        text = rename_cells(Path(netlist).read_text())
        copy = work / f"netlist_{index}.v"
        copy.write_text(text)
        sources.append(copy)
        for name, module in read_modules(copy).items():
            defined.add(name)
            used.update(module["instances"].values())
    flops = {cell[:-len("_shift")] for cell in used if cell.endswith("_shift")}
    unknown = [cell for cell in flops if cell not in kit]
    if unknown:
        raise TestError(f"no kit model for {unknown}")
    wrappers = work / "flop_wrappers.v"
    wrappers.write_text(flop_wrappers(flops, kit, arguments.flop_delay))
    defined.update(f"{name}_shift" for name in flops)
    stubs = work / "macro_stubs.v"
    stubs.write_text("// Macro stubs written by scan_shift.py\n" + "".join(
        macro_stub(cell, Path(arguments.lef)) for cell in sorted(used - defined)))

    (work / "scan_shift_dut.vh").write_text(dut_instance(arguments.top, top))
    sizes, tasks = chain_header(chains, width)
    (work / "scan_shift_sizes.vh").write_text(sizes)
    (work / "scan_shift_chains.vh").write_text(tasks)
    total = sum(len(flops) for _, flops in chains.values())
    print(f"scan_shift: {arguments.top}, {len(chains)} chains, {total} flops")
    return work, sources + [wrappers, stubs] + [models / name for name in KIT_MODEL_FILES]


def simulate(work, sources, timeout):
    binary = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-o", str(binary), "-s", "scan_shift_tb",
                       "-I", str(work), str(TESTBENCH)] + [str(source) for source in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "sorry: ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0:
        raise TestError("iverilog failed:\n" + "\n".join(messages[-20:]))
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                            timeout=timeout)
    (work / "scan_shift.log").write_text(result.stdout + result.stderr)
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--block", nargs=4, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "CHAINS", "PER_BLOCK"),
                        help="hardened block: its chains k sit on level chains PER_BLOCK*b+k")
    parser.add_argument("--lef", default="build/platform/asap7/lef", help="macro LEF folder")
    parser.add_argument("--models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", required=True, help="scratch folder under build/")
    parser.add_argument("--flop-delay", default="0.05", help="flop output delay in ns")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        work, sources = prepare(arguments)
        output = simulate(work, sources, arguments.timeout)
    except (TestError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: {error}")
        print("0 passed, 1 failed")
        return 1

    for line in output.splitlines():
        if line.startswith(("CHECK FAIL", "CONTENT")):
            print(line)
    summary = re.search(r"^SCAN_SHIFT (\d+) passed (\d+) failed$", output, re.M)
    if summary is None:
        print("scan_shift: the simulation gave no result")
        print("0 passed, 1 failed")
        return 1
    passed, failed = int(summary.group(1)), int(summary.group(2))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
