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
       and clear after their NDFs; the clear events of AIS and LOP, with
       ``irq_n`` following ``IRQ_ENABLE``; no register changed by an SPI
       reset and the first transfer after it served
     - DR-6, DR-7, read-complete strobe of DR-11, path LOP
   * - ``idle_bist``
     - no connections, then 64 connections, MBIST by ``bist_start``,
       connections again, MBIST by ``CONTROL.bist_run``; then ten runs,
       each after a reset, in which ``bist_start`` rises 0 to 9 core
       cycles after edge 16 of a connection-memory read
     - idle code on every output until connections are written, after
       reset and after each MBIST; MBIST by pin done 66,565 core cycles
       after the synchronized start; ``bist_done``, ``bist_fail``,
       ``STATUS``, ``BIST_STATUS``, registers kept by MBIST; every read
       of the sweep returns the entry or ``16'hFFFF``, the first is
       refused and the last served, and ``STATUS`` shows MBIST running
     - DR-8, MBIST, host access against an MBIST start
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
   * - ``alarm_clear``
     - TU-12 with plain E1 framing, no CRC-4 or CAS; the line clock held
       for 200 core cycles, then five times for 1,400 cycles ahead of a C1
       byte; AIS on tributaries 16 to 22 and LOP on tributary 23 of group
       2, ended by NDFs in one superframe; LOF of the start cleared by
       framing; reads at a 50 MHz SPI clock at the end
     - a cycle model of ``ALARM_EVENT``, ``IRQ_ENABLE`` and ``irq_n`` from
       the specification, compared with ``irq_n`` in every core cycle and
       with every read of ``ALARM_EVENT`` and ``ALARM``; no LOS after 200
       cycles, LOS raised 257 to 280 cycles after the last line clock edge
       of a long hold; clearing writes one cycle before, in and one cycle
       after both the raise and the clear of LOS; each bit raised and
       cleared with its ``IRQ_ENABLE`` bit on and off; ``TRIB_STATUS`` of
       group 2 read 16 times over during AIS and 8 times during AIS and
       LOP
     - alarm clear events, loss of signal from missing bytes, AIS and LOP
       in group 2
   * - ``false_pointer``
     - VT1.5 with SF, all 2016 DS0s on a random map; one V1/V2 word of
       tributary 42 with an enabled NDF and the value 38 while its pointer
       is 8, then one H1/H2 word of STS-1 0 with an enabled NDF and the
       value 665 while its pointer is 255, the payload left where it was;
       each true word that follows reads as an increment or decrement of
       the false value and of the value that this step gives; meanwhile
       eight equal V1/V2 words with a new value in range and NDF 0101 on
       tributary 33 and 1010 on tributary 50, each ended by an enabled
       NDF, and in the superframe of those NDFs one word with NDF 1000 and
       a new value on tributary 36
     - ``POINTER_COUNT`` unchanged over the three superframes after the
       third true VT1.5 word, through the eight invalid words and over the
       three frames after the third true STS-1 word, so the true pointer
       is active again at its third word; LOP in ``TRIB_STATUS`` of
       tributaries 33 and 50 clear after seven invalid words, set after
       the eighth and clear after the NDF; ``POINTER_COUNT`` 3 one frame
       after the V2 byte of the two NDFs and of NDF 1000, so NDF 1000 is
       taken as enabled; ``PATH_STATUS`` 0; every output carries its
       source again, with no wrong byte, once the tributaries of STS-1 0
       have found their pointers
     - three equal new words taking priority over an increment or
       decrement, the NDF majority rule, sections 3.2, 3.9 and 3.10 of the
       specification
   * - ``short_reset``
     - VT1.5 with SF on 96 outputs; 24 ``rst_n`` pulses of 1 to 8 ns, each
       between two core clock edges, at each of the six core cycles of a
       line byte, with the design's assertions on
     - no assertion fails; ``IDLE_CODE`` at its reset value after every
       pulse; ``ID`` and ``CONTROL`` read correctly; traffic correct after
       the pulses, with no FIFO overflow event
     - ``rst_n`` with no minimum low time (integration notes, section 4.1)

The first seven runs take 42.7 ms of simulated time, against 37.3 ms
before the pointer, alarm and page-rule checks were added. Their wall
time, which sign-off reports as ``rtl_simulation_s`` against a limit of
40 s, follows the load of the machine. At a load average of ten it was
52 s, where the seven runs as they stood before took 42 s. With
``lomf_sticky`` the eight runs took 60 s in the main line's first bench
check of them, on 8 jobs. With the clock gates of release 1.1 the same
runs took 83 to 121 s in all on a loaded machine, since every gated clock
is a clock of its own for Verilator. The nine runs of release 1.3 take
54.3 ms of simulated time, and 106 s of wall time in sign-off's ``bench``
on 2 jobs at a load average of 9 to 13. The run ``alarm_clear`` is
631,200 core cycles (5.41 ms), against a median of 6.27 ms for the other
eight.

Beside the bench, ``make compare-1.0`` runs release 1.0's RTL in lockstep
with the design on every run of the bench and compares every output port
at both edges of the three clocks (run K01). Its reference carries both
alarm changes, the held LOMF bit of release 1.0's ECO and the clear
events of release 1.2. It sees a change of behaviour that the bench's own
checks miss, such as a loss of signal that is no longer raised, and it is
only as broad as the bench's stimulus.

5. Mutants and coverage
=======================

Sign-off draws 30 mutants over all modules and 20 in control logic. Its
bars are 26 of the 30 and 14 of the 20 caught, and 90% of lines and of
branches covered. The figures of each release are given in the table
below. Release 1.3's come from sign-off's ``coverage`` and ``mutants`` in
run V19, with the runs ``false_pointer`` and ``short_reset`` and the
mended pointer interpreters (coverage 2,277 s and mutants 3,180 s of a
whole sign-off on 6 jobs; run V18 gave the same figures), release 1.2's from the level ``mayfly_tsi_clear`` of
patched RTL and bench in run V14, equal to run V12's, and release 1.1's
from commit 4b32b6e and run V11.

.. list-table::
   :header-rows: 1

   * - Release
     - Mutants caught, all modules
     - Mutants caught, control logic
     - Lines
     - Branches
   * - 1.0
     - 26 of 30
     - 19 of 20
     - 99.7%
     - 99.74%
   * - 1.1
     - 26 of 30
     - 16 of 20
     - 99.72% (1,774 of 1,779)
     - 99.48% (764 of 768)
   * - 1.2, patched level
     - 26 of 30
     - 19 of 20
     - 99.83%
     - 99.61%
   * - 1.3
     - 26 of 30
     - 20 of 20
     - 99.83% (1,804 of 1,807)
     - 99.61% (769 of 772)

Release 1.3 is at release 1.2's figures or above them. In its draw three
mutants over all modules and two in control logic were replaced after a
proof that they change no output. The four survivors are given in the
table below with the reason that no run catches them. Release 1.2's
patched level left the same four and, in control logic, the SPI host
request retriggered while pending, which reloads hold registers that do
not change until the handshake is idle. That mutant is not in release
1.3's draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - test enable of a clock gate stuck at 0 (``tsi_ctl`` page-map gate
       of tributary 40), and ``scan_en`` stuck at 0 at its pad
     - Both show only in scan shift, which no bench run enters and in
       which the RTL's chain outputs are tied low. Scan shift is checked by
       the gate-level shift simulation of every chain.
   * - first stage of the SPI reset synchronizer stuck at 1
     - The SPI reset ends one core cycle earlier. The specification leaves
       a transfer within 250 ns of the reset free to be served or ignored.
   * - request synchronizer of the SPI bridge never reset
     - The request level is reset together with the core and is low for
       the whole reset, so the first stage holds 0 before the reset ends.

None of the four can be caught by a run that keeps to the specification,
so no run was added for them. Three lines and three branches are not
covered. The first-failure capture of MBIST (``error & ~fail_seen`` in
``mbist``, three lines and one branch) needs a faulty macro, which no pin
can cause and the bench may not force inside the design. The saturating
arms of ``pointer_count`` and ``pointer_left`` in ``regs`` need 65,535
pointer events, about 340 ms of simulated time at the most events the
specification allows, against 54 ms for all nine runs. These are the
branches that release 1.2's patched level left, and branch coverage stays
below release 1.0's 99.74%.

The run ``alarm_clear`` catches four mutants of release 1.3's control
draw: the load condition and ``vt_valid`` of the AIS flip-flops of group
2, the SPI capture's synchronized acknowledge stuck at 1 and the lane
decode of ``sts_ptr``. The first three survive release 1.1's bench, which
has no run that raises AIS in group 2 or reads at 50 MHz. The run was also
seen to fail without the change. In sign-off's ``bench`` on release 1.2's
patched level with release 1.1's ``rtl/regs.sv`` in place of the changed
one, ``alarm_clear`` fails at the clear of LOS after power-on, and ``spi``
fails too:

.. code-block:: text

   fail run/test=spi: BENCH FAIL, after: [1547271000] ERROR ALARM_EVENT.AIS not set by the end of AIS (0002)
   fail run/test=alarm_clear: BENCH FAIL, after: [250498000] ERROR irq_n 1 in cycle 29216, with ALARM_EVENT 01 and IRQ_ENABLE 7f in cycle 29215

The run ``false_pointer`` catches two control-logic mutants of
``vt_ptr`` that no other run catches. With ``ndf_normal`` stuck at 1 in
the rule of three equal words, words with NDF 0101 or 1010 are accepted as
a new pointer at the third. With the term of NDF bits 1 to 3 stuck at 0 in
the enabled-NDF vote, NDF 1000 is not taken as enabled, and its value is
accepted only as the third of three normal words. On scratch copies of
``vt_ptr`` with each change made by hand the run failed as below, and it
passes on the design:

.. code-block:: text

   ndf_normal stuck at 1 in rule_new:
   [6018076000] ERROR POINTER_COUNT over the three superframes after the third true VT1.5 pointer word, with NDF 0101 and 1010 words: register 0015 expected 0000 got 0002
   [7518067000] ERROR POINTER_COUNT after eight equal words with NDF 0101 and 1010: register 0015 expected 0000 got 0002
   [7522267000] ERROR TRIB_STATUS 33 after eight words with an invalid NDF: AIS and LOP 00, expected 01 (0008)
   bits[1] & bits[2] & bits[3] stuck at 0 in ndf_enabled:
   [8018063000] ERROR POINTER_COUNT after two enabled NDFs and one NDF 1000: register 0015 expected 0003 got 0002

With these cases sign-off's ``mutants`` gives 26 of 30 caught over all
modules and 20 of 20 in control logic (1,535 s on 8 jobs), both mutants of
``vt_ptr`` caught by ``false_pointer``. The added cases make the run 11.29
ms of simulated time, against 9.29 ms before.

The sweep of ``bist_start`` at the end of ``idle_bist`` fails at offset 1
on a scratch change that returns 0 on the refused connection read, and
makes the run 7% longer (5.80 ms).

5.1 Read select
---------------

The host read takes a one-hot select registered with ``host_addr``
(specification, section 8.4). The assertion ``a_read_select`` in ``regs``
requires ``read_select``, ``read_trib_row`` and ``read_trib_column`` to
equal the decode of ``host_addr`` at every core edge out of reset. The
bench is built with assertions, so it is checked in every run of the
bench and of the lockstep comparison, but not in the mutants, which
sign-off reads without assertions. Every host access loads the select.
The runs that exercise it most are ``tu12`` and ``drift``, which read
``TRIB_STATUS`` of all 84 tributaries, ``alarm_clear``, which reads group 2
25 times over and reads at 50 MHz, and every run that writes a
connection map, since an access to the ``CONNECTION`` window loads
``host_addr`` without using the select. On a scratch copy of ``regs``
whose select was not loaded for ``CONNECTION`` accesses, the run ``spi``
stopped at the assertion:

.. code-block:: text

   [44881000] %Error: regs.sv:419: Assertion failed in mayfly_tb.dut.u_core.u_regs.a_read_select: 'assert' failed.

The tributary read's in-use term (a tributary above the 63rd reads as
0 in TU-12 mode) is registered with the select, from the address being
loaded and the ``CONTROL`` copy's TU-12 bit. ``CONTROL`` is written by
an earlier request, so it is settled at that edge; the assertion
``a_read_trib_in_use`` requires the term to equal that of ``host_addr``
under the present ``CONTROL`` at every read's sample. On a scratch copy
whose term ignores ``CONTROL`` (tributaries always in use), sign-off's
``bench`` failed the run ``tu12``:

.. code-block:: text

   fail run/test=tu12: %Error: regs.sv:451: Assertion failed in mayfly_tb.dut.u_core.u_regs.a_read_trib_in_use: 'assert' failed.

That the read keeps its sample cycle is shown by ``make compare-1.0``,
whose reference samples every register read from a decode of
``host_addr``. On release 1.3's RTL all nine runs pass it, every output
port equal to the reference's at both edges of the three clocks.

6. Not checked
==============

The ESF searches that are polled have their multiframe phase set so that
the right alignment is among the first four offered; the reframe time at a
random phase (44 frames) is not measured. A forced LOF is tested with SF
only. The AU-4 is tested with justifications, a repeated NDF and an NDF out
of range, but not with AIS, LOP, an NDF to a new value or a new pointer.
AIS and LOP of a tributary are tested in VT1.5 mode, and in TU-12 mode
on group 2 alone (``alarm_clear``). After a new
pointer on a path, ``POINTER_COUNT`` is checked as a lower bound, because
words read at the old offsets may pass as tributary NDFs. A false NDF
is sent on an STS-1 and a VT1.5 pointer, and not on the AU-4 or a TU-12
pointer.

ABCD values that change in traffic, a failing MBIST and the scan shift
are not exercised. Loss of signal from missing bytes (the 256-cycle rule)
is exercised by the run ``alarm_clear`` alone, in TU-12 mode. Test mode is
applied only while ``rst_n`` is low. The page rule
is checked in ``drift`` and ``workload`` only, and not on sources whose
pointers move. The duration of MBIST started by ``CONTROL.bist_run`` is
not measured.
