==========================================
MAYFLY-TSI Integration
==========================================

1. Device
=========

MAYFLY-TSI maps one STS-3 or STM-1 telecom bus at 19.44 MHz into 84 VT1.5
or 63 TU-12 tributaries, switches their 2016 DS0 channels through a
time-slot interchange and maps them onto a second telecom bus. It is one
IHP SG13G2 die of 2,192 um square with 64 pads, a 116.64 MHz core clock,
an SPI host port and 14 SRAM macros. The pad order, pad cells and bond pad
centres are given in the pinout, section 1.

This document describes release 1.3, a build on new base layers whose
RTL carries the alarm-clear change of release 1.2. For software, release
1.3 behaves as release 1.2. The registers and their reset values are the
same, a register read is sampled in the same core cycle and answered with
the same timing (section 5.3), and ``ALARM_EVENT`` bits 0 to 3 are set
when their alarm clears as well as when it is raised (section 7.1). On
the line, the pointer interpreters accept a consistent new pointer value
at its third word also where it reads as an increment or decrement
(specification, section 3.2), so a path or tributary that took a false
new data flag locks on its true pointer again within three words, where
release 1.2 could stay on the false one.

Release 1.1's ports behave exactly as those of release 1.0 as handed off,
cycle by cycle, with the loss-of-multiframe alarm held until it is read:
``ALARM`` bit 4 and the pin ``alarm_lomf`` are set while any tributary in
use is in LOMF and stay set until the host reads ``ALARM``. Release 1.1
clocks its rarely loaded registers through clock gates, which lowers the
workload power (section 10) and changes nothing that a board or a tester
sees, apart from the capture behaviour given in section 9.2. Release 1.2
made the alarm-clear change on release 1.1's layout with spare cells and
metal alone, and changed nothing at the pins but ``irq_n``, which also
falls on the clear of an enabled alarm. Release 1.3 has the same pins,
pinout, clocks and timing budgets as release 1.2.

2. Supplies
===========

The chip has a 1.2 V core supply and a 3.3 V I/O supply. The table gives
the pads of each supply and the range of the corners at which the design
is timed.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads, by side and position
     - Nominal
     - Timed range
     - Feeds
   * - ``VDD``
     - 5 (west 9, east 15, north 7 and 14, south 3)
     - 1.20 V
     - 1.08 V to 1.32 V
     - core logic, SRAM macros, core side of the pads
   * - ``VSS``
     - 5 (west 2, east 16, north 9, south 2 and 10)
     - 0 V
     -
     - core ground
   * - ``IOVDD``
     - 7 (west 7, east 6, north 1, 12 and 15, south 1 and 16)
     - 3.3 V
     - 3.0 V to 3.6 V
     - pad drivers and receivers
   * - ``IOVSS``
     - 7 (west 1, east 1 and 11, north 6, 13 and 16, south 4)
     - 0 V
     -
     - pad ground

The three timing corners are given in the table below.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``VDD``
     - ``IOVDD``
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C (SRAM macros -55 C)

The core ring on TopMetal1 and TopMetal2 is fed from the five ``VDD`` and
five ``VSS`` pads only, so the static IR-drop figures of section 10 hold
with every one of them bonded. The signal pads use the 3.3 V
input and output cells of the kit's I/O library, so every signal level is
referred to ``IOVDD``.

3. Clocks
=========

The chip has three clock pins, and the three clocks are asynchronous to
each other. The table gives each clock with the name that the timing
constraints use.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Frequency
     - Period
     - Source
     - Clocks
   * - ``core_clk``
     - ``clk_core``
     - 116.64 MHz
     - 8.5734 ns
     - board
     - all logic except the two bus interfaces and the SPI shifter
   * - ``line_clk``
     - ``clk_line``
     - 19.44 MHz
     - 51.44 ns
     - board, common with the neighbouring framer device
     - ingress capture, egress launch, line side of both bus FIFOs
   * - ``spi_sclk``
     - ``clk_spi``
     - 10 MHz at most
     - 100 ns at least
     - host, only during a transfer, low while idle
     - SPI shift registers and the request handshake
   * - ``core_clk`` in scan shift
     - ``clk_scan``
     - 25 MHz
     - 40 ns
     - tester
     - every flip-flop

Both telecom buses are timed by ``line_clk``. The core clock is nominally
six times the line clock, but no phase or frequency lock is needed. Every
crossing between the clocks is a two-flop synchronizer, a Gray-coded FIFO
pointer or data held behind a synchronized qualifier. The core keeps up
with a line clock up to 5% faster than one sixth of the core clock, since
in TU-12 mode up to 252 tributary bytes follow each other and their
backlog must fit the 16-entry ingress FIFO (Specification, section 10).
The egress frame start is exactly 2446 line clocks after the ingress frame
start.

The constraints take every clock with a 50% duty cycle and allow 250 ps
of setup and 50 ps of hold uncertainty on each, which must cover the
jitter of the board's clocks. ``core_clk`` must run for the chip to leave
reset, and ``line_clk`` must run for the bus FIFOs to leave reset.

In test mode (``test_mode`` = 1) the clock multiplexers behind the line
and SPI clock wrappers select ``core_clk``, so ``line_clk`` and
``spi_sclk`` are not used.

4. Reset and initialization
===========================

4.1 Reset pin
-------------

``rst_n`` is low active. It resets every domain asynchronously, so it
holds the chip in reset without a running clock, and each domain leaves
reset through a two-flop synchronizer on its own clock. The release times
after ``rst_n`` rises are given in the table below.

.. list-table::
   :header-rows: 1

   * - Domain
     - Released
   * - core
     - 4 core cycles after ``rst_n`` rises
   * - bus FIFOs, line side
     - 2 core cycles and then 2 line clocks after ``rst_n`` rises
   * - SPI
     - 7 core cycles after ``rst_n`` rises if ``spi_cs_n`` is high, else
       3 core cycles after ``spi_cs_n`` rises

``rst_n`` needs no minimum low time beyond the minimum pulse width of the
reset synchronizers' flip-flops. Any such pulse resets every domain, which
is then released as the table gives. The timing constraints bound the
delay of ``rst_n`` from its pin to every reset synchronizer to one core
period (8.57 ns).

4.2 Soft resets
---------------

The core, line and SPI domains can each be reset alone by writing 1 to
their bit of the ``RESET`` register. The write starts a pulse of 16 core
cycles, and the bit clears itself. The table below gives what each bit
resets.

.. list-table::
   :header-rows: 1

   * - ``RESET`` bit
     - Resets
     - Duration
   * - 0, core
     - core, both bus FIFOs, SPI side of the host handshake
     - 16 core cycles of pulse, 2 of release, then the initializer
   * - 1, line
     - line side, both bus FIFOs
     - 16 core cycles of pulse, 2 clocks of release in each domain
   * - 2, SPI
     - SPI domain
     - 16 core cycles of pulse, then released while ``spi_cs_n`` is high,
       180 ns in all

After a write of bit 0 or bit 2, ``spi_cs_n`` must stay high for at least
250 ns before the next transfer. A transfer that starts earlier is either
ignored or served, and the one after it is always served.

4.3 Busy time
-------------

After every core reset and after every MBIST run the memory initializer
writes the idle state into both context memories, clears the valid bit of
every data-memory word and marks every connection-memory entry idle. It
takes 512 core cycles. The busy time after each event is given in the
table below, in core cycles and in time at 116.64 MHz.

.. list-table::
   :header-rows: 1

   * - Event
     - Busy from
     - Core cycles
     - Time
   * - ``rst_n`` rises
     - the rise of ``rst_n``
     - 4 + 512 = 516
     - 4.42 us
   * - ``RESET`` bit 0 written
     - the write in the core
     - about 16 + 2 + 512 = 530
     - 4.54 us
   * - ``RESET`` bit 1 written
     - the write in the core
     - none, the memories are not cleared
     -
   * - ``RESET`` bit 2 written
     - the write in the core
     - none, SPI is in reset for 180 ns
     -
   * - MBIST started
     - the synchronized start
     - 66,565 + 512 = 67,077
     - 575.1 us

The connection memory is cleared after every core reset and every MBIST
run, so the host writes the connections again after each of them.

4.4 Ports while busy
--------------------

The table gives what each port does while its domain is in reset and
while the initializer or MBIST runs.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain in reset
     - Initializer or MBIST running
   * - ``rx_*``
     - Bytes are dropped and the FIFO is held empty (core or line reset).
     - Bytes are dropped without an overflow event.
   * - ``tx_*``
     - The bus is idle (core or line reset).
     - Frames go on, with the idle code of ``IDLE_CODE`` in every channel.
   * - SPI
     - Reads return ``0xFFFF`` and writes are discarded (core reset).
       Transfers are ignored (SPI reset).
     - Reads return ``0xFFFF`` and writes are discarded, those of
       ``RESET`` and ``CONTROL`` included.
   * - ``irq_n``
     - High, since ``IRQ_ENABLE`` resets to 0 (core reset).
     - High after a core reset. During MBIST it follows ``ALARM_EVENT``
       and ``IRQ_ENABLE``, which MBIST keeps (section 9.3).
   * - ``alarm_*``
     - Low (core reset).
     - ``alarm_los`` is set, because no byte is accepted, and clears one
       frame after traffic is accepted.
   * - ``bist_done``, ``bist_fail``
     - Low (core reset).
     - Low until the end of the March test, then held until the next
       start or reset.

The tributary alarms reset to 0 and follow the state of each tributary
once traffic is accepted, ``alarm_lomf`` held until ``ALARM`` is read. A
line soft reset leaves the egress frame running, and the egress bus is
idle from the reset until the next frame start, for at most one frame.

The host knows that the chip is ready when a read returns other than
``0xFFFF``, and polls ``STATUS`` or ``ID`` (``0x4D59``) for it. A poll of
``ALARM`` would clear its event bits and the held LOMF bit.

5. Host port
============

5.1 Transfers
-------------

The host port is an SPI slave in mode 0, with data sampled on the rising
edge of ``spi_sclk`` and changed on the falling edge, most significant bit
first and framed by ``spi_cs_n``. A transfer starts with a 16-bit command,
bit 15 set for a read and bits 14 to 0 the register address.

- A write sends 16 data bits after the command, 32 clocks in all. It is
  performed in the core after the last data bit.
- A read has 8 dummy clocks after the command and then 16 data bits on
  ``spi_miso``, 40 clocks in all.

``spi_miso`` is low outside the data bits of a read. A transfer that ends
early (fewer than 32 clocks for a write, fewer than 40 for a read) is
forgotten at the rise of ``spi_cs_n`` and changes nothing, and clocks after
the last bit are ignored. The meaning of each clock edge is given in the
specification, section 8.1.

5.2 Timing at the pins
----------------------

The constraints time the host port against ``spi_sclk`` at its pin, as
given in the table below. The master launches on the falling edge and the
chip samples on the next rising edge.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Max
     - Note
   * - ``spi_sclk`` period
     - 100 ns
     -
     - 50% duty cycle
   * - ``spi_mosi``, ``spi_cs_n`` valid after the falling edge
     - 0 ns
     - 40 ns
     - held until the next falling edge
   * - ``spi_miso`` valid after the falling edge, into 5 pF
     -
     - 45 ns
     - 5 ns of setup at the master, changed only after a falling edge
   * - ``spi_cs_n`` high after a ``RESET`` write of bit 0 or 2
     - 250 ns
     -
     -

The slack of the final layout against these budgets in the functional
mode, from ``make report-endpoints`` on the final layout of run V11, is given in
the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Slack
   * - ``spi_mosi`` and ``spi_cs_n``, setup
     - slow
     - 6.800 ns
   * - ``spi_mosi`` and ``spi_cs_n``, hold
     - fast
     - 0.166 ns
   * - ``spi_miso`` into 5 pF, setup at the master
     - slow
     - 35.814 ns
   * - ``spi_miso`` into 5 pF, hold at the master
     - fast
     - 53.043 ns

5.3 Request and acknowledge
---------------------------

Each access crosses into the core through a four-phase request and
acknowledge handshake, which the host sees only as the timing of the read
data. A read raises its request at rising edge 16. A register read is
answered 5 to 6 core cycles later, and a read of the connection memory
waits in addition for the memory port. Data that is back in the core
before rising edge 22 is sent in bits 15 to 0, and data that comes later
is sent as ``0xFFFF``. In the testbench a connection read was in time with
up to 56 core cycles of wait for the memory port.

A write raises its request at rising edge 32 and is performed a few core
cycles later, so the transfer after it sees the new value. The
acknowledge of a write is taken on the first clocks of the next transfer,
well before its edge 16, so transfers may follow each other without a
gap.

A register that clears on read is cleared by a read-complete strobe,
raised 3 or 4 core cycles after rising edge 40 of a read that returned
data in time. An aborted read, or a read that returned ``0xFFFF``, clears
nothing. Counters are reduced by the value returned, and an event that
comes during the read is kept for the next one.

6. Telecom buses
================

6.1 Format
----------

Both buses carry one STS-3 or STM-1 frame every 125 us, 2430 bytes, one
byte per ``line_clk``, with odd parity, an SPE indication and the C1, J1
and V1 indication, as given in the specification, section 3.1. On ingress
only the C1 mark (``rx_c1j1v1`` high with ``rx_spe`` low) is used. The
idle egress byte is ``tx_data`` 0, ``tx_spe`` 0, ``tx_c1j1v1`` 0 and
``tx_parity`` 1.

6.2 Timing at the pins
----------------------

The buses are system-synchronous with the neighbouring framer device.
Inputs are sampled and outputs launched on the rising edge of
``line_clk``. The budgets of the constraints are given in the table below.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Max
     - Note
   * - ``line_clk`` period
     - 51.44 ns
     -
     - 50% duty cycle
   * - ``rx_*`` valid after the rising edge
     - 2 ns
     - 24 ns
     - held 2 ns after the next rising edge
   * - ``tx_*`` valid after the rising edge, into 10 pF
     - 0 ns
     - 12 ns
     - output delay of 39.44 ns against the next edge

The slack of the final layout against these budgets in the functional
mode, from ``make report-endpoints`` on the final layout of run V11, is given in
the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Slack
   * - ``rx_*``, setup against the 24 ns budget
     - slow
     - 25.759 ns
   * - ``rx_*``, hold against the 2 ns budget
     - fast
     - 1.466 ns
   * - ``tx_*`` into 10 pF, setup against the 12 ns budget
     - slow
     - 3.637 ns
   * - ``tx_*`` into 10 pF, hold
     - fast
     - 2.210 ns

7. Status pins
==============

``irq_n``, ``alarm_*``, ``bist_done`` and ``bist_fail`` are registered in
the core domain and asynchronous to every board clock. The constraints
bound the path from each register to its pin to one core period
(8.57 ns), so pins that change in the same core cycle change within that
time of each other, and they place no hold requirement on them. ``irq_n``
is low while any bit of ``ALARM_EVENT & IRQ_ENABLE`` is set. The alarm
pins carry the ``ALARM`` state bits, ``alarm_lomf`` held until ``ALARM``
is read.

7.1 Alarm events
----------------

From release 1.2 on, software learns of both edges of an alarm from
``ALARM_EVENT`` and ``irq_n``, without polling ``ALARM``. A protection
switch can revert, and an alarm lamp go out, on the clear event. The
register's bits are given in the table below.

.. list-table::
   :header-rows: 1

   * - Bit
     - Alarm
     - Release 1.1 sets it on
     - Releases 1.2 and 1.3 set it on
   * - 0
     - LOS
     - raise
     - raise and clear
   * - 1
     - LOP
     - raise
     - raise and clear
   * - 2
     - AIS
     - raise
     - raise and clear
   * - 3
     - LOF
     - raise
     - raise and clear
   * - 4
     - LOMF, held until ``ALARM`` is read
     - raise
     - raise
   * - 5, 6
     - bus events
     - each event
     - each event

A bit is set one core cycle after its ``ALARM`` state bit changes, and
``irq_n`` falls one cycle later if the bit is enabled in ``IRQ_ENABLE``.
LOMF gives no event when a read of ``ALARM`` clears it, since that event
would interrupt the read that caused it. ``ALARM_EVENT`` stays
write-one-to-clear. A clearing write in the cycle in which an event sets
the same bit leaves the bit set, so no raise or clear is lost. An
interrupt handler should therefore read ``ALARM_EVENT``, clear the bits
that it read, and then read ``ALARM`` for the present state. An alarm
that is raised and cleared between two reads shows as its event bit set
with the state bit low.

8. Board loads and drivers
==========================

The constraints assume the board below at every pad. The sign-off figures
hold only for these loads and drivers.

.. list-table::
   :header-rows: 1

   * - Pins
     - Assumed
   * - every input, clocks included
     - driven by a cell like the kit's ``sg13g2_buf_4``
   * - ``tx_data[7:0]``, ``tx_parity``, ``tx_spe``, ``tx_c1j1v1``
     - 10 pF
   * - ``spi_miso``
     - 5 pF
   * - ``irq_n``, ``alarm_*``, ``bist_done``, ``bist_fail``
     - 5 pF

Both loads lie above the maximum capacitance that the kit's Liberty gives
the output pads at the slow corner, 2.1 pF for ``sg13g2_IOPadOut16mA`` and
0.66 pF for ``sg13g2_IOPadOut4mA``. The timing tables of the pads reach
15 pF and 10 pF, so sign-off holds each output pad's outside pin to the
range of its tables instead (Design Review, DR-3).

A board that differs changes the figures as follows.

- A heavier load on ``tx_*`` delays the output and slows its edges, which
  uses the margin between the clock-to-output of section 6.2 and 12 ns.
  Above 15 pF the pad is outside its tables and the timing is not known.
  A lighter load gives an earlier output, which the minimum of 0 ns still
  covers.
- A heavier load on ``spi_miso`` uses the margin to 45 ns in the same
  way, and the status pins have a whole core period. Above 10 pF the 4 mA
  pad is outside its tables.
- A driver slower than the assumed cell delays every input and uses the
  setup margin of sections 5.2 and 6.2. On a clock pin it delays that
  clock at every flop, so the outputs that it launches come later and the
  inputs that it samples gain setup and lose hold by the same amount.

A board that differs is checked by setting its loads and drivers in the
board constraints (``constraints/io_board.tcl`` and the port table of the
sign-off configuration) and running sign-off again.

9. Test
=======

9.1 Test pins
-------------

The test pins and their levels in each mode are given in the table below.
In functional mode ``test_mode``, ``scan_en`` and ``bist_start`` are held
low.

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - Scan shift
     - MBIST
   * - ``test_mode``
     - selects ``core_clk`` for every clock domain, bypasses the reset
       synchronizers, masks the soft resets and puts the scan outputs on
       ``tx_data[7:0]``
     - 1, static
     - 0
   * - ``scan_en``
     - scan shift enable of every scan flop, and test enable of every
       clock gate
     - 1
     - 0
   * - ``bist_start``
     - MBIST start on a rising edge
     - 0
     - rising edge, then held 1
   * - ``bist_done``
     - MBIST finished
     -
     - output
   * - ``bist_fail``
     - MBIST found a fault
     -
     - output
   * - ``rst_n``
     - chip reset
     - held 1
     - 1
   * - ``spi_cs_n``
     - SPI chip select
     - held 0, since a high level clears the SPI transfer flops
     - as in functional mode

9.2 Scan shift
--------------

Every flip-flop is a scan flop on one of eight chains. In shift mode
``core_clk`` carries the 25 MHz shift clock to every flop, and each
chain runs from its pin ``rx_data[i]`` to ``tx_data[i]``. The chains are
balanced within ten flops of each other, and a lockup latch sits wherever
a chain passes from one clock tree to another. The chains of the final
layout are given in the table below.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Shift clocks
   * - 0 to 6
     - ``rx_data[0]`` to ``rx_data[6]``
     - ``tx_data[0]`` to ``tx_data[6]``
     - 478, chains 1, 4 and 6 477
     - core tree, rising edge, gated and ungated flops
   * - 7
     - ``rx_data[7]``
     - ``tx_data[7]``
     - 478 and 2 lockup latches
     - core, line and SPI trees, both edges of the SPI tree

The shift constraints take the scan inputs (``rx_*``, ``spi_mosi``,
``spi_cs_n`` and ``scan_en``) as driven 2 ns to 10 ns after the rising edge
of ``core_clk``. The scan outputs (``tx_*`` and ``spi_miso``) are valid from
30 ns after a rising edge until the next one, with 10 pF on ``tx_*``.
``rst_n`` is held high while shifting.
The chains are checked by a gate-level simulation that shifts a pattern
through every chain of the hand-off netlist. No ATPG patterns are part of
the hand-off.

Release 1.1 clocks 2,092 of its flops through 180 clock gates, which the
layout holds as 335 gate cells, since a gate whose flops lie far apart is
cloned on the same enables. Each gate's test enable is ``scan_en``, so
every gate is open while shifting and the gated flops shift on every
clock like the rest. With ``scan_en`` low, in a capture cycle, a gate
follows its functional enable, so a gated flop captures only when the
logic that drives its enable asks for a load. Test pattern generation must
model the gates as latch-based clock gates for capture.

9.3 MBIST by pin
----------------

With ``test_mode`` low and the chip out of reset, a rising edge of
``bist_start`` starts a March C- test of all 14 macros, one at a time.
``bist_start`` is synchronized to the core clock, so a high level must
last longer than one core period to be seen, and a level held high
through a reset starts a run after the reset. ``bist_done`` rises 66,565 core cycles (570.7 us)
after the synchronized start, together with ``bist_fail`` if any read
differed, and both stay until the next start or reset. The initializer
then runs for 512 core cycles. While the test runs, traffic is stopped as
during initialization. MBIST keeps every register except ``STATUS`` and
``BIST_STATUS``. The ``CONNECTION`` entries lie in the connection memory
and are cleared after the test (section 4.3). The MBIST controller and the
initializer are not clock-gated, and in MBIST the other clock gates follow
their functional enables, as in normal operation.

9.4 MBIST by register
---------------------

A write of 1 to ``CONTROL`` bit 4 (``bist_run``) starts the same test. The
host then polls until a read returns other than ``0xFFFF``, 575.1 us after
the start, and reads the result. A start from the pin and the register
together gives one run. The registers of the result are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``STATUS`` (``0x0003``)
     - 2 ``bist_done``, 3 ``bist_fail``
     - test finished, a read differed
   * - ``BIST_STATUS`` (``0x0004``)
     - 3:0 index, 4 fail
     - first failing macro

The macro indices follow the order of the test, as given in the table
below.

.. list-table::
   :header-rows: 1

   * - Index
     - Macros
   * - 0, 1
     - ``u_frm_ctx``, ``u_egr_ctx``
   * - 2 to 5
     - ``u_dm_a0`` to ``u_dm_a3``
   * - 6 to 9
     - ``u_dm_b0`` to ``u_dm_b3``
   * - 10 to 13
     - ``u_cm0`` to ``u_cm3``

10. Power and IR drop
=====================

Power is taken for the peak workload, in which all 2016 DS0s are connected
with random payload and all framers search, at the typical corner with the
pads as the only sources. The static IR drop must stay within 2% per rail
at 1.25 times that power, which is 1.6% at the workload's own power. The
figures of the final layout are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Workload power at the typical corner
     - 30.62 mW (release 1.0: 48.61 mW)
     - 36.4 mW
   * - Clock network
     - 12.46 mW
     -
   * - Flops and latches
     - 7.37 mW
     -
   * - SRAM macros
     - 5.76 mW
     -
   * - Pads
     - 3.57 mW
     -
   * - Logic
     - 1.46 mW
     -
   * - Static IR drop on ``VDD``
     - 0.362%, 4.34 mV
     - 1.6%
   * - Static IR drop on ``VSS``
     - 0.340%, 4.08 mV
     - 1.6%

These are sign-off's figures for the final layout of release 1.1, run
V11. Release 1.2's layout, with the alarm-clear change on spare cells,
gives 30.63 mW in run V14. Release 1.3's figures are taken in its release
run, against the same limit of 36.4 mW. Between
loads, a gated flop and the leaf buffers under its gate are not clocked,
which is where the saving over release 1.0 comes from. In scan shift
every gate is open and every flop is clocked on each shift cycle.

The tester's supply must carry the scan-shift power, which is given in
the table below at 25 MHz and the typical corner. The activity is that of
the scan shift simulation on the final netlist, random bits shifted
through every chain, taken over 485 cycles once all chains are full, with
about half of the flops toggling each cycle. ``make shift-power`` reads
that activity with the extracted parasitics of the final layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Scan shift, 25 MHz
     - Workload, 116.64 MHz
   * - Clock network
     - 4.38 mW
     - 12.46 mW
   * - Flops and latches
     - 8.20 mW
     - 7.37 mW
   * - Logic
     - 2.44 mW
     - 1.46 mW
   * - SRAM macros
     - 4.61 mW
     - 5.76 mW
   * - Pads
     - 11.73 mW
     - 3.57 mW
   * - Total
     - 31.36 mW
     - 30.62 mW

These shift figures are from run V14 on release 1.2's netlist, equal to
run V12's and E04's (31.35 mW on release 1.1's). Every output pad follows a scan flop and toggles at
random, into the board loads of section 8 (10 pF on ``tx_*``, 5 pF on the
host and status pins), so the pads are over a third of the figure; a
tester's lighter loads give less. The SRAMs are enabled from scan flops
and access at random in about half of the cycles. Capture cycles are not
included.

11. Hand-off views
==================

Every view is written from the database of the final layout, and none
is kept in the repository. ``make signoff`` writes the views below into
``build/mayfly_tsi/views``, runs the scan shift and MBIST simulations on
the netlist of the final database, and lists every file with its SHA-256
sum in ``SHA256SUMS``. ``make handoff`` alone does the same from a layout
that is already built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mayfly_tsi.gds``
     - merged layout with pad ring, and the PDK's seal ring and fill
       (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2)
   * - ``mayfly_tsi.odb``, ``mayfly_tsi.def``
     - the final database and its DEF
   * - ``mayfly_tsi.lef``
     - abstract of the die
   * - ``mayfly_tsi_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at each corner
   * - ``mayfly_tsi.v``
     - scan-inserted netlist
   * - ``mayfly_tsi_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics at each corner
   * - ``mayfly_tsi_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode
   * - ``pinout.rst``
     - pinout written from the DEF, equal to the pinout document
   * - ``scan_shift.log``
     - shift simulation through every chain
   * - ``mbist.log``, ``mbist_stuck.log``
     - MBIST simulation on clean memories, and with one stuck bit in
       ``u_cm3``, which the test must report

Each timing model is written in an OpenROAD session of its own, with only
that corner's Liberty loaded, from the functional constraints and the
corner's parasitics, with a 0.1 ns transition at every input in place of
the board's driver. The constraint files of each mode source the shared
clock, I/O and crossing files. Each mode's file is read in an OpenROAD
session on the final database and written back by ``write_sdc`` as one
self-contained file with every object resolved, and with the clocks
propagated. The netlist holds every instance of the layout, the fill,
decap and antenna cells, the I/O fillers, corner cells and bond pads
included. The bond pad has no timing view.

12. Open items
==============

Release 1.3 is not a signed-off release. Its latest release run, V19,
one ``make signoff`` from a clean checkout, passes the whole sign-off
(SIGNOFF PASS, 29 checks) on its own kit-filled GDS, and the release bars,
but the run failed on its ECO rehearsal (README, release 1.3 status).
Its RTL passes every bench run and the lockstep comparison with release
1.0. The slack, scan and IR figures of this document come from run V11,
on release 1.1's layout, and the scan-shift power from run V14, on
release 1.2's layout. V19 gives setup +0.053 ns (``spi_miso`` in shift
mode), hold +0.047 ns, IR drop 0.359%, workload power 31.40 mW and
scan-shift power 31.60 mW. They replace this document's figures when
release 1.3 is signed off.

The core ring of releases 1.0, 1.1 and 1.2 breaks the kit's recommended
TM2.bR: its VDD and VSS rings, 10 um wide, run 3.0 um apart on TopMetal2
along the south and north sides, where the rule asks for 5.0 um (2
markers; README, known issues). The sign-off did not show it: the kit's
statement of the rule that it runs misses two wide lines side by side.
Release 1.3's layout sets the rings 5.0 um apart.

Release 1.2 was built by run V14, one ``make signoff`` of commit 98783c2
from a clean checkout, which rebuilt release 1.1's layout, matched its
recorded sums, made the change on spare cells and signed off both levels,
each with SIGNOFF PASS and the release bars.
