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
receiver that follows the rules of section 3.2 of the specification
expects. The STS-1 or AU-4 pointer applies from the byte after H3, and the
VT or TU pointer from the byte after V2, with the stuff opportunities of
sections 3.2 and 3.5 of the specification.

A plan can also send a word that leaves the payload where it is. The
generator uses this for an enabled NDF that repeats the active pointer, an
enabled NDF whose value is out of range, and new values that keep
changing. NDF patterns with one bit in error, and increments and decrements
with errors that the majority vote of section 3.2 still accepts, are sent
as well. One H4 byte can be sent with the wrong phase, C1 bytes can be
sent without their mark, and every byte can carry a parity error.

DS0 payload is a hash of channel and block number, or the block number
itself (counting payload) on chosen channels. The DS1 signaling byte
carries ``P1 P0`` and the ABCD bits of section 5.1 of the specification,
and the F bit follows ESF with CRC-6, SF, or random bits. E1 time slot 0
carries the CRC-4 multiframe or plain E1 framing, and time slot 16 the CAS
multiframe with ABCD never 0000 or a switched channel. Each tributary has
its own multiframe and signaling phase. The generator asserts that two
bytes of one tributary are at least 63 bytes apart on the bus, except
across an NDF that moves a path.

3. Checking method
==================

The egress monitor locks to ``tx_c1j1v1`` at C1 and requires it exactly
2446 line clocks after the ingress C1, both counted at the sampling edge.
It checks the transport and path overhead, pointers, ``tx_spe``,
``tx_c1j1v1``, parity, V5 BIP-2, the DS1 signaling byte, ESF CRC-6 and SF
bits, E1 time slot 0 with or without CRC-4, and CAS in time slot 16, all
computed from the bytes received. The egress multiframe phase is found
from tributary 0 and must then advance by one block per frame.

The frame lag of each output channel depends on the positions of its
input and output time slots (section 6.3 of the specification). The
monitor learns it from two matching frames among the blocks that the
source sent in the last four frames, and then requires it to stay
constant. Blocks sent before an NDF that moves a pointer, a new pointer or
a path jump are not checked, and the lag is learned again after them. An
NDF that repeats the active pointer, an invalid word and a justification
leave the lag as it is, so the outputs of that source must go on with no
lost, repeated or idle frame. An idle or failed source, and a source
channel above 2015, must give the idle code. The signaling bits of an
output are checked once the source tributary has left LOMF and the block
that carries the bit has been written.

In the ``drift`` and ``workload`` runs every learned lag is also held to
the page rule of section 6.3 of the specification. The rule gives the
block completed by the source's last page flip (its DS0 0) at or before
ingress position ``p + 82``. The monitor applies it where no flip lies
within 36 bytes of that target, which covers the rounding to 32-byte units,
and takes the next flip to follow the last one by exactly one frame, so
it leaves out sources whose pointers move.

Status registers are read for all 84 tributaries at once where the
specification fixes every one of them. Such a sweep follows the
initialization in ``tu12`` and ``drift`` (LOF and LOMF on every
tributary in use, 0 on the others), AIS on four tributaries in ``drift``
(AIS, LOF and LOMF on those, 0 elsewhere) and the change to plain E1 in
``tu12`` (0 everywhere).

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
       on a random map; increments, decrements, NDFs (two with one NDF bit
       in error) and a new pointer on tributaries whose bus neighbours
       carry other pointers, one increment and one decrement with errors
       inside the majority vote; NDFs that repeat the active pointer on
       four tributaries and on STS-1 1; NDFs out of range on two
       tributaries and on STS-1 0; STS-1 increments with bit errors, STS-1
       2 across the end of the pointer range and back, then an STS-1 NDF
       to a value with bit 8 set and an STS-1 new pointer; AIS on one
       tributary and invalid pointers on its neighbour; three frames
       without C1 marks; new, loopback, idle and out-of-range connections,
       a new idle code and parity errors in traffic; ESF searches whose
       first block has multiframe position 23, 3, 2 or 1; counting payload
       on DS0 0 and 1 of one tributary
     - every DS0 of every output, frame lag constant across justifications
       and repeated NDFs; idle code while AIS or LOP is declared and data
       again after the NDF that ends it; ``POINTER_COUNT`` exact after the
       pointer events; LOS after two frames without C1 and clear two
       frames after the marks return, with traffic unchanged; alarm pins,
       ``TRIB_STATUS``, ``PARITY_COUNT``; each ESF search in frame one
       multiframe after it starts, and ``CRC_COUNT`` equal to the four
       CRC-6 errors sent; DS1 signaling carried; egress CRC-6; DS0 0 and 1
       in the same frame while the page flip lies away from both reads
     - DR-1, DR-9, sections 3.2, 3.9 and 3.10 of the specification, AIS,
       LOP and LOS
   * - ``tu12``
     - TU-12 with E1 CRC-4 and CAS, every time slot on a random map; TU-12
       and AU-4 pointer events as in ``vt15``; CRC-4 errors on four
       tributaries; connection changes in traffic; then plain E1 framing
       with no CRC-4 and time slot 16 switched
     - every switched time slot and time slot 0, lag constant; time slot 0
       and 1 of one tributary in the same frame; CRC-4 found and
       ``CRC_COUNT`` equal to the errors sent; CAS carried; egress CRC-4;
       ``POINTER_COUNT`` exact; tributaries 63 to 83 read 0; plain E1 in
       frame on every tributary with no LOMF reported, and egress time
       slot 0 without CRC-4
     - DR-1, DR-9, E1 formats
   * - ``resets``
     - 32 line soft resets at spacings that give every ingress FIFO pointer
       value, 8 ``rst_n`` pulses around pointer values 6 and 21, 32 core
       soft resets, each with an access right after it
     - traffic correct after the line resets with the same frame lags,
       registers unchanged by line resets, a write right after a line reset
       served; the first transfer after ``rst_n`` served; reads of ``ID``
       and ``ALARM`` during the initializer 16'hFFFF and writes discarded;
       no FIFO overflow event; traffic correct after the core resets
     - DR-6, DR-7
   * - ``spi``
     - ``rst_n`` in test mode; the first transfer in the first SPI clock
       after ``rst_n``; reset values; writes with reserved bits; a write
       aborted after 10 clocks, a 31-bit write and a read aborted after 10
       clocks, each followed by a read and a write; a read with 48 clocks
       and a write with 40; a read of ``PARITY_COUNT`` aborted in its data
       and one with an error arriving in its data; AIS on STS-1 1 and, at
       the same time, changing pointer values on STS-1 0; SPI soft resets
       after an odd and an even number of transfers
     - status pins at their reset values in test mode; ID read correctly;
       clocks after the last edge ignored and ``spi_miso`` low; aborted
       reads clear nothing; an event during a read is kept;
       ``ALARM_EVENT`` write-one-to-clear and ``irq_n``; ``PATH_STATUS``
       with AIS on STS-1 1 and LOP on STS-1 0 after eight changing values,
       and clear after their NDFs; no register changed by an SPI reset and
       the first transfer after it served
     - DR-6, DR-7, read-complete strobe of DR-11, path LOP
   * - ``idle_bist``
     - no connections, then 64 connections, MBIST by ``bist_start``,
       connections again, MBIST by ``CONTROL.bist_run``
     - idle code on every output until connections are written, after
       reset and after each MBIST; MBIST by pin done 66,565 core cycles
       after the synchronized start; ``bist_done``, ``bist_fail``,
       ``STATUS``, ``BIST_STATUS``, registers kept by MBIST
     - DR-8, MBIST
   * - ``drift``
     - VT1.5 with SF, counting payload on every channel, 120 outputs whose
       read falls from 10 to 130 bytes before their source's page flip; a
       parity error in every byte; line clock 300 ppm slower, then 300 ppm
       faster than six core periods; an increment followed by an H4 byte
       that announces V3 for the V2 frame; two F bits in error on two
       tributaries; AIS on four tributaries; then the line clock 8% fast
     - every output receives consecutive frames, none lost or repeated,
       and the frame that the page rule gives; egress offset kept; the
       incremented tributary goes on across the H4 error; LOF after the
       F bit errors and SF found again within 23 frames; status of every
       tributary with AIS on four, each read again beside another;
       ``PARITY_COUNT`` saturated at 16'hFFFF; ingress overflow and egress
       realign events once the line clock outruns the slot schedule
     - review case on drift, section 6.3 of the specification, SF reframe,
       alarm events
   * - ``workload``
     - VT1.5, all 2016 DS0s on a random map, random payload, random F bits
       so that every framer searches
     - every DS0 of eight frames after all lags are learned, and the page
       rule; prints ``FIGURE ds0_per_frame`` with the least number of
       correct DS0s in one frame
     - throughput, power activity
   * - ``lomf_sticky``
     - E1 with CRC-4 and CAS, every tributary searching its pointer, then
       found; a path AIS during a held read; CAS switched off and on;
       MBIST started from the pin
     - ``ALARM`` bit 4 and ``alarm_lomf`` held until a full read returns
       them; reads aborted after 30 and 39 clocks and reads of other
       registers clear nothing; a read captured as 0 keeps a later LOMF;
       a read served as ``16'hFFFF`` during MBIST clears nothing
     - held loss-of-multiframe alarm, clear on read

The first seven runs take 42.7 ms of simulated time, against 37.3 ms
before the pointer, alarm and page-rule checks were added. Their wall
time, which sign-off reports as ``rtl_simulation_s`` against a limit of
40 s, follows the load of the machine. At a load average of ten it was
52 s, where the seven runs as they stood before took 42 s. With
``lomf_sticky`` the eight runs took 60 s in the main line's first bench
check of them, on 8 jobs. With the clock gates of release 1.1 the same
runs took 83 to 121 s in all on a loaded machine, since every gated clock
is a clock of its own for Verilator.

Beside the bench, ``make compare-1.0`` runs release 1.0's RTL with the
alarm change in lockstep with the design on every run of the bench and
compares every output port at both edges of the three clocks (run K01).
It sees a change of behaviour that the bench's own checks miss, such as a
loss of signal that is no longer raised, and it is only as broad as the
bench's stimulus.

5. Mutants and coverage
=======================

Sign-off draws 30 mutants over all modules and 20 in control logic. On
release 1.0's RTL the runs caught 26 of the 30 and 19 of the 20, with
99.7% of lines and branches covered. On the gated RTL of release 1.1
(commit 4b32b6e, 46 minutes on 4 jobs, and again in run V11's sign-off)
they catch 26 of the 30 and 16 of the 20, with 3 and 2 more proved
equivalent. Lines are covered to 99.72%
(1,774 of 1,779) and branches to 99.48% (764 of 768). The branches left
are the first-failure capture of MBIST, which needs a faulty macro, a
connection-memory host access refused because MBIST started in the same
cycle, and the two arms of the pointer count that saturate through its
pending events, which no run reaches. The control-logic share and the
branch coverage are below release 1.0's, and the bench is locked for
this release, so neither can be raised by a test here. The table below
gives the surviving mutants of release 1.1 and why no run catches them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - test enable of a ``tsi_ctl`` page-map gate stuck at 0, and
       ``scan_en`` stuck at 0 at its pad
     - Both show only in scan shift, which no bench run enters. Scan shift
       is checked by the gate-level shift simulation of every chain.
   * - first stage of the SPI reset synchronizer stuck at 1
     - The SPI reset ends one core cycle earlier. The specification leaves
       a transfer within 250 ns of the reset free to be served or ignored.
   * - request synchronizer of the SPI bridge never reset
     - The request level is reset together with the core and is low for
       the whole reset, so the first stage holds 0 before the reset ends.
   * - load condition of one tributary's LOP and AIS in group 2 stuck at
       1, and ``vt_valid`` stuck at 0 in it
     - Each tributary of group 2 (16 to 23) then takes the status of any
       tributary of the group that reports, or none. The bench raises AIS
       and LOP on tributaries 14, 37, 38, 55, 62 and 83 only, so the
       statuses of group 2 stay equal. A run with AIS on one tributary of
       the group would catch both, and is a gap of the locked bench.
   * - SPI host request retriggered while pending
     - It reloads the hold registers, which do not change until the
       handshake is idle, so the request is the same.
   * - synchronized acknowledge stuck at 1 in the SPI read capture
     - In every read of the bench the core's acknowledge is back through
       its synchronizer before the capture window opens, so the capture
       takes the same data. This was reasoned and not shown by a run.

5.1 Release 1.2
---------------

Release 1.2 sets ``ALARM_EVENT`` bits 0 to 3 on the clear of an alarm as
well as on its raise. Its bench is the patch ``eco/alarm_clear.patch``
over this bench, which adds the run ``alarm_clear`` and lets the run
``spi`` expect the clear events of AIS and LOP. The run holds the line
clock to raise LOS from missing bytes (200 cycles raise nothing, 1,400
cycles raise it 257 to 280 cycles after the last edge), raises AIS on
tributaries 16 to 22 and LOP on tributary 23 of group 2, and raises and
clears LOF through a reframe. A cycle model of ``ALARM_EVENT``,
``IRQ_ENABLE`` and ``irq_n`` built from the specification is compared
with ``irq_n`` in every core cycle and with every read. Clearing writes
land one cycle before, in and one cycle after both the raise and the
clear of LOS, and every bit is raised and cleared with its ``IRQ_ENABLE``
bit on and off. The run is 631,200 core cycles (5.41 ms), against a
median of 6.27 ms for the eight runs before it.

On release 1.1's RTL with the patched bench (sign-off's ``bench`` on the
patched level with release 1.1's ``rtl/regs.sv`` in the copy) the run
fails at the clear of LOS after power-on, and ``spi`` fails too:

.. code-block:: text

   fail run/test=spi: BENCH FAIL, after: [1547271000] ERROR ALARM_EVENT.AIS not set by the end of AIS (0002)
   fail run/test=alarm_clear: BENCH FAIL, after: [250498000] ERROR irq_n 1 in cycle 29216, with ALARM_EVENT 01 and IRQ_ENABLE 7f in cycle 29215

The two levels' mutants and coverage are given in the table below, from
sign-off's ``mutants`` and ``coverage`` in the release run V14, equal
to run V12's, with 30 mutants over all modules and 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all modules
     - Mutants caught, control logic
     - Lines
     - Branches
   * - ``mayfly_tsi`` (release 1.1's RTL and bench)
     - 26 of 30
     - 16 of 20
     - 99.72%
     - 99.48%
   * - ``mayfly_tsi_clear`` (patched RTL and bench)
     - 26 of 30
     - 19 of 20
     - 99.83%
     - 99.61%

The patched bench also ends the run ``idle_bist`` with a sweep of the
``bist_start`` pin across a connection-memory read, at ten offsets from
the read's sixteenth SPI edge, each after a reset. Every read must return
the entry or ``16'hFFFF``, the first offset must be refused and the last
served, and ``STATUS`` must show MBIST running; a scratch change that
returns 0 on the refused read fails it at offset 1. The sweep makes
``idle_bist`` 7% longer (5.80 ms). The new run catches the two group-2
mutants, the SPI capture's acknowledge stuck at 1 and one ``sts_ptr``
mutant that survive on release 1.1. The survivors of the patched level are the gate's test
enable and ``scan_en`` stuck at 0, the SPI reset synchronizer's first
stage stuck at 1, the request synchronizer never reset and the host
request retriggered while pending, for the reasons in the table above.
Three of release 1.1's four branches are left on the patched level:
the first-failure capture of MBIST, which needs a faulty macro that no
pin can cause and the bench may not force inside the design, and the two
saturating arms of the pointer count, which need 65,535 pointer events,
about 340 ms of simulated time at the most events the specification
allows. Branch coverage is therefore 99.61%, below release 1.0's 99.74%.

6. Not checked
==============

The ESF searches that are polled have their multiframe phase set so that
the right alignment is among the first four offered; the reframe time at a
random phase (44 frames) is not measured. A forced LOF is tested with SF
only. The AU-4 is tested with justifications, a repeated NDF and an NDF out
of range, but not with AIS, LOP, an NDF to a new value or a new pointer.
AIS and LOP of a tributary are tested in VT1.5 mode only. After a new
pointer on a path, ``POINTER_COUNT`` is checked as a lower bound, because
words read at the old offsets may pass as tributary NDFs.

ABCD values that change in traffic, loss of signal from missing bytes
(the 256-cycle rule, exercised by release 1.2's run ``alarm_clear``
only), a host access to the connection memory in the cycle in which
MBIST starts (exercised by release 1.2's bench only), a failing MBIST and
the scan shift are not exercised. Test mode is applied only while ``rst_n`` is low. The page rule
is checked in ``drift`` and ``workload`` only, and not on sources whose
pointers move. The duration of MBIST started by ``CONTROL.bist_run`` is
not measured.
