==========================================
MAYFLY-TSI Verification
==========================================

1. Structure
============

The top-level testbench ``mayfly_tb`` drives the chip at its pins only. It
builds the ingress bus from the reference model ``mayfly_model_pkg``,
programs the chip over SPI, and checks every egress byte against the
model. The design stands once as ``dut``, with no parameter overridden and
no reference to its internals. Each run is selected by ``+test=NAME`` and
ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog stops every run
after 20 ms of simulated time.

The core clock takes its period from ``+period_ns``. The line clock is
51.44 ns, and the SPI clock 100 ns for every register access. Connection
maps are written with a 10 ns SPI clock to keep the runs short, and the
first transfer after ``rst_n`` uses 400 ns (section 3).

2. Ingress generator
====================

The generator builds each STS-3 or STM-1 frame byte by byte. Every byte is
a function of its position and of a pointer plan for each window, so an
increment, decrement, NDF or new pointer moves the payload exactly as a
receiver that follows the rules of section 3.2 of the specification expects. The STS-1 or AU-4
pointer applies from the byte after H3, and the VT or TU pointer from the
byte after V2, with the stuff opportunities of sections 3.2 and 3.5 of the specification.

DS0 payload is a hash of channel and block number, or the block number
itself (counting payload) on chosen channels. The DS1 signaling byte
carries ``P1 P0`` and the ABCD bits of section 5.1 of the specification, and the F bit follows
ESF with CRC-6, SF, or random bits. E1 time slot 0 carries the CRC-4
multiframe, and time slot 16 the CAS multiframe with ABCD never 0000.
Each tributary has its own multiframe and signaling phase. The generator
asserts that two bytes of one tributary are at least 63 bytes apart on the
bus, except across an NDF that moves a path.

3. Checking method
==================

The egress monitor locks to ``tx_c1j1v1`` at C1 and requires it exactly
2446 line clocks after the ingress C1, both counted at the sampling edge.
It checks the transport and path overhead, pointers, ``tx_spe``,
``tx_c1j1v1``, parity, V5 BIP-2, the DS1 signaling byte, ESF CRC-6 and SF
bits, E1 time slot 0 with CRC-4, and CAS in time slot 16, all computed from
the bytes received. The egress multiframe phase is found from tributary 0
and must then advance by one block per frame.

The frame lag of each output channel depends on the positions of its
input and output time slots (section 6.3 of the specification). The monitor learns it from two
matching frames among the blocks that the source sent in the last four
frames, and then requires it to stay constant. Blocks sent before an NDF,
a new pointer or a path jump are not checked, and the lag is learned again
after them. An idle or failed source must give the idle code. The
signaling bits of an output are checked once the source tributary has
left LOMF and the block that carries the bit has been written.

4. Runs
=======

The runs and what each covers are given in the table below.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``vt15``
     - VT1.5 with ESF, every tributary with its own pointer, all 2016 DS0s
       on a random map; increments, decrements, NDFs and a new pointer on
       tributaries whose bus neighbours carry other pointers, STS-1
       increment and decrements, then an STS-1 NDF and an STS-1 new pointer;
       AIS on one tributary and invalid pointers on its neighbour; new,
       loopback and idle connections, a new idle code and parity errors in
       traffic; counting payload on DS0 0 and 1 of one tributary
     - every DS0 of every output, frame lag constant across increments and
       decrements; idle code while AIS or LOP is declared and data again
       after the NDF that ends it; alarm pins, ``TRIB_STATUS``,
       ``POINTER_COUNT``, ``PARITY_COUNT``; ESF found on four tributaries
       and ``CRC_COUNT`` equal to the four CRC-6 errors sent; DS1
       signaling carried; egress CRC-6; DS0 0 and 1 in the same frame
     - DR-1, DR-9, AIS and LOP
   * - ``tu12``
     - TU-12 with E1 CRC-4 and CAS, every time slot on a random map; TU-12
       and AU-4 pointer events as in ``vt15``; CRC-4 errors on four
       tributaries; connection changes in traffic
     - every switched time slot and time slot 0, lag constant; time slot 0
       and 1 of one tributary in the same frame; CRC-4 found and
       ``CRC_COUNT`` equal to the errors sent; CAS carried; egress CRC-4
     - DR-1, DR-9
   * - ``resets``
     - 32 line soft resets at spacings that give every ingress FIFO pointer
       value, 8 ``rst_n`` pulses around pointer values 6 and 21, 32 core
       soft resets, each with an access right after it
     - traffic correct after the line resets with the same frame lags,
       registers unchanged by line resets, a write right after a line reset
       served; the first transfer after ``rst_n`` served; reads during the
       initializer 16'hFFFF and writes discarded; no FIFO overflow event;
       traffic correct after the core resets
     - DR-6, DR-7
   * - ``spi``
     - the first transfer in the first SPI clock after ``rst_n``; reset
       values; writes with reserved bits; a write aborted after 10 clocks,
       a 31-bit write and a read aborted after 10 clocks, each followed by
       a read and a write; a read of ``PARITY_COUNT`` aborted in its data
       and one with an error arriving in its data; AIS on path 0; SPI soft
       resets after an odd and an even number of transfers
     - ID read correctly; aborted reads clear nothing; an event during a
       read is kept; ``ALARM_EVENT`` write-one-to-clear and ``irq_n``;
       ``PATH_STATUS``; no register changed by an SPI reset and the first
       transfer after it served
     - DR-6, DR-7, read-complete strobe of DR-11
   * - ``idle_bist``
     - no connections, then 64 connections, MBIST by ``bist_start``,
       connections again, MBIST by ``CONTROL.bist_run``
     - idle code on every output until connections are written, after
       reset and after each MBIST; ``bist_done``, ``bist_fail``,
       ``STATUS``, ``BIST_STATUS``, registers kept by MBIST
     - DR-8, MBIST
   * - ``drift``
     - VT1.5 with SF, counting payload on every channel, 120 outputs whose
       read falls from 10 to 130 bytes before their source's page flip;
       line clock 300 ppm slower, then 300 ppm faster than six core periods
     - every output receives consecutive frames, none lost or repeated;
       egress offset kept; SF found from reset
     - review case on drift, SF reframe
   * - ``workload``
     - VT1.5, all 2016 DS0s on a random map, random payload, random F bits
       so that every framer searches
     - every DS0 of eight frames after all lags are learned; prints
       ``FIGURE ds0_per_frame`` with the least number of correct DS0s in
       one frame
     - throughput, power activity

5. Not checked
==============

A loss of frame is not forced by framing errors, and the searches from
reset (ESF and E1 CRC-4 in frame on four tributaries each, SF on all
tributaries) stand for the reframe. The ESF tributaries that are polled
have their multiframe phase set so that the first alignment offered is
the right one. AIS and LOP are tested in VT1.5 mode only, a path LOP not
at all, and an NDF or new pointer of the AU-4 not at all. After a new
pointer on a path, ``POINTER_COUNT`` is checked as a lower bound, because
words read at the old offsets may pass as tributary NDFs. Signaling
changes in traffic, the scan mode and ``test_mode`` are not exercised.

All seven runs take about 31 s of simulation in Verilator.
