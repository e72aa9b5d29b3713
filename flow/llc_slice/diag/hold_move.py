#!/usr/bin/env python3
"""Move of each endpoint's hold slack between two lists of endpoint_slack.tcl.

Diagnostic, not a check. Usage: hold_move.py BEFORE AFTER [MARGIN...]

BEFORE is read on the global route, AFTER on extracted wires of the same
design. Prints the move (AFTER - BEFORE) by module and pin, the count of
endpoints that moved by more than 5, 10, 15 and 20 ps, and, for each
margin, how many endpoints a repair to that margin on the global route
would touch and how many would still miss if each kept its move
(min(BEFORE, MARGIN) + move < 0). The AXI4-Lite port's registers are left
out of the last table, since the repair gives the inputs their own margin.
"""
import collections
import re
import sys


def load(path):
    slack = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            slack[fields[0]] = float(fields[1])
    if not slack:
        sys.exit(f"{path}: no endpoint")
    return slack


def group(pin):
    module = pin.split('/')[0]
    slot = '.slot' if '.slot[' in pin else ''
    return f"{module}{slot}:{pin.split('/')[-1]}"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    before, after = load(sys.argv[1]), load(sys.argv[2])
    margins = [float(m) for m in sys.argv[3:]] or [5, 10, 12, 15, 20]
    both = [(p, before[p], after[p]) for p in after if p in before]
    if not both:
        sys.exit("no endpoint in both lists")
    groups = collections.defaultdict(list)
    for pin, b, a in both:
        groups[group(pin)].append((b, a))
    print(f"{'group':44s} {'count':>5s} {'mean move':>9s} {'worst move':>10s}")
    for name, pairs in sorted(groups.items(), key=lambda kv: -len(kv[1])):
        moves = [a - b for b, a in pairs]
        print(f"{name:44s} {len(pairs):5d} {sum(moves) / len(moves):9.1f} {min(moves):10.1f}")
    print()
    for limit in (5, 10, 15, 20):
        count = sum(1 for _, b, a in both if a - b < -limit)
        print(f"moved by more than {limit} ps: {count} of {len(both)}")
    print()
    registers = [(p, b, a) for p, b, a in both if not p.startswith('u_axi_port/')]
    for margin in margins:
        for kind in ('SI', 'D'):
            sub = [(p, b, a) for p, b, a in registers if p.endswith('/' + kind)]
            repaired = sum(1 for _, b, _ in sub if b < margin)
            left = [min(b, margin) + a - b for _, b, a in sub if min(b, margin) + a - b < 0]
            worst = min(left) if left else 0.0
            print(f"margin {margin:4.1f} ps {kind:2s}: repaired {repaired:5d}, "
                  f"still missing {len(left):4d} (worst {worst:.1f} ps)")


if __name__ == '__main__':
    main()
