==========================================
MAYFLY-TSI Design Review
==========================================

1. Findings
===========

The plan was reviewed against the requirements before design work began,
and again before each release that changed it. Each finding below has its
failing case, its severity, the fix or the reason for none, the test or
run that covers it and that test's result. A row stays open until its test
exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - The word-0 write register loads when word 1 is captured, so a new
       word 0 that used word 1 would write the previous slot's word 1.
     - serious
     - New word ``k`` depends on old words 0 to ``k`` only. The VT pointer
       sees word 0 alone.
     - bench run ``vt15`` (adjacent tributaries with different pointers, increments, decrements, NDF); slot-order and word-0 assertions in ``frm_bank``
     - pass
   * - DR-2
     - A 200 um spare grid gave 1.5 to 1.7% of the cell area and left cells
       up to 260 um from a group.
     - serious
     - 140 um grid, points moved out of macros and channels within their
       square.
     - floorplan check in CI (share and worst distance)
     - pass, 5.40% and 145.5 um with a tie cell for each spare cell
       (run C01)
   * - DR-3
     - The 16 mA output pad's 2.1 pF limit is below the 10 pF board load.
     - serious
     - Each output pad's outside pin is listed as a macro pin held to its
       tables' range.
     - ``signoff run --only timing``, electrical and output budgets
     - pass, pads within their tables and no pin over its slew or
       capacitance limit on either level (run C01)
   * - DR-4
     - A macro ring did not fit its corners, and pins faced a neighbour.
     - serious
     - Three unrotated rows with every pin edge facing a logic band, 40 um
       channels with the halos inside.
     - floorplan check in CI, ``check_placement``, layout picture
     - pass (CI, run B03)
   * - DR-5
     - SRAM input hold of 0.97 to 1.2 ns at the slow corner was understated.
     - minor
     - Macros clocked about 0.7 ns ahead, delay cells for the rest, BIST
       port tied off.
     - hold at slow and fast after the clock tree; SRAM clock lead check
     - pass, hold met at every SRAM input in every mode, worst +0.053 ns
       at fast, with every macro 0.63 to 0.81 ns ahead (run C01)
   * - DR-6
     - ``spi_sclk`` is idle while ``spi_cs_n`` is high, so a reset or an
       aborted transfer needs edges that never come.
     - serious
     - ``spi_cs_n`` high clears the shifter asynchronously. The SPI reset
       is released only while ``spi_cs_n`` is high.
     - bench run ``spi``
     - pass
   * - DR-7
     - A reset of one side of a FIFO drops a Gray pointer by two bits at
       once, and an SPI reset flips the request toggle.
     - serious
     - FIFOs reset as a unit with the writer waiting for the reader. Four
       phase SPI handshake.
     - bench runs ``resets`` and ``spi``
     - pass
   * - DR-8
     - The first slot after reset reads unknown context words, and the
       connection memory holds random connections.
     - serious
     - Hardware initializer after reset, while the ingress drops bytes and
       SPI returns a busy status.
     - four-state reset simulation, bench run ``idle_bist``, gate simulation from all ones
     - pass
   * - DR-9
     - DS0 1 of each VT1.5 ran one frame ahead of the other 23.
     - minor
     - The page flips when the first DS0 of a frame is accepted, and that
       DS0 goes into the new page.
     - bench run ``vt15`` with a counting payload on two channels
     - pass
   * - DR-10
     - Pad positions were left free, against a kept pinout.
     - serious
     - Pad order fixed per side in the pinout.
     - floorplan check in CI against the pinout
     - pass
   * - DR-11
     - A sticky alarm cleared by the request is lost when the read is
       aborted.
     - minor
     - A read-complete strobe after the last data bit is in the RTL before
       freeze.
     - bench run ``spi`` (aborted read, event during a read); bench
       run ``lomf_sticky`` (reads aborted after 30 and 39 clocks, then a
       full read that returns 1)
     - pass (run E01)
   * - R2-1
     - Clock drift alone moves an egress read across its source's page flip
       from frame to frame, losing one frame and repeating another.
     - serious
     - The page of an egress read is chosen from byte positions, not from
       the time of the read.
     - bench run ``drift`` (300 ppm both ways, reads at the flip)
     - pass
   * - R2-2
     - The sticky alarm of the ECO erases an event that arrives while its
       register is being read.
     - serious
     - Clear-on-read clears only what the read returned. Events after the
       capture are kept.
     - bench run ``spi``; bench run ``lomf_sticky`` (a read captured
       as 0 while an alarm comes and goes)
     - pass (run E01)
   * - R2-3
     - A failed tributary keeps sending its last frame as valid data.
     - serious
     - A valid flag per tributary, cleared on LOP or AIS and set after one
       whole new frame.
     - bench run ``vt15`` (AIS and LOP on two tributaries)
     - pass
   * - R2-4
     - After a register-started MBIST every output is connected to channel
       0.
     - serious
     - The full initializer, connection memory included, runs after every
       MBIST and every core reset.
     - bench run ``idle_bist``
     - pass
   * - R2-5
     - The read-complete strobe has no load before freeze and is removed by
       synthesis.
     - serious
     - The strobe clears the event bits and counters of its register before
       freeze.
     - release 1.0: ``scripts/check_strobe_net.py`` in CI on the
       synthesized netlist; from release 1.1 the held LOMF bit loads the
       strobe in the RTL, and bench run ``lomf_sticky`` clears it by the
       strobe
     - pass (run C01 for 1.0; main-line bench for 1.1)
   * - R11-1
     - Gating the MBIST controller stops the initializer: after ``rst_n``
       the run flag is 0, the initializer's address never reaches 511,
       ``init_busy`` never clears, and the chip drops every byte and reads
       all ones.
     - serious
     - The MBIST controller and initializer are not gated.
     - bench runs ``resets`` and ``idle_bist``; four-state reset
       simulation on release 1.1's netlist
     - pass: bench runs (commit 4b32b6e); four-state reset simulation on
       the synthesized netlist with its 180 gates, MBIST simulation on
       the final netlist (runs G01 and V11)
   * - R11-2
     - A drive-1 gate cannot drive its flops within the 150 ps clock-pin
       slew, and a buffer after each gate moves the gated registers about
       0.26 ns later than the rest.
     - serious
     - Each gate drives one buffer level, at most eight flops a buffer
       within 60 um; a gate with more than four buffers or buffers over
       80 um apart is cloned; the gates are fed from a tree of their own
       that leaves the pad's net ahead of the register tree's delay cell,
       delayed until the gated mean meets the ungated one. On the
       extracted layout the ECO sizes the gates' tree until the means
       meet, then each buffer that feeds gates towards the clock's mean.
       The clock check reports gated and ungated registers apart.
     - ``scripts/check_clocks.tcl`` after the tree and on the routed
       layout; gating slack at slow and fast in sign-off
     - pass: every core register within 0.272 ns of the clock's mean at
       slow (gated 2.016 to 2.498 ns, ungated 2.067 to 2.464 ns), no
       clock pin over 0.113 ns at typical, gate clock pins included;
       gating setup and hold met in every mode in sign-off's ``slack``
       (run V11). Run G01 failed with 0.516 ns and four gate clock pins
       over 0.150 ns, and run G02 showed that matching the means alone
       left 0.310 ns.
   * - R11-3
     - The SRAM lead is measured against a mean of all registers that
       gating moves, so the macros' own port registers could see 0.44 ns
       while the check reports 0.70 ns.
     - serious
     - The lead is aimed and checked per macro against the mean of the
       macro's own input and output registers, which are never gated.
     - ``scripts/check_clocks.tcl`` (lead per macro, fails outside 0.5 to
       0.9 ns or on a gated port register); SRAM input hold at fast in
       sign-off
     - pass: 0.556 to 0.774 ns at slow for every macro on the routed
       layout, no port register gated; SRAM address inputs are the worst
       hold endpoints at fast and slow, met with +0.046 and +0.069 ns in
       the flow's report and passing in sign-off's ``slack`` (run V11)
   * - R11-4
     - A gated ``sts_ptr`` would freeze its slot timer and idle counter,
       which load without bytes; the ingress would stop and loss of
       signal would not be raised, and the bench would not notice the
       second.
     - serious
     - Only per-path state and the registers that load at a pop are
       gated; the timer, idle and C1-gap counters and loss-of-signal flag
       are not. A lockstep comparison with release 1.0 and the alarm
       change runs on every bench run.
     - ``make compare-1.0`` (runs K01 and V11)
     - pass on the gated RTL, 8 of 8 runs (run V11); fails on a scratch
       gate of the idle counter and of the slot timer (run K01)
   * - R12-1
     - Routed again to reach two new loads, an alarm state net ran a
       Metal4 antenna ratio of 481 against 200 in release 1.0, its jumper
       step found no detailed route to act on, and a rerouted pad net once
       ended 350 um short of its pad with no violation reported.
     - serious
     - The change taps each state through the inverter that already
       feeds the replaced cell, with a spare inverter for the true copy,
       so only short nets beside the alarm registers are routed again.
       ``flow/eco_metal.tcl`` stops on an edited net that reaches a pad or
       port, routes the edited nets on Metal2 to Metal4, mends antennas
       with jumpers alone after the detailed route, and stops on any
       antenna left and on any net in parts after extraction.
       ``flow/eco_wires.py`` stops on an edited wire above Metal4.
     - the ECO's own stops; sign-off's ``antenna``, ``routing``, ``lvs``
       and ``parasitics`` on the level ``mayfly_tsi_clear``
     - met in run V14: the 36 edited nets are routed on Metal1 to Metal4
       (2,348 um, Metal1 for pin access only), none on a pad or port, no
       antenna violation, so no jumper was needed, and the edited and
       released nets with loads whole after extraction; ``eco_wires.py``
       fails on a net moved above its top layer and on a net missing from
       the DEF. Runs V12 and V13 (earlier flows) let the router's repair
       reroute pieces of 17 and 16 nets outside the edit, the core
       clock's pad net among them in V12. The flow now routes the edited
       nets with every other net held as special wiring
       (``flow/eco_route_held.py``) and releases only the nets that lie
       over a pin that the change connects, never a pad or port net;
       ``check_eco_nets.py`` fails on any other changed net, and fails on
       the layouts of runs V12 and V13. In run V14 no pad or port net
       changed, and six released nets changed in part (run E08, section
       1, gives the cause)
   * - R12-2
     - Global routing's database differs in bytes between builds, so a
       gate on every stage database would stop every clean build before
       the change.
     - serious
     - The gate compares the base's ``eco.odb`` and merged GDS alone with
       their full SHA-256 sums from run V11's build
       (``flow/release_1_1.sha256``), before the change starts.
     - ``make eco-clear-base``, inside ``make signoff``
     - pass on the base of run E04 and on the rebuilt base of run V12
       (both sums equal); stops with ``eco_merged.gds: FAILED`` and "the
       base is not release 1.1's recorded layout" on a merged GDS with
       one byte appended (run E04)
   * - R12-3
     - With the change in the main line's RTL, ``make signoff`` would
       build new base layers and describe that chip, not the ECO's, in
       its checks, simulations and hand-off.
     - serious
     - The main line's sources stay release 1.1's. The change is
       ``eco/alarm_clear.patch``, applied to a copy with its own
       synthesis and the level ``mayfly_tsi_clear``, and the project's
       checks, simulations and hand-off run on the ECO's database and
       netlist.
     - ``make signoff`` (both levels); scan shift, reset and MBIST
       simulations on ``clear_sim.v``
     - pass in runs E04 and V12: scan shift, four-state reset and MBIST
       pass on the ECO's netlist, and the hand-off views are built from
       the ECO's database with the pinout equal to the committed one;
       both levels pass their whole sign-off and the release bars in
       run V12
   * - R12-4
     - Taking the spares nearest the alarm flops empties groups of a
       kind, while the floorplan check counts every spare on the placed
       database and would still report release 1.1's share and reach.
     - serious
     - At most one cell of each kind from a group (``eco_take_spare``
       stops otherwise), and ``scripts/check_spares.tcl`` judges the
       unused spares on the ECO's database, a spare counting as unused
       only while its inputs are on its own tie net and its output is
       open.
     - ``make check-spares`` on the ECO's database
     - pass in runs E04 and V12: 972 of 984 spares unused, 4.91% of cell area,
       every cell within 147.9 um of a group that still holds an unused
       spare of each kind; fails at 212.2 um for MUX2 when both MUX2 of
       the two groups nearest the alarm flops are used
   * - R12-5
     - Raising and clearing LOF needs a reframe, and every bench run goes
       through coverage, every mutant and the lockstep comparison, so an
       unbudgeted run adds an eighth to each job, with CI at 19.1
       minutes.
     - serious
     - The run ``alarm_clear`` is budgeted at about the length of an
       existing run, and CI runs the patched level's bench beside the
       main one, with no check dropped.
     - CI's own time, given in the README
     - pass: ``alarm_clear`` is 5.41 ms of simulated time against a
       median of 6.27 ms; ``.ci/run`` in a fresh clone passed in 20.7
       minutes beside an 8-job sign-off run, every check of release 1.1's
       CI kept. CI's own time on the landing is still to be read
   * - R13-1
     - The clock-span target read release 1.0's 0.246 ns as a span. It is
       the largest distance from the mean: the registers span 0.472 ns
       (1.0) and 0.482 ns (1.1) at slow, the ungated ones alone 0.398 ns,
       so a tree change above the gates could not reach 0.30 ns, while
       the clock check, which limits the distance from the mean, would
       have passed up to 0.60 ns.
     - serious
     - The clock tree stays as in release 1.1, the baselines are given as
       span and as distance from the mean, and no clock target is added.
     - ``scripts/check_clocks.tcl`` and sign-off's ``clocks`` with their
       existing limits on the release database
     - run V15: every core register within 0.219 ns of the
       mean at slow (limit 0.30 ns), arrivals 2.573 to 2.998 ns (a span
       of 0.425 ns), clock-pin slew 0.107 ns worst at typical, SRAM
       leads 0.639 to 0.844 ns; the whole tree arrived about 0.5 ns later
       than in release 1.1, traced to the clock-tree stage's balance,
       which now leaves a gate tree trailing by under 0.15 ns as it is.
       Run V16: arrivals 2.146 to 2.814 ns (mean 2.437 ns), one gated
       register 0.377 ns from the mean and two SRAM leads of 0.487 and
       0.475 ns, so the clock check fails; listed open with its traced
       cause (the gate tree's level-1 net from the root at the core's
       north edge). Run V18, with the gate tree's top buffer and its lead
       at the clock-tree stage: every core register within 0.253 ns of
       the mean, arrivals 1.969 to 2.443 ns, SRAM leads 0.590 to 0.835
       ns, clock check passed
   * - R13-2
     - Blockages made when the spares are placed go stale: the spares are
       PLACED, and the clock-tree stage legalizes and mirrors cells, so a
       spare can move or flip under its blockage, leaving its output open
       to the base router and a buffer placed under the stale blockage
       without pin access.
     - serious
     - The spares are FIRM once legalized, and the blockages are made
       from their final places before global routing. They are Metal2
       boxes over each output's pin shapes, from which the router keeps
       one Metal2 spacing, clear of the cell's own inputs. A Via1
       blockage and boxes widened by the spacing, as first drawn, kept
       the spares' tie nets from their input pins (756 cut-spacing and
       64 metal-spacing markers after five routing passes of run D1), so
       both were dropped; the release test and the access check measure
       the spacing from the pin's shapes, nearest points apart.
     - the project's spare-access check on the final database, which
       must fail on release 1.1's database; the ECO rehearsal
     - run V15: the access check passes on the final database
       (1,272 outputs free, 1,272 tie nets whole) and fails on release
       1.1's (348 outputs under 369 nets); all 2,544 group members are
       FIRM at their recorded places; the rehearsal releases no net (12
       on release 1.1's layout)
   * - R13-3
     - A two-cycle host read would move the read's sample cycle: a counter
       or alarm value would differ from release 1.0's in that cycle, a
       counter clear would subtract it, and an event raised between
       capture and arming would be reported twice.
     - serious
     - The sample cycle stays. The read multiplexer takes a one-hot select
       decoded from the bridge's held address and registered at the edge
       that loads ``host_addr``, under the same synchronized request.
     - ``make compare-1.0`` on every bench run; assertion
       ``a_read_select`` in every bench run; the endpoint report of the
       release layout
     - lockstep comparison with release 1.0 passes on 9 of 9 runs, and
       every bench run passes with ``a_read_select``, which fails in the
       run ``spi`` on a scratch copy whose select is not loaded for
       connection accesses; in run V15's endpoint report the host read
       was still third among the ten worst at slow (+0.805 ns); with the
       tributary read's in-use term registered too (assertion
       ``a_read_trib_in_use``, which fails the run ``tu12`` on a scratch
       copy whose term ignores ``CONTROL``), run V16's ten worst hold no
       host read path, the worst +0.481 ns from the framer bank into the
       framer context memory
   * - R13-4
     - The reach to spares was measured with every spare unused. A group
       holds two cells of each kind, and in release 1.2 taking the other
       NAND2 of ``spare_07_07`` would have left a cell 150.7 um from an
       unused NAND2.
     - serious
     - On the base, every cell must lie within 150 um of the farther of
       the two cells of each kind in some group.
     - ``make check-spares`` on the release database
     - run V15: every cell within 135.0 um of the farthest spare
       of some group (release 1.1's layout: 164.9 um)
   * - R13-5
     - The ECO rehearsal ran only if it fitted the release run's time,
       although its steps took about five minutes in run V14, and a check
       that does not run counts as failed.
     - serious
     - The rehearsal runs in every release build after the base sums are
       written and against them, and fails the release if it fails.
     - the release run's record
     - run V15: the rehearsal ran after the base sums were
       written, checked them, and passed. Run V16: it ran and failed
       (one short between two edited nets at an untaken spare's inputs),
       and failed the release; with the flow of commit c382c7e the same
       rehearsal on V16's base passed. Run V18: it ran after the sums and
       failed (one Metal2 spacing violation between an edited net and a
       held base wire beside an untaken spare's input), and failed the
       release
   * - R13-6
     - A consistent new pointer value that read as an increment or
       decrement of the active pointer never counted toward the three
       equal words, so after one false enabled NDF (a line error, or
       payload bytes taken as H1 and H2 before the first ingress C1) a
       path could stay on the false pointer, in LOP for most tributaries
       and with wrong bytes sent as valid for others.
     - serious
     - Every in-range word with normal NDF other than the active pointer
       counts as a new value, and the third equal one is accepted ahead
       of the justification, in the STS-1/AU-4 and VT/TU interpreters
       (ITU-T G.707, section 8.1.7, rule 2).
     - bench run ``false_pointer`` (fails on the old RTL); the lockstep
       reference takes the same rule
     - pass: ``false_pointer`` passes, and on the old RTL reports
       ``POINTER_COUNT`` events after the third true word and bytes that
       match no source; the NDF majority cases added to it kill the two
       control-logic mutants that survived the change
   * - R13-7
     - The framer bank's slot-order assertions and the egress request
       spacing assertion compared samples up to five cycles old, which
       after a legal ``rst_n`` pulse shorter than one core cycle came from
       before the reset, so they failed in legal operation.
     - serious
     - Each such assertion waits until ``rst_n`` has been high at the
       five edges it looks back over; the synthesized design is unchanged.
     - bench run ``short_reset`` (fails on the old RTL), 24 pulses of 1 to
       8 ns in traffic with the assertions on
     - pass: ``short_reset`` passes, and stopped at ``frm_bank.sv:260`` on
       the old RTL; a slot-order fault made by hand still fires the
       guarded assertion in ``vt15``
   * - R13-8
     - The flow placed its own Activ, GatPoly, Metal2 and Metal3 fill and
       ran the kit's fill without its front end, although the
       requirements take the fill from the PDK.
     - serious
     - The merged GDS takes the kit's three fill macros, the metal one
       with its Metal2 and Metal3 distance set to 0.6 um through the
       option its dialog offers.
     - sign-off ``drc`` on the kit-filled GDS
     - run D3: at the kit's batch distances, five 800 um windows failed
       M2Fil.h and M3Fil.h (21.3 to 24.5%), every other rule passed. Run
       V18, at 0.6 um: ``drc`` 3 of 3 passed in its whole sign-off
   * - R13-9
     - The core ring's VDD and VSS rings, 10 um wide, ran 3.0 um apart on
       TopMetal2 along the whole south and north sides, under the kit's
       recommended TM2.bR (5.0 um beside a line wider than 5.0 um over a
       parallel run of more than 50 um), since release 1.0. The
       sign-off's ``drc`` runs the kit's statement of TM2.bR, whose
       separation check is shielded and gives no marker for two wide
       lines side by side.
     - serious
     - The rings stand 5.0 um apart on both top metals; the inner ring
       keeps its 6 um from the core. ``scripts/check_tm2_wide_space.py``
       measures TM2.bR on the signed-off GDS with shielding off, with
       the kit's rule values.
     - ``make check-tm2-space`` on the signed-off GDS; its self-test of
       seven small layouts in CI
     - run V19: 0 markers on 206 TopMetal2 polygons. On the power grid
       stage of the 3.0 um ring (releases 1.0, 1.2 and run V18's commit,
       the same TopMetal2 box for box): 2 markers, 3.000 um, at
       (1095.84, 345.38) and (1095.84, 1847.02), FAIL. Those released
       layouts keep the miss (README, known issues)
