#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Checks on the bank's views before hand-over
# ----------------------------------------------------------------------------
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CLOCK_PIN_MAX_FF = 25.0
TREE_PATH_TOLERANCE_PS = 1.0
PIN_LAYER = "M4"
STRAP_LAYER = "M6"
BLOCKED_LAYERS = ("M1", "M2", "M3", "M5")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def pin_block(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


# Delay or constraint tables of one arc type, transitions left out
def arc_values(block, timing_type):
    values = []
    for arc in re.split(r"timing\(\)", block)[1:]:
        if re.search(rf"timing_type : {timing_type};", arc):
            tables = r'(?:cell|rise|fall)_(?:rise|fall|constraint)\([^)]*\)\s*\{[^}]*?values\("([^"]+)"\)'
            for row in re.findall(tables, arc):
                values.extend(float(value) for value in row.split(","))
    return values


def register_mean(folder, corner):
    text = (folder / f"clock_{corner}.txt").read_text()
    match = re.search(r"registers mean ([\d.]+) ps \(([\d.]+) to ([\d.]+)", text)
    return tuple(float(value) for value in match.groups())


def check_library(folder, corner, results):
    text = (folder / f"llc_bank_{corner}.lib").read_text()
    mean, earliest, latest = register_mean(folder, corner)

    clock = pin_block(text, "clk")
    capacitance = float(re.search(r"capacitance : ([\d.]+);", clock).group(1))
    results.append((capacitance <= CLOCK_PIN_MAX_FF,
                    f"{corner} clock pin capacitance {capacitance:.2f} fF (at most {CLOCK_PIN_MAX_FF:.0f})"))

    tree = arc_values(clock, "max_clock_tree_path") + arc_values(clock, "min_clock_tree_path")
    near = bool(tree) and all(abs(value - mean) <= TREE_PATH_TOLERANCE_PS for value in tree)
    tree_text = ", ".join(f"{value:.1f}" for value in sorted(set(tree))) or "none"
    results.append((near, f"{corner} clock_tree_path {tree_text} ps against the register mean {mean:.1f} ps "
                          f"({earliest:.1f} to {latest:.1f})"))

    output = arc_values(pin_block(text, "rd_data[0]") or "", "rising_edge")
    least = min(output) if output else 0.0
    results.append((bool(output) and least > mean,
                    f"{corner} rd_data[0] clock-to-output {least:.1f} ps at the least load, "
                    f"over the insertion delay {mean:.1f} ps"))

    setup = arc_values(pin_block(text, "wr_data[0]") or "", "setup_rising")
    hold = arc_values(pin_block(text, "wr_data[0]") or "", "hold_rising")
    results.append((bool(setup) and bool(hold),
                    f"{corner} wr_data[0] setup and hold arcs present ({len(setup)}, {len(hold)} values)"))
    return least


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def lef_rects(section):
    rects = {}
    layer = None
    for line in section.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match and layer:
            rects.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
    return rects


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_abstract(folder, results):
    text = (folder / "llc_bank.lef").read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    obstructions = lef_rects(text[text.index("\n  OBS"):])

    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        pins[match.group(1)] = (match.group(2), lef_rects(match.group(2)))

    clock_use = re.search(r"USE (\w+) ;", pins["clk"][0]).group(1)
    results.append((clock_use == "CLOCK", f"abstract clock pin USE {clock_use}"))

    for layer in BLOCKED_LAYERS:
        covered = any(rect[0] <= 0.0 and rect[2] >= width for rect in obstructions.get(layer, []))
        results.append((covered, f"abstract {layer} obstructed across the outline"))

    signal = {name: rects for name, (body, rects) in pins.items()
              if not re.search(r"USE (POWER|GROUND)", body)}
    west = [name for name, rects in signal.items()
            if rects.get(PIN_LAYER) and all(rect[0] == 0.0 for rect in rects[PIN_LAYER])]
    results.append((len(west) == len(signal),
                    f"abstract {len(west)} of {len(signal)} signal pins on {PIN_LAYER} at the west edge"))

    depth = max(rect[2] for rects in signal.values() for rect in rects.get(PIN_LAYER, []))
    main = [rect for rect in obstructions.get(PIN_LAYER, []) if rect[2] >= width]
    reachable = [name for name, rects in signal.items()
                 if not any(overlaps(obstruction, (0.0, pin[1], 0.024, pin[3]))
                            for pin in rects.get(PIN_LAYER, []) for obstruction in obstructions[PIN_LAYER])]
    start = min((rect[0] for rect in main), default=0.0)
    results.append((len(main) == 1 and depth < start <= depth + 0.1 and len(reachable) == len(signal),
                    f"abstract {PIN_LAYER} obstruction from {start:.3f} um, pins {depth:.3f} um deep, "
                    f"{len(reachable)} of {len(signal)} pins open at the edge"))

    straps = [rect for name, (body, rects) in pins.items() if re.search(r"USE (POWER|GROUND)", body)
              for rect in rects.get(STRAP_LAYER, []) if rect[2] - rect[0] >= width - 0.001]
    blocked = [strap for strap in straps if any(overlaps(strap, rect) for rect in obstructions.get(STRAP_LAYER, []))]
    strap_area = sum(rect[3] - rect[1] for rect in straps)
    obstruction_area = sum(rect[3] - rect[1] for rect in obstructions.get(STRAP_LAYER, []))
    share = 100.0 * (obstruction_area + strap_area) / height
    results.append((len(straps) > 0 and not blocked and share > 90.0,
                    f"abstract {STRAP_LAYER}: {len(straps)} supply straps, {len(blocked)} under an obstruction, "
                    f"straps and obstruction span {share:.1f} % of the height"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
# One line a check; READY only when every check passes
def main():
    folder = Path(sys.argv[1])
    results = []
    try:
        outputs = [check_library(folder, corner, results) for corner in CORNERS]
        results.append((outputs[0] > outputs[1] > outputs[2],
                        "corners rd_data[0] clock-to-output SS > TT > FF: "
                        + ", ".join(f"{value:.1f}" for value in outputs)))
        check_abstract(folder, results)
    except (OSError, AttributeError, KeyError, ValueError, TypeError) as error:
        results.append((False, f"views unreadable: {error!r}"))

    lines = [f"{'pass' if passed else 'FAIL'}  {text}" for passed, text in results]
    print("\n".join(lines))
    if all(passed for passed, _ in results):
        (folder / "READY").write_text("\n".join(lines) + "\n")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
