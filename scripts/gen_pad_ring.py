#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_pad_ring.py  Writes the pad instances of rtl/mayfly_tsi.sv
# ----------------------------------------------------------------------
"""Print the pad ring instances, side by side in pinout order, for pasting
between the PAD RING markers of rtl/mayfly_tsi.sv and for the flow's
pad lists. Usage: gen_pad_ring.py rtl | flow"""

import sys

# Pinout, from the south end of west and east and the west end of north and south
SIDES = {
    "west":  ["IOVSS", "VSS", "rx_data[0]", "rx_data[1]", "rx_data[2]", "rx_data[3]", "IOVDD",
              "line_clk", "VDD", "rx_data[4]", "rx_data[5]", "rx_data[6]", "rx_data[7]",
              "rx_parity", "rx_spe", "rx_c1j1v1"],
    "east":  ["IOVSS", "tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_data[3]", "IOVDD",
              "tx_data[4]", "tx_data[5]", "tx_data[6]", "tx_data[7]", "IOVSS", "tx_parity",
              "tx_spe", "tx_c1j1v1", "VDD", "VSS"],
    "north": ["IOVDD", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "IOVSS", "VDD",
              "core_clk", "VSS", "rst_n", "irq_n", "IOVDD", "IOVSS", "VDD", "IOVDD", "IOVSS"],
    "south": ["IOVDD", "VSS", "VDD", "IOVSS", "test_mode", "scan_en", "bist_start",
              "bist_done", "bist_fail", "VSS", "alarm_los", "alarm_lop", "alarm_ais",
              "alarm_lof", "alarm_lomf", "IOVDD"],
}

OUTPUTS = {"spi_miso", "irq_n", "bist_done", "bist_fail", "alarm_los", "alarm_lop",
           "alarm_ais", "alarm_lof", "alarm_lomf"}
SUPPLY = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
          "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}


def instance(side, position, name):
    """(cell, instance name, pad net, core net, direction)"""
    if name in SUPPLY:
        return SUPPLY[name], f"u_pad_{side[0]}{position:02d}_{name.lower()}", None, None, None
    base = name.replace("[", "").replace("]", "")
    if name.startswith("tx_"):
        return "sg13g2_IOPadOut16mA", f"u_pad_{base}", name, f"{name.split('[')[0]}_pad" + (name[name.find('['):] if '[' in name else ""), "out"
    if name in OUTPUTS:
        return "sg13g2_IOPadOut4mA", f"u_pad_{base}", name, f"{name}_core", "out"
    core = f"{name.split('[')[0]}_core" + (name[name.find('['):] if '[' in name else "")
    return "sg13g2_IOPadIn", f"u_pad_{base}", name, core, "in"


def rtl():
    for side, names in SIDES.items():
        print(f"  // {side.capitalize()} side, position 1 first")
        for position, name in enumerate(names, 1):
            cell, inst, pad, core, way = instance(side, position, name)
            if pad is None:
                print(f"  (* keep *) {cell} {inst} ();")
            elif way == "in":
                print(f"  {cell} {inst} (.pad({pad}), .p2c({core}));")
            else:
                print(f"  {cell} {inst} (.pad({pad}), .c2p({core}));")
        print()


def flow():
    for side, names in SIDES.items():
        insts = [instance(side, position, name)[1] for position, name in enumerate(names, 1)]
        print(f"{side} {' '.join(insts)}")


if __name__ == "__main__":
    {"rtl": rtl, "flow": flow}[sys.argv[1] if len(sys.argv) > 1 else "rtl"]()
