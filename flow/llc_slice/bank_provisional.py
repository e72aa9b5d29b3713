#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bank_provisional.py  Provisional bank abstract and timing views
# ----------------------------------------------------------------------------
"""Write a LEF and slow, typical and fast Liberty views of llc_bank for the top.

They stand in for the views of the placed bank until those exist. The ports
and their widths are read from the bank RTL, the pin order from the bank's
table in the integration notes. The budgets are estimates: an input is taken
to reach its register through one buffer, an output to leave a register
through one buffer. Every arc also carries the bank's clock insertion delay,
measured after its tree was built, which the clock pin states as its clock
tree path: the timer adds no clock tree path into a path, while the tree
builder balances the pin against it.

Usage: bank_provisional.py RTL NOTES WIDTH HEIGHT OUTDIR
"""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "common"))
import pin_table  # noqa: E402

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------
BUDGETS = {
    #        setup  hold  clk-to-q  ps per fF  slew  slew per fF
    "ss": (60.0, 15.0, 90.0, 1.6, 25.0, 2.4),
    "tt": (45.0, 12.0, 68.0, 1.2, 18.0, 1.8),
    "ff": (30.0, 8.0, 45.0, 0.8, 12.0, 1.2),
}
# Mean register latency behind the bank's clock pin
INSERTION = {"ss": 392.0, "tt": 286.0, "ff": 228.0}

CONDITIONS = {"ss": (0.63, 100), "tt": (0.70, 25), "ff": (0.77, 0)}
LOADS = (1.0, 10.0, 50.0)

PIN_LAYER = "M4"
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.5
EDGE_MARGIN = 2.0

STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4


def read_ports(path):
    """Return [(name, direction, width)] in declaration order."""
    text = re.sub(r"//.*", "", pathlib.Path(path).read_text())
    header = text[text.index("module llc_bank"):text.index(");")]
    ports = []
    pattern = r"(input|output)\s+wire\s*(?:\[(\d+):0\])?\s*(\w+)"
    for direction, msb, name in re.findall(pattern, header):
        ports.append((name, direction, int(msb) + 1 if msb else 1))
    return ports


def bits(port):
    name, _, width = port
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def edge_order(ports, notes):
    """Bit names from south to north, as the bank's table lists them."""
    order = [pin for _, pin in pin_table.read(notes, "2. Bank port edge")]
    expected = sorted(bit for port in ports for bit in bits(port))
    if sorted(order) != expected:
        raise SystemExit("bank_provisional.py: the bank's table and its RTL ports differ")
    return order


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def write_lef(path, ports, order, width, height):
    direction = {bit: port[1] for port in ports for bit in bits(port)}
    tracks = int((height - 2 * EDGE_MARGIN) / PIN_PITCH)
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             "MACRO llc_bank", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    first = int(EDGE_MARGIN / PIN_PITCH)
    for index, bit in enumerate(order):
        track = first + round(index * tracks / (len(order) - 1))
        y = PIN_OFFSET + track * PIN_PITCH
        use = "CLOCK" if bit == "clk" else "SIGNAL"
        lines += [f"  PIN {bit}",
                  f"    DIRECTION {direction[bit].upper()} ;",
                  f"    USE {use} ;",
                  "    PORT",
                  f"      LAYER {PIN_LAYER} ;",
                  f"        RECT 0.000 {y - PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} {y + PIN_WIDTH / 2:.3f} ;",
                  "    END",
                  f"  END {bit}"]
    straps = {"VDD": [], "VSS": []}
    y = STRAP_PITCH / 2
    while y + STRAP_WIDTH < height:
        straps["VDD" if len(straps["VDD"]) == len(straps["VSS"]) else "VSS"].append(y)
        y += STRAP_PITCH / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M6 ;"]
        lines += [f"        RECT 0.000 {y0:.3f} {width:.3f} {y0 + STRAP_WIDTH:.3f} ;"
                  for y0 in straps[net]]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M4 ;", f"      RECT {PIN_DEPTH + 0.1:.3f} 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M6 ;"]
    edges = sorted(y0 for net in straps.values() for y0 in net)
    bottom = 0.0
    for y0 in edges + [height + 0.1]:
        if y0 - 0.1 > bottom:
            lines += [f"      RECT 0.000 {bottom:.3f} {width:.3f} {min(y0 - 0.1, height):.3f} ;"]
        bottom = y0 + STRAP_WIDTH + 0.1
    lines += ["  END", "END llc_bank", "", "END LIBRARY", ""]
    pathlib.Path(path).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def write_lib(path, ports, corner, area):
    setup, hold, delay, delay_slope, slew, slew_slope = BUDGETS[corner]
    insertion = INSERTION[corner]
    setup -= insertion
    hold += insertion
    delay += insertion
    volts, temperature = CONDITIONS[corner]
    table = lambda base, slope: ", ".join(f"{base + slope * load:.1f}" for load in LOADS)
    widths = sorted({port[2] for port in ports if port[2] > 1})
    lines = [f"library (llc_bank_provisional_{corner}) {{",
             "  delay_model : table_lookup;", "  time_unit : \"1ps\";",
             "  capacitive_load_unit (1,ff);", "  voltage_unit : \"1V\";",
             "  current_unit : \"1mA\";", "  pulling_resistance_unit : \"1kohm\";",
             "  leakage_power_unit : \"1pW\";", f"  nom_voltage : {volts};",
             f"  nom_temperature : {temperature};", "  nom_process : 1;",
             "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 10;", "  slew_lower_threshold_pct_fall : 10;",
             "  slew_upper_threshold_pct_rise : 90;", "  slew_upper_threshold_pct_fall : 90;",
             "  slew_derate_from_library : 1;",
             "  lu_table_template (load_3) {", "    variable_1 : total_output_net_capacitance;",
             f"    index_1 (\"{', '.join(str(load) for load in LOADS)}\");", "  }"]
    for width in widths:
        lines += [f"  type (bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += ["  cell (llc_bank) {", f"    area : {area:.1f};", "    is_macro_cell : true;",
              "    dont_touch : true;"]
    for name, direction, width in ports:
        group = f"bus ({name})" if width > 1 else f"pin ({name})"
        lines += [f"    {group} {{", f"      direction : {direction};"]
        if width > 1:
            lines += [f"      bus_type : bus_{width};"]
        if name == "clk":
            lines += ["      clock : true;", "      capacitance : 2.0;"]
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                lines += ["      timing () {", f"        timing_type : {kind};",
                          "        timing_sense : positive_unate;",
                          f"        cell_rise (scalar) {{ values (\"{insertion:.1f}\"); }}",
                          f"        cell_fall (scalar) {{ values (\"{insertion:.1f}\"); }}",
                          "      }"]
            lines += ["    }"]
            continue
        if direction == "input":
            lines += ["      capacitance : 1.0;"]
            # Functional-mode views: scan and test inputs are constant
            if name in ("scan_in", "scan_en", "test_mode"):
                lines += ["    }"]
                continue
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                lines += ["      timing () {", "        related_pin : \"clk\";",
                          f"        timing_type : {kind};",
                          f"        rise_constraint (scalar) {{ values (\"{value:.1f}\"); }}",
                          f"        fall_constraint (scalar) {{ values (\"{value:.1f}\"); }}",
                          "      }"]
        else:
            lines += ["      max_capacitance : 50.0;", "      timing () {",
                      "        related_pin : \"clk\";", "        timing_type : rising_edge;"]
            for arc in ("cell_rise", "cell_fall"):
                lines += [f"        {arc} (load_3) {{ values (\"{table(delay, delay_slope)}\"); }}"]
            for arc in ("rise_transition", "fall_transition"):
                lines += [f"        {arc} (load_3) {{ values (\"{table(slew, slew_slope)}\"); }}"]
            lines += ["      }"]
        lines += ["    }"]
    lines += ["  }", "}", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    rtl, notes, outdir = sys.argv[1], sys.argv[2], sys.argv[5]
    width, height = float(sys.argv[3]), float(sys.argv[4])
    ports = read_ports(rtl)
    out = pathlib.Path(outdir)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "llc_bank.lef", ports, edge_order(ports, notes), width, height)
    for corner in BUDGETS:
        write_lib(out / f"llc_bank_{corner.upper()}.lib", ports, corner, width * height)


if __name__ == "__main__":
    main()
