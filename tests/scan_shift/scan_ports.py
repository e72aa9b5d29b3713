#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_ports.py  Scan input and scan enable structure of a netlist
# ----------------------------------------------------------------------------
"""Structural proof of the functional-mode false path from the scan inputs.

Every scan_in port must reach, through buffers and inverters only, nothing but
the SI pins of scan flops and the scan_in pins of hardened blocks. Every scan
flop's SE pin and every block's scan_en pin must be driven, through buffers and
an even number of inverters, from the scan_en port. The closing line gives the
checks passed and failed; the exit status is non-zero on any failure, and on
anything that stops the check.
"""

import argparse
import re
import sys
from bisect import bisect_right
from collections import Counter
from pathlib import Path

TOKEN      = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE     = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
CONSTANT   = re.compile(r"(\d+)'([bBoOdDhH])([0-9a-fA-F_]+)")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(?:SL|SRAM|L|R)$")
REPEATER   = re.compile(r"^(BUFx|HB\dxp|INVx|CKINVDCx)")
INVERTER   = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP  = re.compile(r"^SDF[HL]")
REGISTER   = re.compile(r"^(SDF|DFF|DFH|DHL|DLL|ICG)")

SCAN_INPUT  = "scan_in"
SCAN_ENABLE = "scan_en"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell pins from LEF
# ----------------------------------------------------------------------------
def read_lef(path, cells):
    """Class and pins (direction, use) of every macro of a LEF file."""
    macro = pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "MACRO" and len(fields) == 2:
            macro_name = fields[1]
            macro = cells.setdefault(macro_name, {"class": "", "pins": {}})
        elif macro is None:
            continue
        elif keyword == "CLASS" and pin is None:
            macro["class"] = " ".join(fields[1:]).rstrip(" ;")
        elif keyword == "PIN" and len(fields) == 2:
            pin = fields[1]
            macro["pins"].setdefault(pin, [None, "SIGNAL"])
        elif keyword == "DIRECTION" and pin is not None:
            direction = fields[1].lower()
            known = macro["pins"][pin][0]
            if known is not None and known != direction:
                raise CheckError(f"{path}:{number}: {macro_name} pin {pin} is both "
                                 f"{known} and {direction}")
            macro["pins"][pin][0] = direction
        elif keyword == "USE" and pin is not None:
            macro["pins"][pin][1] = fields[1].upper()
        elif keyword == "END" and len(fields) == 2:
            if fields[1] == pin:
                pin = None
            elif fields[1] == macro_name:
                macro = pin = None


def read_library(lef_dir, blocks):
    lef_dir = Path(lef_dir)
    files = sorted(lef_dir.glob("*.lef"))
    if not files:
        raise CheckError(f"no LEF files in {lef_dir}")
    cells = {}
    for path in files:
        read_lef(path, cells)
    names = set()
    for module, path in blocks:
        block_cells = {}
        read_lef(path, block_cells)
        if module not in block_cells:
            raise CheckError(f"{path} has no macro {module}")
        cells[module] = block_cells[module]
        names.add(module)
    return cells, names


def cell_kind(name, cell, blocks):
    """Role of a cell on the scan paths."""
    base = KIT_SUFFIX.sub("", name)
    signal = [pin for pin, (_, use) in cell["pins"].items() if use not in ("POWER", "GROUND")]
    inputs = [pin for pin in signal if cell["pins"][pin][0] == "input"]
    outputs = [pin for pin in signal if cell["pins"][pin][0] == "output"]
    if name in blocks:
        return "block"
    if cell["class"].startswith("BLOCK"):
        return "macro"
    if "TIE" in cell["class"] or base.startswith("TIE"):
        return "tie"
    if REPEATER.match(base):
        if len(inputs) != 1 or len(outputs) != 1 or len(signal) != 2:
            raise CheckError(f"repeater {name} has pins {signal}")
        return "inverter" if INVERTER.match(base) else "buffer"
    if SCAN_FLOP.match(base):
        if not {"SI", "SE", "D"} <= set(inputs):
            raise CheckError(f"scan flop {name} has pins {signal}")
        return "scan flop"
    if REGISTER.match(base) or any(cell["pins"][pin][1] == "CLOCK" for pin in signal):
        return "register"
    if not signal:
        return "physical"
    return "logic"


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def net_name(token):
    """Net key: an escaped name stays escaped unless it is a plain identifier."""
    if token.startswith("\\"):
        return token[1:] if SIMPLE.fullmatch(token[1:]) else token
    return token


def shown(name):
    return name[1:] if name.startswith("\\") else name


class Statement:
    """Tokens of one statement, read front to back."""

    def __init__(self, tokens, source, line):
        self.tokens = tokens
        self.position = 0
        self.where = f"{source}:{line}"

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'more'}, found {token}")
        self.position += 1
        return token

    def done(self):
        return self.position == len(self.tokens)

    def fail(self, reason):
        text = " ".join(self.tokens)
        if len(text) > 120:
            text = text[:117] + "..."
        raise CheckError(f"{self.where}: cannot read ({reason}): {text}")


def constant_bits(token, statement):
    match = CONSTANT.fullmatch(token)
    if match is None:
        statement.fail(f"constant {token}")
    width, radix, digits = int(match.group(1)), match.group(2).lower(), match.group(3)
    value = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[radix])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_range(statement):
    statement.take("[")
    msb = statement.take()
    statement.take(":")
    lsb = statement.take()
    statement.take("]")
    if not (msb.isdigit() and lsb.isdigit()):
        statement.fail("range bounds")
    return int(msb), int(lsb)


def span(bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Module:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def declare(self, statement, kind):
        bounds = read_range(statement) if statement.peek() == "[" else None
        while True:
            name = net_name(statement.take())
            if not (SIMPLE.fullmatch(name) or name.startswith("\\")):
                statement.fail(f"net name {name}")
            if kind != "wire":
                self.ports[name] = kind
            if name in self.ranges and self.ranges[name] != bounds:
                statement.fail(f"{name} declared twice with different widths")
            self.ranges[name] = bounds
            if statement.done():
                return
            statement.take(",")

    def expression(self, statement):
        """Bits of a net expression, most significant first."""
        token = statement.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(statement)
                if statement.peek() == "}":
                    statement.take()
                    return bits
                statement.take(",")
        if token[0].isdigit():
            return constant_bits(token, statement)
        if not (SIMPLE.fullmatch(token) or token.startswith("\\")):
            statement.fail(f"operator {token}")
        name = net_name(token)
        if name not in self.ranges:
            statement.fail(f"undeclared net {shown(name)}")
        bounds = self.ranges[name]
        if statement.peek() != "[":
            return [name] if bounds is None else [f"{name}[{bit}]" for bit in span(bounds)]
        if bounds is None:
            statement.fail(f"bit select of scalar {shown(name)}")
        statement.take("[")
        first = statement.take()
        last = first
        if statement.peek() == ":":
            statement.take()
            last = statement.take()
        statement.take("]")
        if not (first.isdigit() and last.isdigit()):
            statement.fail("select bounds")
        bits = list(span((int(first), int(last))))
        inside = set(span(bounds))
        if not set(bits) <= inside:
            statement.fail(f"select outside {shown(name)}")
        return [f"{name}[{bit}]" for bit in bits]

    def instance(self, statement):
        cell = shown(net_name(statement.take()))
        if statement.peek() == "#":
            statement.fail("parameter override")
        name = shown(net_name(statement.take()))
        statement.take("(")
        pins = []
        while statement.peek() != ")":
            if statement.take() != ".":
                statement.fail("positional connection")
            pin = statement.take()
            statement.take("(")
            bits = [] if statement.peek() == ")" else self.expression(statement)
            statement.take(")")
            pins.append((pin, bits))
            if statement.peek() == ",":
                statement.take()
        statement.take(")")
        if not statement.done():
            statement.fail("text after the connections")
        self.instances.append((name, cell, pins, statement.where))

    def statement(self, statement):
        head = statement.peek()
        if head in ("input", "output", "inout", "wire"):
            statement.take()
            self.declare(statement, head)
        elif head == "assign":
            statement.take()
            left = self.expression(statement)
            statement.take("=")
            right = self.expression(statement)
            if not statement.done() or len(left) != len(right):
                statement.fail("assignment other than a net or constant of equal width")
            self.assigns.append((left, right, statement.where))
        elif head is not None and (SIMPLE.fullmatch(head) or head.startswith("\\")):
            self.instance(statement)
        else:
            statement.fail("statement")


def read_netlist(path):
    """Modules of a structural netlist as write_verilog gives it."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n") or " ",
                  text, flags=re.S)
    line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
    modules = {}
    module = None
    tokens = []
    start = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if start is None:
            start = match.start()
        if module is None:
            if token != "module":
                line = bisect_right(line_starts, start)
                raise CheckError(f"{path}:{line}: text outside a module: {token}")
            module = Module(None)
            start = None
            continue
        if token == "endmodule" and not tokens:
            modules[module.name] = module
            module = None
            start = None
            continue
        if token != ";":
            tokens.append(token)
            continue
        statement = Statement(tokens, path, bisect_right(line_starts, start))
        if module.name is None:
            module.name = shown(net_name(statement.take()))
            if statement.peek() == "(":
                statement.take()
                while statement.peek() != ")":
                    module.header.append(net_name(statement.take()))
                    if statement.peek() == ",":
                        statement.take()
                statement.take(")")
            if not statement.done():
                statement.fail("module header")
        else:
            module.statement(statement)
        tokens = []
        start = None
    if module is not None or tokens:
        raise CheckError(f"{path}: ends inside a module")
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    """Drivers and loads of every net bit of one flat module."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.parent = {}
        self.kinds = {}
        self.cell_of = {}
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        self.outputs_of = {}
        self.inputs_of = {}

        missing = [port for port in module.header if port not in module.ports]
        if missing:
            raise CheckError(f"{module.name}: ports without a direction: {missing[:5]}")
        for left, right, _ in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(left_bit, right_bit)

        for name, direction in module.ports.items():
            bounds = module.ranges[name]
            bits = [name] if bounds is None else [f"{name}[{bit}]" for bit in span(bounds)]
            for bit in bits:
                end = ("port", bit, None)
                if direction in ("input", "inout"):
                    self.drivers.setdefault(self.find(bit), []).append(end)
                if direction in ("output", "inout"):
                    self.loads.setdefault(self.find(bit), []).append(end)

        for name, cell_name, pins, where in module.instances:
            if name in self.cell_of:
                raise CheckError(f"{where}: instance {name} appears twice")
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"{where}: no pin directions for cell {cell_name} of {name}")
            if cell_name not in self.kinds:
                self.kinds[cell_name] = cell_kind(cell_name, cell, blocks)
            self.cell_of[name] = cell_name
            for pin, bits in pins:
                for pin_bit, net in self.pin_bits(cell_name, cell, pin, bits, where):
                    direction = cell["pins"][pin_bit][0]
                    if direction is None:
                        raise CheckError(f"{where}: {cell_name} pin {pin_bit} has no direction")
                    root = self.find(net)
                    end = ("pin", name, pin_bit)
                    self.pin_net[(name, pin_bit)] = root
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(root, []).append(end)
                        self.outputs_of.setdefault(name, []).append(root)
                    if direction in ("input", "inout"):
                        self.loads.setdefault(root, []).append(end)
                        self.inputs_of.setdefault(name, []).append(root)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            bit, self.parent[bit] = self.parent[bit], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b"):
            first, second = second, first
        if first.startswith("1'b") and second.startswith("1'b"):
            raise CheckError(f"{self.module.name}: constants {first} and {second} joined")
        self.parent[second] = first

    @staticmethod
    def pin_bits(cell_name, cell, pin, bits, where):
        if pin in cell["pins"]:
            if len(bits) > 1:
                raise CheckError(f"{where}: {len(bits)} bits on pin {pin} of {cell_name}")
            return [(pin, bit) for bit in bits]
        indices = sorted((int(match.group(1)) for match in
                          (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
                           for name in cell["pins"]) if match), reverse=True)
        if not indices:
            raise CheckError(f"{where}: {cell_name} has no pin {pin}")
        if bits and len(bits) != len(indices):
            raise CheckError(f"{where}: {len(bits)} bits on the {len(indices)}-bit pin "
                             f"{pin} of {cell_name}")
        return [(f"{pin}[{index}]", bit) for index, bit in zip(indices, bits)]

    def kind(self, instance):
        return self.kinds[self.cell_of[instance]]

    def describe(self, end):
        what, name, pin = end
        if what == "port":
            return f"port {shown(name)}"
        return f"{shown(name)}/{pin} ({self.cell_of[name]})"

    def port_bits(self, port, direction):
        if self.module.ports.get(port) != direction:
            raise CheckError(f"{self.module.name} has no {direction} port {port}")
        bounds = self.module.ranges[port]
        return [port] if bounds is None else [f"{port}[{bit}]" for bit in span(bounds)]


# ----------------------------------------------------------------------------
# Scan input cones
# ----------------------------------------------------------------------------
def load_kind(netlist, end):
    """Kind of a load off a scan input, None where it is not allowed."""
    what, name, pin = end
    if what == "port":
        return None
    kind = netlist.kind(name)
    if kind == "scan flop" and pin == "SI":
        return "scan flop SI"
    if kind == "block" and re.fullmatch(SCAN_INPUT + r"(\[\d+\])?", pin):
        return f"{netlist.cell_of[name]} {SCAN_INPUT}"
    return None


def fault_text(netlist, end):
    """What a forbidden load is, and for logic where its fan-out ends."""
    what, name, pin = end
    if what == "port":
        return f"reaches output {netlist.describe(end)}"
    kind = netlist.kind(name)
    label = {"scan flop": f"the {pin} pin of a scan flop",
             "register": "a register or clock gate pin",
             "macro": "a macro pin", "block": "a block pin other than scan data",
             "logic": "a logic input"}.get(kind, f"a {kind} pin")
    text = f"reaches {netlist.describe(end)}, {label}"
    if kind in ("logic", "tie"):
        endpoints = logic_fanout(netlist, name)
        if endpoints:
            listed = ", ".join(endpoints[:3])
            more = f" and {len(endpoints) - 3} more" if len(endpoints) > 3 else ""
            text += f", whose fan-out ends at {listed}{more}"
    return text


def logic_fanout(netlist, instance):
    """Register, macro and port pins behind a logic cell."""
    endpoints = []
    seen_cells = {instance}
    queue = list(netlist.outputs_of.get(instance, []))
    seen_nets = set(queue)
    while queue:
        net = queue.pop()
        for end in netlist.loads.get(net, []):
            what, name, _ = end
            if what == "pin" and netlist.kind(name) in ("logic", "buffer", "inverter"):
                if name not in seen_cells:
                    seen_cells.add(name)
                    for output in netlist.outputs_of.get(name, []):
                        if output not in seen_nets:
                            seen_nets.add(output)
                            queue.append(output)
            else:
                endpoints.append(netlist.describe(end))
    return sorted(endpoints)


def check_scan_inputs(netlist, counts, faults):
    """Walk each scan input through repeaters; every other load is a fault."""
    repeaters = set()
    passed = failed = 0
    for port in reversed(netlist.port_bits(SCAN_INPUT, "input")):
        port_faults = []
        reached = 0
        start = netlist.find(port)
        queue = [start]
        seen = {start}
        while queue:
            net = queue.pop()
            drivers = netlist.drivers.get(net, [])
            if len(drivers) != 1:
                names = ", ".join(netlist.describe(driver) for driver in drivers) or "none"
                port_faults.append(f"net {shown(net)} has {len(drivers)} drivers ({names})")
            for end in netlist.loads.get(net, []):
                what, name, _ = end
                if what == "pin" and netlist.kind(name) in ("buffer", "inverter"):
                    repeaters.add(name)
                    for output in netlist.outputs_of[name]:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                    continue
                kind = load_kind(netlist, end)
                if kind is None:
                    port_faults.append(fault_text(netlist, end))
                else:
                    counts[kind] += 1
                    reached += 1
        if reached == 0:
            port_faults.append("reaches no scan data pin")
        for fault in port_faults:
            faults.append(f"{shown(port)} {fault}")
        if port_faults:
            failed += 1
        else:
            passed += 1
    return passed, failed, repeaters


# ----------------------------------------------------------------------------
# Scan enable sources
# ----------------------------------------------------------------------------
def enable_source(netlist, net, known, repeaters):
    """(fault or None, inverted) for a net on the scan enable tree."""
    path = []
    seen = set()
    while net not in known:
        if net in seen:
            known[net] = ("sits on a repeater loop", False)
            break
        seen.add(net)
        path.append(net)
        drivers = netlist.drivers.get(net, [])
        if net.startswith("1'b"):
            known[net] = (f"is tied to constant {net[-1]}", False)
            break
        if len(drivers) != 1:
            names = ", ".join(netlist.describe(driver) for driver in drivers) or "none"
            known[net] = (f"comes from net {shown(net)} with {len(drivers)} drivers ({names})",
                          False)
            break
        what, name, _ = drivers[0]
        if what == "port":
            if name == SCAN_ENABLE:
                known[net] = (None, False)
            else:
                known[net] = (f"comes from port {shown(name)}", False)
            break
        kind = netlist.kind(name)
        if kind not in ("buffer", "inverter"):
            label = {"tie": "a tie cell", "logic": "logic"}.get(kind, f"a {kind}")
            known[net] = (f"is driven by {netlist.describe(drivers[0])}, {label}", False)
            break
        repeaters.add(name)
        inputs = netlist.inputs_of.get(name, [])
        if len(inputs) != 1:
            known[net] = (f"is driven by {netlist.describe(drivers[0])}, whose input is open",
                          False)
            break
        net = inputs[0]

    # Fill the walked nets back from the source, counting inversions
    fault, inverted = known[net]
    for step in reversed(path):
        if step in known:
            fault, inverted = known[step]
            continue
        what, name, _ = netlist.drivers[step][0]
        if what == "pin" and netlist.kind(name) == "inverter":
            inverted = not inverted
        known[step] = (fault, inverted)
    return known[path[0]] if path else known[net]


def check_scan_enables(netlist, counts, faults):
    known = {}
    repeaters = set()
    passed = failed = 0
    netlist.port_bits(SCAN_ENABLE, "input")
    pins = []
    for name, cell_name in netlist.cell_of.items():
        kind = netlist.kinds[cell_name]
        if kind == "scan flop":
            pins.append((name, "SE", "scan flop SE"))
        elif kind == "block":
            pins.append((name, SCAN_ENABLE, f"{cell_name} {SCAN_ENABLE}"))
    for name, pin, label in sorted(pins):
        net = netlist.pin_net.get((name, pin))
        if net is None:
            fault = "is not connected"
            inverted = False
        else:
            fault, inverted = enable_source(netlist, net, known, repeaters)
        if fault is None and inverted:
            fault = "is the inverse of scan_en, so it is high in functional mode"
        if fault is None:
            counts[label] += 1
            passed += 1
        else:
            failed += 1
            faults.append(f"{pin} of {shown(name)} ({netlist.cell_of[name]}) {fault}")
    return passed, failed, repeaters


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def run(arguments):
    cells, blocks = read_library(arguments.lef, arguments.block)
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise CheckError(f"{arguments.netlist} has no module {arguments.top}")
    netlist = Netlist(modules[arguments.top], cells, blocks)

    faults = []
    input_counts = Counter()
    enable_counts = Counter()
    input_passed, input_failed, input_repeaters = \
        check_scan_inputs(netlist, input_counts, faults)
    enable_passed, enable_failed, enable_repeaters = \
        check_scan_enables(netlist, enable_counts, faults)
    if not any(kind == "scan flop" for kind in netlist.kinds.values()):
        raise CheckError(f"{arguments.top} has no scan flop")

    print(f"scan_ports: {arguments.top} in {arguments.netlist}")
    print(f"{input_passed + input_failed:>9}  scan_in ports")
    for kind, count in sorted(input_counts.items()):
        print(f"{count:>9}    reaching {kind}")
    print(f"{len(input_repeaters):>9}    repeaters walked")
    print(f"{enable_passed + enable_failed:>9}  scan enable pins")
    for kind, count in sorted(enable_counts.items()):
        print(f"{count:>9}    {kind} from scan_en")
    print(f"{len(enable_repeaters):>9}    repeaters walked")
    for fault in faults:
        print(f"CHECK FAIL {fault}")
    return input_passed + enable_passed, input_failed + enable_failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--lef", default="build/platform/asap7/lef", help="cell LEF folder")
    parser.add_argument("--block", nargs=2, action="append", default=[],
                        metavar=("MODULE", "LEF"), help="hardened block and its LEF abstract")
    arguments = parser.parse_args()

    try:
        passed, failed = run(arguments)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"scan_ports: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
