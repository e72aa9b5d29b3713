#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream.py  GDS of the slice top with cells and banks merged
# ----------------------------------------------------------------------------
"""Usage: stream.py DEF GDS (run with $PYTHON_EXE, which has klayout)."""
import os
import pathlib
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "util"))
from def2stream import merge_gds  # noqa: E402


def main():
    in_def, out_gds = sys.argv[1], sys.argv[2]
    platform = pathlib.Path(os.environ["PLATFORM_DIR"]).resolve()
    build = pathlib.Path(os.environ["LLC_SLICE_BUILD"]).resolve()

    # KLayout reads the technology's LEF paths from the DEF's folder, and a
    # LEF it cannot find costs the DEF's vias with only a warning, so the
    # paths are written relative to that folder
    def_folder = pathlib.Path(in_def).resolve().parent
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [pathlib.Path(os.environ["BANK_LEF"]).resolve()]
    for lef in lefs:
        if not lef.is_file():
            sys.exit(f"[ERROR] no LEF at {lef}")
    template = (platform / "KLayout/asap7.lyt").read_text()
    entries = "".join(f"<lef-files>{os.path.relpath(lef, def_folder)}</lef-files>" for lef in lefs)
    tech = build / "klayout.lyt"
    tech.write_text(re.sub(r"<lef-files>.*?</lef-files>", entries, template, count=1))

    # Cell layouts, and the bank's. The bank's SRAMs have no layout in the
    # kit and stay empty cells, as in the bank's own stream.
    gds = [str(platform / f"gds/asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
    bank_gds = pathlib.Path(os.environ.get("BANK_GDS", ""))
    allow_empty = "fakeram.*"
    if bank_gds.is_file():
        gds.append(str(bank_gds.resolve()))
    else:
        print(f"[WARNING] no bank GDS at {bank_gds}: the llc_bank cell stays empty")
        allow_empty += "|llc_bank$"

    errors = merge_gds(pya, str(tech), "", in_def, "llc_slice", " ".join(gds), "", out_gds,
                       allow_empty)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
