#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py  Pin order tables of the integration notes
# ----------------------------------------------------------------------------
"""Read a pin order table from doc/integration.rst.

Shared by both levels: the pin scripts run it, and tests/check_floorplan.py
imports it. The table is the first reStructuredText simple table of the named
section. It has a "Pins" and a "Count" column. Pins run in the order written;
a range name[a:b] runs from index a to index b. A row whose Count differs
from its pins stops the run.

Usage: pin_table.py DOCUMENT SECTION
Prints one pin a line: row number, tab, pin name.
"""

import re
import sys

RANGE = re.compile(r"^([A-Za-z_]\w*)\[(\d+)(?::(\d+))?\]$")
NAME = re.compile(r"^[A-Za-z_]\w*$")


class TableError(Exception):
    pass


def section_lines(text, title):
    """Lines of the section whose title line is exactly TITLE."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() == title and re.fullmatch(r"([=\-~^\"'`#*+])\1+", underline.strip()):
            body = []
            for later, next_line in enumerate(lines[index + 2:], start=index + 2):
                following = lines[later + 1] if later + 1 < len(lines) else ""
                if next_line.strip() and re.fullmatch(r"([=\-~^\"'`#*+])\1+", following.strip()) \
                        and len(following.strip()) >= len(next_line.strip()):
                    break
                body.append(next_line)
            return body
    raise TableError(f"no section titled '{title}'")


def simple_table(lines):
    """Rows of the first simple table, as lists of cell strings."""
    border = re.compile(r"^=+( +=+)+\s*$")
    borders = [i for i, line in enumerate(lines) if border.match(line)]
    if len(borders) < 3:
        raise TableError("no simple table (three '=' border lines) in the section")
    top, header_end, bottom = borders[0], borders[1], borders[2]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[top])]

    def cells(line):
        parts = []
        for number, (start, end) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            parts.append(line[start:stop].strip())
        return parts

    header = cells(lines[top + 1])
    rows = []
    for line in lines[header_end + 1:bottom]:
        if not line.strip():
            continue
        parts = cells(line)
        if parts[0] == "" and rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], parts)]
        else:
            rows.append(parts)
    return header, rows


def expand(expression):
    """Pin names of one expression, in the order written."""
    match = RANGE.match(expression)
    if match:
        name, first, last = match.group(1), int(match.group(2)), match.group(3)
        if last is None:
            return [f"{name}[{first}]"]
        last = int(last)
        step = 1 if last >= first else -1
        return [f"{name}[{i}]" for i in range(first, last + step, step)]
    if NAME.match(expression):
        return [expression]
    raise TableError(f"unreadable pin expression '{expression}'")


def read(path, title):
    """[(row, pin)] in table order."""
    with open(path, encoding="utf-8") as handle:
        header, rows = simple_table(section_lines(handle.read(), title))
    if "Pins" not in header or "Count" not in header:
        raise TableError(f"table of '{title}' lacks a Pins or a Count column")
    pins_column = header.index("Pins")
    count_column = header.index("Count")
    result = []
    seen = set()
    for number, row in enumerate(rows, start=1):
        pins = []
        for expression in row[pins_column].split():
            pins.extend(expand(expression))
        if not row[count_column].isdigit() or int(row[count_column]) != len(pins):
            raise TableError(f"row {number}: Count '{row[count_column]}' but {len(pins)} pins")
        for pin in pins:
            if pin in seen:
                raise TableError(f"row {number}: {pin} appears twice")
            seen.add(pin)
            result.append((number, pin))
    return result


def main(argv):
    if len(argv) != 3:
        sys.stderr.write(__doc__)
        return 2
    try:
        for row, pin in read(argv[1], argv[2]):
            print(f"{row}\t{pin}")
    except (OSError, TableError) as error:
        sys.stderr.write(f"pin_table.py: {error}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
