#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_floorplan.py  Damaged bank placement for the floorplan checker
# ----------------------------------------------------------------------------
"""Write tests/cases/llc_bank_bad_floorplan.def from a placed bank DEF.

The result keeps the outline, the first and last rows, the SRAMs, the signal
pins and a few cells, and breaks the floorplan on purpose:
  - u_tag_sram/u_macro turned R90;
  - u_data_g0_c1/u_macro mirrored, so its pins face u_data_g0_c2's back;
  - one cell moved 1 um west of u_check_g1/u_macro, into its halo;
  - the pins rd_data[3] and wr_data[3] swapped in height;
  - req_valid moved to the east edge;
  - most cells left out, so the utilization falls short.

Usage: make_bad_floorplan.py PLACED_DEF OUTPUT_DEF
"""

import re
import sys


def main(source, target):
    text = open(source).read()
    out = ["# Written by tests/cases/make_bad_floorplan.py: a deliberately damaged",
           "# placement of llc_bank that tests/check_floorplan.py must reject."]
    head = text[:text.index("\nROW ")]
    out.append(head.strip())

    rows = re.findall(r"^ROW .*$", text, re.M)
    out.extend([rows[0], rows[-1]])

    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    entries = [e.strip() for e in components.split(";\n") if e.strip()]
    keep = [e for e in entries if "fakeram" in e]
    cells = [e for e in entries if "fakeram" not in e and "TAPCELL" not in e][:20]
    damaged = []
    for entry in keep:
        if entry.startswith("- u_tag_sram/u_macro "):
            entry = re.sub(r"\) N$", ") W", entry)
        if entry.startswith("- u_data_g0_c1/u_macro "):
            entry = re.sub(r"\) N$", ") FN", entry)
        damaged.append(entry)
    check_x, check_y = map(int, re.search(r"- u_check_g1/u_macro \S+ \+ \S+ \( (-?\d+) (-?\d+) \)", components).groups())
    intruder = re.sub(r"\( -?\d+ -?\d+ \) (\S+)$", rf"( {check_x - 1000} {check_y + 10000} ) \1", cells[0])
    damaged.extend([intruder] + cells[1:])
    out.append(f"COMPONENTS {len(damaged)} ;")
    out.extend(f"    {entry} ;" for entry in damaged)
    out.append("END COMPONENTS")

    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    entries = [e.strip() for e in pins.split(";\n") if e.strip() and "USE POWER" not in e and "USE GROUND" not in e]
    places = {}
    for entry in entries:
        name = entry.split()[1]
        places[name] = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)", entry).groups()
    swapped = {"rd_data[3]": places["wr_data[3]"], "wr_data[3]": places["rd_data[3]"]}
    width = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).group(1)
    out.append(f"PINS {len(entries)} ;")
    for entry in entries:
        name = entry.split()[1]
        if name in swapped:
            x, y, orient = swapped[name]
            entry = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \) \S+", f"+ PLACED ( {x} {y} ) {orient}", entry)
        if name == "req_valid":
            entry = re.sub(r"\+ PLACED \( -?\d+ (-?\d+) \) \S+", rf"+ PLACED ( {int(width) - 250} \1 ) FS", entry)
        out.append(f"    {entry} ;")
    out.append("END PINS")
    out.append("END DESIGN")
    open(target, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.stderr.write(__doc__)
        sys.exit(2)
    main(sys.argv[1], sys.argv[2])
