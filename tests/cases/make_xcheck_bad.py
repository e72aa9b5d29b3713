#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_xcheck_bad.py  Read port with one reset removed
# ----------------------------------------------------------------------------
"""Write a copy of rtl/llc_read_port.v whose beat-1 flag has no reset.

The flag (second) feeds rd_valid and rd_last. Left unknown from power-up,
it makes both unknown in the first cycle after the core reset ends, which
the four-state reset check must report.

Usage: make_xcheck_bad.py SOURCE OUTPUT
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    changed, count = re.subn(r"^[ \t]*second[ \t]*<=[ \t]*1'b0;[ \t]*\n", "", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: expected one reset of second, found {count}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(changed)
    print(f"{output}: reset of second removed")


if __name__ == "__main__":
    main()
