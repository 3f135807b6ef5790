==========================================
MAYFLY-TSI Pinout
==========================================

1. Pad order
============

MAYFLY-TSI has 64 pads, 16 on each side of a square die. The order of the
pads is kept from the previous part, so that the line card needs no change,
and it never changes. The floorplan places the pads evenly along each side
with an I/O filler between every pair, and a check on the placed design
compares their order with the table below.

Positions count from the south end of the west and east sides and from the
west end of the north and south sides. The table gives the port name of
each signal pad and the supply of each power pad.

=====  ==============  ==============  ==============  ==============
Pos    West            East            North           South
=====  ==============  ==============  ==============  ==============
1      IOVSS           IOVSS           IOVDD           IOVDD
2      VSS             tx_data[0]      spi_sclk        VSS
3      rx_data[0]      tx_data[1]      spi_cs_n        VDD
4      rx_data[1]      tx_data[2]      spi_mosi        IOVSS
5      rx_data[2]      tx_data[3]      spi_miso        test_mode
6      rx_data[3]      IOVDD           IOVSS           scan_en
7      IOVDD           tx_data[4]      VDD             bist_start
8      line_clk        tx_data[5]      core_clk        bist_done
9      VDD             tx_data[6]      VSS             bist_fail
10     rx_data[4]      tx_data[7]      rst_n           VSS
11     rx_data[5]      IOVSS           irq_n           alarm_los
12     rx_data[6]      tx_parity       IOVDD           alarm_lop
13     rx_data[7]      tx_spe          IOVSS           alarm_ais
14     rx_parity       tx_c1j1v1       VDD             alarm_lof
15     rx_spe          VDD             IOVDD           alarm_lomf
16     rx_c1j1v1       VSS             IOVSS           IOVDD
=====  ==============  ==============  ==============  ==============

In scan shift the pins ``rx_data[7:0]`` carry the eight scan inputs and
``tx_data[7:0]`` the eight scan outputs.

2. Pad cells
============

Each pad is a cell of the kit's I/O library. The table gives the cell for
each kind of pad and the number of pads of that kind.

==============================  ====================  =====
Pads                            Cell                  Count
==============================  ====================  =====
Inputs                          sg13g2_IOPadIn        20
Telecom bus outputs             sg13g2_IOPadOut16mA   11
Host, test and alarm outputs    sg13g2_IOPadOut4mA    9
Core supply VDD                 sg13g2_IOPadVdd       5
Core ground VSS                 sg13g2_IOPadVss       5
I/O supply IOVDD                sg13g2_IOPadIOVdd     7
I/O ground IOVSS                sg13g2_IOPadIOVss     7
==============================  ====================  =====

Every side has at least one ``VDD`` and one ``VSS`` pad. The bus outputs on
the east side switch in groups of at most four between I/O supply pads.
