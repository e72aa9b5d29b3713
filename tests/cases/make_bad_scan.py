#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_scan.py  Miswired scan chains for the floorplan checker
# ----------------------------------------------------------------------------
"""Write tests/cases/llc_bank_bad_scan.def and llc_bank_bad_scan_chains.txt.

Sixteen short chains of SDFHx1 flops with port repeaters, as the stitch
builds them, and these faults, each of which the checker must report:

  chain 1   broken between its second and third flop
  chain 2   ends at scan_out[3]
  chain 4   holds 251 flops
  chain 6   one flop's enable comes from rst_n
  extra     one scan flop on no chain, one plain DFFHQNx1 flop

Usage: make_bad_scan.py [OUTPUT_DIR]
"""

import pathlib
import sys

CHAINS = 16
LENGTH = 3


def main():
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else pathlib.Path(__file__).parent)
    components = []
    nets = {}
    chains = []

    def connect(net, inst, pin):
        nets.setdefault(net, []).append((inst, pin))

    for chain in range(CHAINS):
        length = 251 if chain == 4 else LENGTH
        names = [f"u_chain{chain}/flop{i}" for i in range(length)]
        components += [(name, "SDFHx1_ASAP7_75t_L") for name in names]
        components += [(f"scan_in_buffer_{chain}", "BUFx2_ASAP7_75t_L"),
                       (f"scan_out_buffer_{chain}", "BUFx2_ASAP7_75t_L")]

        connect(f"scan_in[{chain}]", "PIN", f"scan_in[{chain}]")
        connect(f"scan_in[{chain}]", f"scan_in_buffer_{chain}", "A")
        connect(f"scan_in_{chain}_buffered", f"scan_in_buffer_{chain}", "Y")
        connect(f"scan_in_{chain}_buffered", names[0], "SI")
        for index, name in enumerate(names):
            connect(f"{name}_q", name, "QN")
            enable = "rst_n" if (chain == 6 and index == 1) else "scan_en"
            connect(enable, name, "SE")
            if index + 1 < length and not (chain == 1 and index == 1):
                connect(f"{name}_q", names[index + 1], "SI")
        if chain == 1:
            connect("tie_low", names[2], "SI")
        end = 3 if chain == 2 else chain
        connect(f"{names[-1]}_q", f"scan_out_buffer_{chain}", "A")
        connect(f"scan_out_{chain}_net", f"scan_out_buffer_{chain}", "Y")
        connect(f"scan_out_{chain}_net", "PIN", f"scan_out[{end}]")
        chains += [(chain, index, name) for index, name in enumerate(names)]

    components += [("u_extra/lost", "SDFHx1_ASAP7_75t_L"), ("u_extra/plain", "DFFHQNx1_ASAP7_75t_L")]
    connect("scan_en", "PIN", "scan_en")
    connect("rst_n", "PIN", "rst_n")
    pins = ["scan_en", "rst_n"] + [f"scan_in[{c}]" for c in range(CHAINS)] + [f"scan_out[{c}]" for c in range(CHAINS)]

    lines = ["# Written by tests/cases/make_bad_scan.py: miswired scan chains that",
             "# tests/check_floorplan.py must reject.",
             "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN llc_bank ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 167616 181440 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for index, (name, master) in enumerate(components):
        x = 10000 + 540 * (index % 200)
        y = 10000 + 2700 * (index // 200)
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for index, pin in enumerate(pins):
        lines.append(f"    - {pin} + NET {pin} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 250 {2000 + 240 * index} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, pins_of_net in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins_of_net)
                     + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    (out / "llc_bank_bad_scan.def").write_text("\n".join(lines))

    text = ["# llc_bank_bad_scan_chains.txt  Written by tests/cases/make_bad_scan.py",
            "# chain  position  instance  inverting"]
    text += [f"{chain:<4d} {index:<4d} {name} inverting" for chain, index, name in chains]
    (out / "llc_bank_bad_scan_chains.txt").write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
