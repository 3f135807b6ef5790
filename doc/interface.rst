==========================================
MAYFLY-TSI Interface
==========================================

1. Ports
========

The chip has 40 signal pads. Their order on the die is given in the
pinout. The table below gives each port's direction, clock and function.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - (clock)
     - core clock, 116.64 MHz; scan clock, 25 MHz
   * - ``line_clk``
     - in
     - (clock)
     - line clock of both buses, 19.44 MHz
   * - ``rx_data[7:0]``
     - in
     - ``line_clk``
     - ingress byte; scan inputs of chains 0 to 7 in shift mode
   * - ``rx_parity``
     - in
     - ``line_clk``
     - odd parity of ``rx_data``
   * - ``rx_spe``
     - in
     - ``line_clk``
     - SPE indication
   * - ``rx_c1j1v1``
     - in
     - ``line_clk``
     - C1 indication with ``rx_spe`` low
   * - ``tx_data[7:0]``
     - out
     - ``line_clk``
     - egress byte; scan outputs of chains 0 to 7 in shift mode
   * - ``tx_parity``
     - out
     - ``line_clk``
     - odd parity of ``tx_data``
   * - ``tx_spe``
     - out
     - ``line_clk``
     - SPE indication
   * - ``tx_c1j1v1``
     - out
     - ``line_clk``
     - C1, J1 and V1 indication
   * - ``spi_sclk``
     - in
     - (clock)
     - SPI clock, 10 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, low active
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, changed on the falling edge
   * - ``rst_n``
     - in
     - async
     - chip reset, low active
   * - ``irq_n``
     - out
     - async
     - interrupt, low active
   * - ``test_mode``
     - in
     - static
     - test mode, selects ``core_clk`` for every flip-flop
   * - ``scan_en``
     - in
     - ``core_clk``
     - scan shift enable
   * - ``bist_start``
     - in
     - async
     - MBIST start on a rising edge
   * - ``bist_done``
     - out
     - async
     - MBIST finished
   * - ``bist_fail``
     - out
     - async
     - MBIST found a fault
   * - ``alarm_los``
     - out
     - async
     - ingress loss of signal
   * - ``alarm_lop``
     - out
     - async
     - loss of pointer on any path or tributary
   * - ``alarm_ais``
     - out
     - async
     - AIS on any path or tributary
   * - ``alarm_lof``
     - out
     - async
     - loss of frame on any tributary
   * - ``alarm_lomf``
     - out
     - async
     - loss of signaling multiframe on any tributary, held until read

Loss of signal is declared when no ingress byte has arrived for 256 core
cycles, or no C1 indication for two frames (4860 bytes). It clears after
two C1 indications exactly 2430 bytes apart.

2. Registers
============

Registers are 16 bits wide, at 15-bit word addresses. Reserved bits read 0
and ignore writes. Reads of unused addresses return 0. The register map is
given in the table below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4D59``
     - device identification
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - ``0x0000``
     - 0 ``tu12``, 1 ``ds1_esf``, 2 ``e1_crc4``, 3 ``e1_cas``,
       4 ``bist_run`` (write 1 starts MBIST, reads 0)
   * - ``0x0002``
     - ``RESET``
     - WO
     - ``0x0000``
     - 0 core, 1 line, 2 SPI; write 1 for a soft reset of that domain
   * - ``0x0003``
     - ``STATUS``
     - RO
     - ``0x0000``
     - 0 ``init_busy``, 1 ``bist_running``, 2 ``bist_done``,
       3 ``bist_fail``
   * - ``0x0004``
     - ``BIST_STATUS``
     - RO
     - ``0x0000``
     - 3:0 index of the first failing macro, 4 fail
   * - ``0x0005``
     - ``IDLE_CODE``
     - RW
     - ``0x007F``
     - 7:0 idle DS0 byte, 11:8 idle signaling ABCD
   * - ``0x0010``
     - ``ALARM``
     - RO
     - ``0x0000``
     - 0 LOS, 1 LOP, 2 AIS, 3 LOF (state); 4 LOMF (held, clear on
       read); 5 egress realign, 6 ingress overflow (events, clear on read)
   * - ``0x0011``
     - ``ALARM_EVENT``
     - RW1C
     - ``0x0000``
     - bits 0 to 3 set on each raise and each clear of the ``ALARM``
       state bits, bit 4 on each raise of LOMF, bits 5 and 6 on each event
   * - ``0x0012``
     - ``IRQ_ENABLE``
     - RW
     - ``0x0000``
     - 6:0, one enable for each ``ALARM_EVENT`` bit
   * - ``0x0013``
     - ``PARITY_COUNT``
     - RO, clear on read
     - ``0x0000``
     - ingress parity errors, saturating
   * - ``0x0014``
     - ``CRC_COUNT``
     - RO, clear on read
     - ``0x0000``
     - CRC-6 and CRC-4 errors of all tributaries, saturating
   * - ``0x0015``
     - ``POINTER_COUNT``
     - RO, clear on read
     - ``0x0000``
     - accepted pointer increments, decrements and new pointers, path and
       tributary, saturating
   * - ``0x0020``
     - ``PATH_STATUS``
     - RO
     - ``0x0000``
     - 2:0 LOP of STS-1 0 to 2 (bit 0 for the AU-4), 6:4 AIS, 8 LOS
   * - ``0x0100 + T``
     - ``TRIB_STATUS``
     - RO
     - ``0x0000``
     - tributary ``T`` (0 to 83): 0 LOP, 1 AIS, 2 LOF, 3 LOMF
   * - ``0x0800 + o``
     - ``CONNECTION``
     - RW
     - ``0x0800``
     - output channel ``o`` (0 to 2047): 10:0 source channel, 11 idle,
       12 loopback: the channel carries ingress channel ``o`` itself, and
       bits 10:0 are ignored

The ``ALARM`` state bits are the OR over the paths and over the tributaries
in use (84 in VT1.5 mode, 63 in TU-12 mode), and drive the alarm pins
directly. Tributary status of a tributary that is not in use reads 0.
``ALARM`` bit 4 is set while any tributary in use is in LOMF and holds
until it is read. It drives ``alarm_lomf``, which holds with it.

``ALARM_EVENT`` bits 0 to 3 are set one core cycle after their ``ALARM``
state bit changes in either direction, so both the raise and the clear of
an alarm interrupt the host through ``IRQ_ENABLE``. Bit 4 is set when the
held LOMF bit is raised and not when a read of ``ALARM`` clears it. A
write of ``ALARM_EVENT`` clears the bits written as 1 and leaves the
others. ``irq_n`` is low from the core cycle after a bit of
``ALARM_EVENT & IRQ_ENABLE`` is set until the cycle after none is.

A field that clears on read is cleared by the read-complete strobe of a
read of its register, not by the read request. A counter is reduced by the
value that the read returned, so events counted between the capture of the
read data and the strobe are kept. An event bit is cleared only if the read
returned it as 1 and no new event has come since the capture, so an event
is never lost between two reads. The held LOMF bit is cleared only if the
read returned it as 1 and LOMF is absent in the cycle of the strobe. A read
refused with ``0xFFFF`` (chip busy, or data too late) clears nothing. A
saturated counter that is read in time returns ``0xFFFF`` and is cleared.

3. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host write of a connection entry while the egress reads it
     - The egress read has priority. The entry takes effect at the first
       egress read of that output channel that follows the macro write, so
       the frame in progress carries either the old or the new connection
       for that channel, and every later frame the new one.
   * - host read of a connection entry while the egress reads it
     - The host read waits at most one cycle and returns the entry as
       written last.
   * - ingress write and egress read on one data-memory macro in one cycle
     - The egress read is performed. The ingress access waits in its
       page's queue and is performed in a later cycle of the same slot.
   * - page flip of a tributary against an egress read of one of its
       channels
     - The egress read uses the page bit as it stands in the cycle of the
       decode stage. A read before the flip returns the frame before the
       one just completed, a read after it the frame just completed. Which
       one a channel gets follows from the relative position of its input
       and output time slots and is constant while pointers and clocks are
       constant.
   * - host access during initialization, MBIST or core reset
     - A read returns ``0xFFFF`` and a write is discarded.
   * - host access in the first cycle after a core reset ends
     - The initializer is running, so as above. The host polls ``STATUS``
       until it reads other than ``0xFFFF``.
   * - ``RESET`` write of the SPI bit
     - The write completes, then the SPI domain is reset. A transfer that
       starts at least 250 ns after ``spi_cs_n`` has risen is served
       normally.
   * - ``bist_start`` pin and ``CONTROL.bist_run`` together
     - One MBIST run.
   * - ``ALARM_EVENT`` write-one-to-clear in the cycle in which an event,
       the raise or the clear of an alarm, sets the same bit
     - The event wins, and the bit stays set. A write one cycle earlier is
       undone by the event, and a write one cycle later clears the bit.
   * - read of ``ALARM_EVENT`` while an alarm is raised or cleared
     - The read returns the register as it stood in the cycle of its
       capture. An event after the capture is kept for the next read.
   * - read-complete strobe of a clear-on-read register in the cycle of a
       new event
     - The event wins, and is kept for the next read.
