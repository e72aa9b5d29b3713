#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_access_cases.py  Small abstracts for the pin access check
# ----------------------------------------------------------------------------
# Both abstracts have eight M4 pins on the west edge, the layers round them
# obstructed and M4 obstructed between the pins within their depth, as the
# bank's abstract is. In the bad one those bands reach the edge, which
# leaves the first pin without an access point; the good one starts them
# one M4 spacing in.
import sys
from pathlib import Path

WIDTH = 10.0
HEIGHT = 9.72
DEPTH = 0.5
SPACING = 0.024


def abstract(band_start):
    centres = [round(0.012 + 0.048 * round((2.0 + 0.288 * index - 0.012) / 0.048), 3) for index in range(8)]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO access_case", "  FOREIGN access_case 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for index, centre in enumerate(centres):
        lines += [f"  PIN pin{index}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
                  f"        RECT 0 {centre - 0.012:.3f} {DEPTH} {centre + 0.012:.3f} ;", "    END", f"  END pin{index}"]

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0.1 {WIDTH} {HEIGHT - 0.1:.3f} ;"]
    lines += ["    LAYER M4 ;", f"      RECT {DEPTH + SPACING} 0.1 {WIDTH} {HEIGHT - 0.1:.3f} ;"]
    bottom = 0.1
    for centre in centres:
        low = centre - 0.012 - SPACING
        if low > bottom:
            lines.append(f"      RECT {band_start} {bottom:.3f} {DEPTH + SPACING} {low:.3f} ;")
        bottom = centre + 0.012 + SPACING
    lines.append(f"      RECT {band_start} {bottom:.3f} {DEPTH + SPACING} {HEIGHT - 0.1:.3f} ;")
    lines += ["  END", "END access_case", "END LIBRARY", ""]
    return "\n".join(lines)


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "access_bad.lef").write_text(abstract(0))
(folder / "access_good.lef").write_text(abstract(SPACING))
