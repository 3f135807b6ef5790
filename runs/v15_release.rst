==================================================
V15 Release 1.3 run
==================================================

Run V15 builds release 1.3 from committed files alone, with one ``make
signoff`` in a fresh clone of commit 64f7d42 whose ``build/`` is a link
to an empty folder, at the flow's pinned thread counts (8 for the base
layout, 6 for the rehearsal, 6 jobs for the sign-off). It builds the new
base layout, writes its sums, runs the ECO rehearsal against them, runs
the project's checks and the gate-level simulations on the final
database and netlist, the scan-shift power, the lockstep comparison with
release 1.0 and the whole sign-off with ``--record`` and then with the
release bars, and the hand-off.

The whole sign-off fails on one item of ``slack``:

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 2713 s
           fail output_setup/shift/slow_1p08V_125C: -0.037701 ns (at least 0), u_core.u_spi_if.spi_miso$_DFF_NP0_/Q to spi_miso; 1 of 20 endpoints miss, by 0.0377 ns in all

Lock, design, size, structure, antenna, equiv, placement, crossings
(27 of 27), grid, lvs (23 of 23), routing, parasitics, electrical,
corners, constrained, clocks, exceptions and sdc passed. DRC, power, IR,
the function checks and the record were still running when this record
was written; the machine's session then ended, which stopped the run
before they reported (the sign-off log's last line is sdc's, at 2954 s),
so their results do not exist. The release bars do not run after a
failed recorded sign-off. Everything before the sign-off in ``make signoff`` had passed:

.. code-block:: text

   eco-rehearsal: PASS
   check_floorplan: all checks passed on build/mayfly_tsi/7_place.odb
   check_spares: ok, 0 spares used, on build/mayfly_tsi/eco.odb
   check_spare_access: PASS, 1272 unused spare outputs free, 1272 tie nets whole, on build/mayfly_tsi/eco.odb
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories

1. How it ran
=============

- The clone was made at commit 64f7d42; ``make signoff`` started at
  05:56:25 UTC on 2026-12-23 and was the only ``make`` call in the clone.
  ``signoff/pending`` was empty, so the release bars ran after the
  recorded sign-off. Two earlier starts of the same run, at commits
  0eef9b2 and 8ae7776, were stopped in their first minutes, once the
  access check's window and the host read's ``CONTROL`` copy had been
  mended (run D1); they left nothing behind, and V15's folder was new.
- It shared the machine (15 cores, 47 GB) with development build D1 until
  06:57 and with a CI run until 06:40, at a load of up to 25, so its
  stage times are longer than they would be alone.
- Stage times of the base layout, in seconds, from the flow's own
  timers: floorplan 6, scan insertion 1, power grid 14, global placement
  191, spares 5, detailed placement 47, clock tree 982, shift hold 49,
  SRAM slew 40, global route 989, detailed route 1,779, finish 52, ECO
  rounds 1,415, 689 and 671 with extractions of 37 and 43, GDS merge 10,
  Activ and GatPoly fill 87, metal fill 253. The GDS was written at
  08:00:56.

2. Base and sums
================

.. code-block:: text

   463873ee371b58f12804071d649a1699d44ae340f41a9c60fd2ec1c3f76679d5  build/mayfly_tsi/eco.odb
   a2cfc073e533fb4a819dd8bbe9a9c528fe2d6d7f0ac0746ad6f1e1d217cfd0bb  build/mayfly_tsi/eco_merged.gds

``make base-sums`` wrote them to ``build/mayfly_tsi/base.sha256`` once the
GDS was built; they are the base of the next metal change. Global
routing's database is not among them, since its bytes differ between
builds although its DEF, guides and access points and every later stage
repeat (runs G02 and V11); the cause was not looked for again in this
release. MD5 of the stage databases, for comparison with later builds:
``synth.v`` fd3c5d5a, ``7b_stitch.odb`` 571c9961, ``8_cts.odb``
bfb07cc8, ``9_grt.odb`` 74972829, ``10_route.odb`` ef20af19,
``final.odb`` 02fd0ff2, ``eco1.odb`` ec627c45, ``eco2.odb`` e8835a56,
``eco.odb`` 580b5d03, ``eco.gds`` b72bf57b.

3. Spares and their blockages
=============================

.. code-block:: text

   Spare groups: 106, 29618 um2
   Spare group members FIRM at their legalized places: 2544
   Spare output blockages: 1272 outputs, 5724 boxes on Metal2

The merged GDS holds no blockage: its top cell has shapes on the same
drawing layers as release 1.1's, and none of 200 blockage boxes read
from ``eco.odb`` is among its Metal2 shapes.

4. ECO rehearsal
================

``make eco-rehearsal`` checked the base against the sums and ran
``eco/rehearsal.tcl`` on ``flow/eco_metal.tcl`` in ``build/eco_rehearsal``
(206 s for the change, its routing and extraction). All 106 groups held
every spare unused; the eight chosen:

.. code-block:: text

   Group spare_00_01 at   421.28   545.89 um: nearest unused group to the south-west core corner (360.00 362.88 um), 193.0 um away
   Group spare_11_00 at  1770.08   424.94 um: nearest unused group to the south-east core corner (1831.68 362.88 um), 87.4 um away
   Group spare_00_11 at   421.28  1770.62 um: nearest unused group to the north-west core corner (360.00 1829.52 um), 85.0 um away
   Group spare_11_10 at  1770.08  1645.87 um: nearest unused group to the north-east core corner (1831.68 1829.52 um), 193.7 um away
   Group spare_01_05 at   535.96  1039.18 um: nearest unused group to the middle of the spine's west end (562.24 1096.20 um), 62.8 um away
   Group spare_10_05 at  1655.76  1036.98 um: nearest unused group to the middle of the spine's east end (1629.44 1096.20 um), 64.8 um away
   Group spare_06_04 at  1157.60   870.98 um: nearest unused group to the middle of the spine's south side (1095.84 899.86 um), 68.2 um away
   Group spare_06_07 at  1155.28  1321.42 um: nearest unused group to the middle of the spine's north side (1095.84 1292.54 um), 66.1 um away

In each, cell 0 of every kind drives an input of cell 1 of its kind, the
input farthest from cell 1's own output, for example:

.. code-block:: text

   Net eco_rehearsal_spare_00_01_nand     spare_00_01_nand0/Y to spare_00_01_nand1/B, off spare_00_01_tie1_lo
   Net eco_rehearsal_spare_00_01_mux      spare_00_01_mux0/X to spare_00_01_mux1/S, off spare_00_01_tie9_lo
   Net eco_rehearsal_spare_00_01_flop     spare_00_01_flop0/Q to spare_00_01_flop1/D, off spare_00_01_tie11_lo

.. code-block:: text

   Spare output blockages lifted: 216 over 48 new pins; new pins without a blockage: 0
   Nets held as special wiring: 26982, with 394850 shapes; new pins 144; released 0
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Cells unchanged: 121620
   Rerouted nets whole: 88 with loads, no partial parasitics
   eco_wires: 96 nets, 1222.0 um of wire
   eco_wires: PASS, every edited net on Metal1 to Metal4
   check_eco_nets: PASS, 27080 nets compared, 96 edited, 0 released over new pins (0 clock), every other net unchanged
   eco-rehearsal: 0 nets released over new pins, 0 new pins without a blockage
   BASE XOR PASS: 20 base layers equal
   eco-rehearsal: PASS

"new pins 144" counts the 48 pins' shapes. The 96 edited nets are the 48
new nets and the 48 tie nets that the loads' inputs left; eight of those
keep one pin and need no wire. The router took six passes (43, 17, 13,
1, 1, 0 markers). The rehearsal's database and GDS are not shipped.

The same rehearsal was seen to fail. On release 1.1's layout (its sums
equal to 1.1's recorded ones), which has no blockages:

.. code-block:: text

   eco-rehearsal: 12 nets released over new pins, 48 new pins without a blockage

with a clock-tree net (``clkbuf_gates_l1_2_net``) among the 12 and 8
markers left by the router, so the change step itself failed. On run
D1's routed layout before its repair rounds it also failed, with no net
released and no pin unblocked, but 2 Metal2 spacing markers left
between a taken spare's tie net, which the release test exempts as the
pin's own cell's, and the edited net at the abutting load's input. The
sums check stopped the rehearsal on a merged GDS with one byte appended.
These runs were made in scratch folders with the committed flow.

5. Project checks
=================

Each ran inside ``make signoff``, all but the floorplan check on the
final database ``build/mayfly_tsi/eco.odb`` or its netlist:

.. code-block:: text

   check_floorplan: all checks passed on build/mayfly_tsi/7_place.odb
   ok    utilization 52.9% (cells 411317 um2, macros 730073 um2, core 2158425 um2), target 53.0 +- 2.0
   ok    spares: 106 groups of every kind, 29618 um2, 7.20% of cell area (at least 2.0%), farthest cell 134.0 um from the farthest spare of its best group (at most 150 um, place9400, spare_08_08)
   ok    utilization 57.0%, at most 70.0%
   ok    decap in 70.7% of the empty row sites, at least 60.0% required
   clk_core  all      slow     3532    2.792    2.573    2.998    0.425    0.219
   clk_core  ungated  slow     1440    2.802    2.598    2.994    0.395    0.201
   clk_core  gated    slow     2092    2.785    2.573    2.998    0.425    0.219
   Clock-pin slew at typical: 4502 pins, worst 0.107 ns at u_core.u_dm_a3.rdata[0]$_DFF_PN0_/CLK, 0 over 0.150 ns
   ok    clock checks
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   ok    spares placed: 2544 group members FIRM at their recorded place and orientation
   ok    spares reach: 106 of 106 groups hold every kind, farthest cell 135.0 um from the farthest unused spare of its best group (_31702_, spare_03_01), at most 150 um
   ok    spares: 1272 of 1272 unused, 29618 um2 with their tie cells, 6.30% of cell area 470283 um2 (at least 2.0%)
   check_spares: ok, 0 spares used, on build/mayfly_tsi/eco.odb
   ok    windows: 1272 unused spare outputs hold no other net's Metal2 closer than one Metal2 spacing
   note  blockages on Metal2: 5724 over 1272 of 1272 spare outputs, 0 unused outputs without one
   ok    tie nets: 1272 with loads whole, 0 tie cells without loads
   check_spare_access: PASS, 1272 unused spare outputs free, 1272 tie nets whole, on build/mayfly_tsi/eco.odb
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories
   MBIST SIM PASS, stuck cell, failure expected
   shift power: 31.763 mW at typical, 25.0 MHz (clock 4.593, sequential 8.180, combinational 2.538, macro 4.625, pad 11.827 mW), 100.00% of 27070 nets annotate

The per-kind reach lines give 125.7 to 131.4 um. The SRAM clock leads
over each macro's own registers are 0.639 to 0.844 ns at slow.

6. Clock tree
=============

The core registers' arrivals at slow, beside the earlier releases:

.. list-table::
   :header-rows: 1

   * - Release
     - Earliest (ns)
     - Latest (ns)
     - Span (ns)
     - Largest distance from the mean (ns)
   * - 1.0, run C01
     - 2.016
     - 2.488
     - 0.472
     - 0.246
   * - 1.1 and 1.2, runs V11 and V14
     - 2.016
     - 2.498
     - 0.482
     - 0.272
   * - 1.3, this run
     - 2.573
     - 2.998
     - 0.425
     - 0.219

The span and the distance from the mean are smaller, but the whole tree
arrives about 0.5 ns later than in 1.1 (mean 2.792 ns against 2.288 ns).
The tree starts with a delay stage from the clock pad in every release;
in this run its first cell is ``clkdly_core_regs11247_delay311254``
(``sg13g2_buf_2``) at 1.217 ns after the source, against 1.034 ns through
``clkdly_core_regs11042`` in 1.1's clock-tree report. The clock-tree stage
took 982 s (123 s in run V14).

Traced after the run, from the clock-tree stage's log: the step that
brings the gated registers' mean to the ungated registers' overshot. It
delays the gate tree's root while the gated registers arrive early, and
puts a cell ahead of both register-tree roots when they arrive late:

.. code-block:: text

   Gated registers 0.407 ns ahead of the ungated ones, step 0
   Gated registers 0.108 ns ahead of the ungated ones, step 1
   Gated registers 0.062 ns ahead of the ungated ones, step 2
   Gated registers -0.039 ns ahead of the ungated ones, step 3
   clkdly_core_regs11247_delay311254 (sg13g2_buf_2) ahead of clkdly_core_regs11247, clkdly_core_regs11248
   Gated registers 0.310 ns ahead of the ungated ones, step 4
   Gated registers 0.046 ns ahead of the ungated ones, step 5
   Gated registers -0.001 ns ahead of the ungated ones, step 6

For a trail of 0.039 ns, the cell ahead of the register roots moved the
ungated registers 0.35 ns later, and two more cells on the gate tree
then moved the gated ones after them: the whole core tree came later.
Release 1.1's stage stopped at step 1 (0.020 ns).

7. Ten worst endpoints
======================

From ``make report-endpoints`` on the final database, func mode at slow:

.. code-block:: text

   0.729  register     clk_core u_core.u_frm_bank.last_code_q[4]$_DFF_PN0_/Q -> u_core.u_frm_ctx.din_q[3]$_DFF_PN0_/D
   0.745  register     clk_core u_core.u_mbist.init_busy$_DFF_PN1_/Q -> u_core.u_cm0.addr_q[4]$_DFF_PN0_/D
   0.805  register     clk_core u_core.u_regs.control_copy[0]$_DFFE_PN0P_/Q -> u_core.u_regs.host_rdata[3]$_DFF_PN0_/D
   0.809  register     clk_core u_core.u_frm_bank.last_code_q[3]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[2]$_DFF_PN0_/D
   0.867  register     clk_core u_core.u_frm_bank.last_code_q[3]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[15]$_DFF_PN0_/D
   0.871  register     clk_core u_core.u_frm_bank.last_code_q[3]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[48]$_DFF_PN0_/D
   0.882  register     clk_core u_core.u_frm_bank.last_code_q[3]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[28]$_DFF_PN0_/D
   0.910  port budget           u_core.u_regs.alarm_state[2]$_DFF_PN0_/Q -> alarm_ais
   0.913  register     clk_core u_core.u_mbist.init_busy$_DFF_PN1_/Q -> u_core.u_cm1.addr_q[4]$_DFF_PN0_/D
   0.923  register     clk_core u_core.u_frm_bank.last_code_q[3]$_DFF_PN1_/Q -> u_core.u_frm_ctx.din_q[29]$_DFF_PN0_/D

The worst setup slack in func mode rose from +0.162 ns (run V14, the host
read from ``host_addr[2]``) to +0.729 ns, now from the framer bank's code
register into the framer context memory's data register. The host read
is still among the ten: third, at +0.805 ns, from the ``CONTROL`` copy's
bit 0 through the tributary read's in-use term into ``host_rdata[3]``,
76 ps behind the worst. The mbist mode gives the same list.

In shift mode at slow the worst endpoint fails:

.. code-block:: text

   setup shift slow: 10 worst endpoints
       -0.038  port budget  clk_scan u_core.u_spi_if.spi_miso$_DFF_NP0_/Q -> spi_miso
        0.910  port budget           u_core.u_regs.alarm_state[2]$_DFF_PN0_/Q -> alarm_ais

In release 1.1 this port budget had +0.291 ns (run V11).
The path, read again in a session of its own on the final database with
the shift constraints and the slow parasitics:

.. code-block:: text

                            20.000   20.000   clock clk_scan' (rise edge)
                             3.294   23.294   clock network delay (propagated)
      2    0.131    0.427    0.675   23.970 ^ u_core.u_spi_if.spi_miso$_DFF_NP0_/Q (sg13g2_sdfrbpq_2)
      2    5.000    7.224    5.818   29.788 ^ u_pad_spi_miso/pad (sg13g2_IOPadOut4mA)
                           -10.000   29.750   output external delay
                                     -0.038   slack (VIOLATED)

The pad's 5.818 ns into the 5 pF board load and the 10 ns budget are as
before, so the register's clock arrives later than in 1.1, by about
0.33 ns if the rest of the path is unchanged, in line with the later
tree of section 6. None of the three repair rounds repairs setup in
shift mode, so nothing mended it.

8. Not run or not read
======================

- The rest of the whole sign-off (DRC, power, IR, function checks,
  record) and the hand-off were still running when this record was
  written, and the end of the machine's session stopped them before
  they reported: their results, and the workload power by part, do not
  exist for this run. The release bars do not run after the failed recorded sign-off. The lockstep comparison with
  release 1.0 had passed 9 of 9 runs, and ``make layout-image`` had made
  the picture in the README.
- The cause of the tree's later arrival (section 6) was traced only
  after the run, from its log.

