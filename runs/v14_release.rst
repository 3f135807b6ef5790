==================================================
V14 Release 1.2 run
==================================================

Run V14 builds release 1.2 from committed files alone, with one ``make
signoff`` in a fresh clone of commit 98783c2 whose ``build/`` is a link
to an empty folder, at the flow's pinned thread counts (8 for the base
layout, 6 for the change, 6 jobs for each sign-off). It rebuilds release
1.1's layout, checks its recorded sums, makes the alarm-clear change on
spare cells and metal with every other net held (``flow/eco_route_held.py``,
run E08), runs the project's checks on the ECO's database and netlist,
both lockstep comparisons with release 1.0, both levels' whole sign-off
with ``--record`` and then with the release bars, and the hand-off of
the changed chip.

.. code-block:: text

   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mayfly_tsi_clear: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mayfly_tsi: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mayfly_tsi_clear: 31 passed; not applicable: rebuilt, levels, faults   (--release)
   make signoff: exit 0, 20:38:18 to 23:28:05 UTC (10,187 s; 169 min 47 s)

1. How it ran
=============

- The clone was made at commit 98783c2; ``make signoff`` started at
  20:38:18 UTC on 2026-12-22 and was the only ``make`` call in the clone.
  ``signoff/pending`` was empty, so the release bars ran after each
  level's recorded sign-off.
- It shared the machine (15 cores, 48 GB) with run V13's sign-off and
  run E08's sign-off for most of its first two hours, with a load of up
  to 27, so its stage times are longer than run V12's; every step runs at
  a pinned thread count, so the results do not depend on load.
- Stage times of release 1.1's layout, in seconds, from the flow's own
  timers: floorplan 2, scan insertion 0.4, power grid 5, global
  placement 44, spares 1.2, detailed placement 12, clock tree 123, shift
  hold 11, SRAM slew 9, global route 188, detailed route 1,111,
  extraction 21, ECO rounds 1,649, 341 and 352 with extractions of 25
  and 17, GDS merge 5, Activ and GatPoly fill 55, metal fill 141. The
  merged GDS was written at 21:44:10.
- The change (``make eco-clear``): base sums at 21:48:02, the edit with
  its routing and extraction 87 s (run V12: 498 s), GDS merge 5 s, Activ
  and GatPoly fill 49 s, metal fill 134 s, base-layer XOR at 21:54:28.
- The two levels' record runs ran side by side with 6 jobs each, beside
  the project checks: ``mayfly_tsi`` ended at 22:41:18 and
  ``mayfly_tsi_clear`` at 22:48:34.
- In the clone, sign-off compared the lock (``PASS lock 2 of 2`` on
  ``mayfly_tsi``, ``1 of 1`` on ``mayfly_tsi_clear``), since the locked
  limits were reachable beside it.

2. Base
=======

.. code-block:: text

   build/mayfly_tsi/eco.odb: OK
   build/mayfly_tsi/eco_merged.gds: OK

Both sums equal ``flow/release_1_1.sha256``, so the change started. The
databases of this build equal runs V11 and V12 by MD5 at every stage but
global routing's, as before:

.. list-table::
   :header-rows: 1

   * - Database
     - Run V12
     - This run
   * - ``synth.v``
     - 528264c4
     - 528264c4
   * - ``7b_stitch.odb``, ``8_cts.odb``
     - 22b48360, 9869440e
     - 22b48360, 9869440e
   * - ``9_grt.odb``
     - b798d0c9
     - 7eee6a63
   * - ``10_route.odb``, ``final.odb``
     - a837bff4, 8c91e413
     - a837bff4, 8c91e413
   * - ``eco1.odb``, ``eco2.odb``, ``eco.odb``
     - 76788f67, 30a32d22, 91ac3143
     - 76788f67, 30a32d22, 91ac3143
   * - ``eco.gds``, ``eco_merged.gds`` (SHA-256)
     - 8b0c45b2..., adbe0c60...
     - 8b0c45b2..., adbe0c60...

The gate's stop on a changed base was shown in run E04 (section 1), with
one byte appended to the merged GDS; it was not shown again here.

3. The edit
===========

``eco/alarm_clear.tcl`` on ``flow/eco_metal.tcl`` took the 12 spares of
runs V12 and V13, one cell of each kind from each of four groups:

.. code-block:: text

   Spare spare_06_06_inv0       sg13g2_inv_1     group spare_06_06 at  1314.96  1336.23 um
   Spare spare_06_06_mux0       sg13g2_mux2_1    group spare_06_06 at  1314.24  1317.33 um
   Spare spare_06_06_nand0      sg13g2_nand2_1   group spare_06_06 at  1313.28  1321.11 um
   Spare spare_07_07_inv0       sg13g2_inv_1     group spare_07_07 at  1458.96  1479.87 um
   Spare spare_07_07_mux0       sg13g2_mux2_1    group spare_07_07 at  1465.44  1464.75 um
   Spare spare_07_07_nand1      sg13g2_nand2_1   group spare_07_07 at  1468.32  1476.09 um
   Spare spare_06_07_inv0       sg13g2_inv_1     group spare_06_07 at  1313.52  1460.97 um
   Spare spare_06_07_mux0       sg13g2_mux2_1    group spare_06_07 at  1319.04  1460.97 um
   Spare spare_06_07_nand0      sg13g2_nand2_1   group spare_06_07 at  1310.40  1468.53 um
   Spare spare_07_06_inv0       sg13g2_inv_1     group spare_07_06 at  1461.36  1328.67 um
   Spare spare_07_06_mux0       sg13g2_mux2_1    group spare_07_06 at  1461.60  1317.33 um
   Spare spare_07_06_nand0      sg13g2_nand2_1   group spare_07_06 at  1455.84  1317.33 um

Bits 0 to 3 (LOS, LOP, AIS, LOF) take groups ``spare_06_06``,
``spare_07_07``, ``spare_06_07`` and ``spare_07_06``. 36 nets were routed
again: the four event flops' D nets, the state inverses and kept terms,
the four ``alarm_prev`` nets, the eight new nets and the twelve tie nets
that the taken spares leave with one pin and no wire. Every other net was
held as special wiring, except the 8 whose wires lay over one of the 12
new pins (the taken spares' outputs):

.. code-block:: text

   Released clknet_6_44_0_core_clk_core_regs: its wire lies over the new pin spare_07_07_inv0/Y
   Released net10887: its wire lies over the new pin spare_07_06_inv0/Y
   Released spare_06_06_tie1_lo: its wire lies over the new pin spare_06_06_nand0/Y
   Released spare_06_07_tie10_lo: its wire lies over the new pin spare_06_07_inv0/Y
   Released spare_07_06_tie10_lo: its wire lies over the new pin spare_07_06_nand0/Y
   Released u_core.u_dm_a3.wen_q: its wire lies over the new pin spare_07_06_mux0/X
   Released u_core.u_spi_if.hold_wdata\[7\]: its wire lies over the new pin spare_06_07_mux0/X
   Released u_core.u_spi_if.hold_wdata\[9\]: its wire lies over the new pin spare_06_07_nand0/Y
   Nets held as special wiring: 26390, with 387017 shapes; new pins 12; released 8
   Metal5 blocked over 1283200 1290400 1496000 1503200 in 15 boxes, 6 released shapes left open
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Edited nets' wiring read back: 44 nets
   Cells unchanged: 122479
   Rerouted nets whole: 32 with loads, no partial parasitics
   eco_wires: 36 nets, 2348.3 um of wire
   eco_wires: PASS, every edited net on Metal1 to Metal4
   check_eco_nets: PASS, 26436 nets compared, 36 edited, 8 released over new pins (1 clock), every other net unchanged

No antenna violation was found, so the jumper step did not run. By layer
the edited wiring is 0 um on Metal1 (pin access only), and the rest on
Metal2 to Metal4; the longest nets are ``_02318_`` (197.8 um, Metal2
5.4, Metal3 95.0, Metal4 97.4), ``alarm_prev[2]`` (191.2 um) and
``_02317_`` (185.1 um). Of the released nets, six changed in part:
``clknet_6_44_0_core_clk_core_regs`` (a clock-tree leaf net),
``net10887``, ``spare_06_07_tie10_lo``, ``u_dm_a3.wen_q``,
``hold_wdata[7]`` and ``hold_wdata[9]``; ``spare_06_06_tie1_lo`` and
``spare_07_06_tie10_lo`` came back unchanged. No pad or port net and no
other net changed, which ``check_eco_nets.py`` checks on every net of the
two DEFs. With this run's edited and released lists (equal to run
E08's) it fails on run V12's DEF, 13 offending nets with ``core_clk_core``
among them, and on run V13's, 12 offending nets (run E08, section 4). Sign-off's ``frozen`` counts 42 nets with changed wiring, the 36 and
the 6. The ECO's database and GDS equal run E08's: ``clear.odb`` SHA-256
623c40328288c928..., ``clear.gds`` ab2860cf7b197ecf....

4. Base-layer XOR
=================

.. code-block:: text

   BASE XOR PASS: 20 base layers equal

``make check-base-xor`` compares the ECO's final GDS with the base's,
fill included, on the 20 base layers from Activ to prBoundary; every
layer has 0 differing shapes and 0 differing texts.

5. Project checks
=================

Each ran inside ``make signoff``; all but the floorplan check on the
ECO's database (``build/eco_clear/clear.odb``) or its netlist
(``clear_sim.v``).

.. code-block:: text

   check_floorplan: all checks passed on build/mayfly_tsi/7_place.odb
   ok    utilization 52.8% (cells 408614 um2, macros 730073 um2, core 2158425 um2), target 53.0 +- 2.0
   ok    spares: 82 groups, 22912 um2, 5.61% of cell area (at least 2.0%), farthest cell 147.7 um (at most 150 um, _29457_)
   ok    utilization 56.3%, at most 70.0%
   ok    decap in 70.8% of the empty row sites, at least 60.0% required
   clk_core  all      slow     3500    2.288    2.016    2.498    0.482    0.272
   clk_core  ungated  slow     1408    2.266    2.067    2.464    0.398    0.222
   clk_core  gated    slow     2092    2.303    2.016    2.498    0.482    0.272
   Clock-pin slew at typical: 4336 pins, worst 0.113 ns at u_core.u_dm_b3.rdata[7]$_DFF_PN0_/CLK, 0 over 0.150 ns
   ok    clock checks
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   ok    spares nand 160 of 164 unused in 82 groups, farthest cell 147.9 um from a group (at most 150 um, clkbuf_gate21_1), 144.8 um from a spare (_25456_)
   ok    spares nor  164 of 164 unused in 82 groups, farthest cell 147.9 um from a group (at most 150 um, clkbuf_gate21_1), 147.9 um from a spare (ANTENNA_52)
   ok    spares inv  160 of 164 unused in 82 groups, farthest cell 147.9 um from a group (at most 150 um, clkbuf_gate21_1), 150.5 um from a spare (_24397_)
   ok    spares aoi  164 of 164 unused in 82 groups, farthest cell 147.9 um from a group (at most 150 um, clkbuf_gate21_1), 145.3 um from a spare (_28310_)
   ok    spares mux  160 of 164 unused in 82 groups, farthest cell 147.9 um from a group (at most 150 um, clkbuf_gate21_1), 143.4 um from a spare (_27146_)
   ok    spares flop 164 of 164 unused in 82 groups, farthest cell 147.9 um from a group (at most 150 um, clkbuf_gate21_1), 146.5 um from a spare (_33484_)
   ok    spares: 972 of 984 unused, 22702 um2 with their tie cells, 4.91% of cell area 462503 um2 (at least 2.0%)
   check_spares: ok, 12 spares used, on build/eco_clear/clear.odb
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories
   MBIST SIM PASS, stuck cell, failure expected
   shift power: 31.356 mW at typical, 25.0 MHz (clock 4.375, sequential 8.201, combinational 2.438, macro 4.609, pad 11.733 mW), 100.00% of 26474 nets annotated: ok
   compare-1.0: 8 of 8 runs passed
   compare-1.0: 9 of 9 runs passed      (patched copy, alarm_clear among them)

Spares before and after the change: the floorplan check on the base's
placement reads 82 groups of 984 spares (five cells of each of six kinds
and their tie cells a group, 22,912 um2, 5.61% of the placed cell area,
every cell within 147.7 um of a group). On the ECO's database 972 of the
984 are unused, 22,702 um2 with their tie cells, 4.91% of the routed cell
area of 462,503 um2, and every cell lies within 147.9 um of a group that
still holds an unused spare of each kind. Measured to the unused spare
cell itself, the farthest cell is 150.5 um from an inverter, 0.5 um over
150 um, as on release 1.1's layout before the change. The clock table is
an excerpt of the check's rows (typical and fast, and the line and SPI
clocks, all within their limits).

The scan shift, four-state reset and MBIST simulations ran on the ECO's
netlist. The scan-shift power ran on the ECO's netlist with the activity
of the shift simulation at 25 MHz and typical; it equals run V12's to
the microwatt.

6. Sign-off
===========

6.1 Release 1.1's level, ``mayfly_tsi``
---------------------------------------

``signoff run signoff/mayfly_tsi.toml -j 6 --record``, 21:54 to 22:41:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  crossings    27 of 27 items passed, 501 s
   PASS  lvs          23 of 23 items passed, 1018 s
   PASS  parasitics   3 of 3 items passed, 1498 s
   PASS  electrical   28 of 28 items passed, 1499 s
   PASS  slack        63 of 63 items passed, 1499 s
   PASS  corners      15 of 15 items passed, 1500 s
   PASS  routing      5 of 5 items passed, 1706 s
   PASS  grid         11 of 11 items passed, 1727 s
   PASS  power        5 of 5 items passed, 1752 s
   PASS  macros       11 of 11 items passed, 1753 s
   PASS  bench        13 of 13 items passed, 1761 s
   PASS  coverage     3 of 3 items passed, 1796 s
   PASS  clocks       21 of 21 items passed, 1900 s
   PASS  constrained  26 of 26 items passed, 1900 s
   PASS  exceptions   3 of 3 items passed, 1901 s
   PASS  sdc          31 of 31 items passed, 1901 s
   PASS  gatesim      16 of 16 items passed, 2024 s
   PASS  ir           2 of 2 items passed, 2040 s
   PASS  rtl          6 of 6 items passed, 2329 s
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  mutants      2 of 2 items passed, 2808 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_ds0_per_frame=2016 synth_cells=20919 die_area_um2=4.8049e+06 core_area_um2=2.1584e+06
     cell_area_um2=4.8542e+05 wire_length_um=1.7146e+06 power_mw=30.625 period_ns=8.5734
     setup_slack_ns=0.18769 hold_slack_ns=0.045505 timed_endpoints=42014 exceptions=25
     excepted_endpoints=8966 max_delays_ns=108.59
   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures repeat runs V11 and V12; the clone's rows of this level in
``runs/signoff.csv`` after the run were equal to the committed ones.

6.2 Release 1.2's level, ``mayfly_tsi_clear``
---------------------------------------------

``signoff run signoff/mayfly_tsi_clear.toml -j 6 --record``, 21:54 to
22:48, on the ECO's database, GDS and netlist and the patched copy's
RTL, bench and synthesis:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  placement    3 of 3 items passed, 71 s
   PASS  frozen       7 of 7 items passed, 129 s
   PASS  crossings    27 of 27 items passed, 743 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  lvs          23 of 23 items passed, 877 s
   PASS  grid         11 of 11 items passed, 1012 s
   PASS  parasitics   3 of 3 items passed, 1074 s
   PASS  electrical   28 of 28 items passed, 1076 s
   PASS  slack        63 of 63 items passed, 1076 s
   PASS  corners      15 of 15 items passed, 1077 s
   PASS  routing      5 of 5 items passed, 1440 s
   PASS  coverage     3 of 3 items passed, 1677 s
   PASS  power        5 of 5 items passed, 1692 s
   PASS  bench        14 of 14 items passed, 1948 s
   PASS  exceptions   3 of 3 items passed, 2441 s
   PASS  constrained  26 of 26 items passed, 2441 s
   PASS  clocks       21 of 21 items passed, 2441 s
   PASS  sdc          31 of 31 items passed, 2442 s
   PASS  ir           2 of 2 items passed, 2488 s
   PASS  macros       11 of 11 items passed, 2495 s
   PASS  gatesim      18 of 18 items passed, 2642 s
   PASS  drc          3 of 3 items passed, 2767 s
   PASS  rtl          6 of 6 items passed, 2819 s
   PASS  mutants      2 of 2 items passed, 3244 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_ds0_per_frame=2016 synth_cells=21043 die_area_um2=4.8049e+06 core_area_um2=2.1584e+06
     cell_area_um2=4.8542e+05 wire_length_um=1.7165e+06 power_mw=30.626 period_ns=8.5734
     setup_slack_ns=0.16213 hold_slack_ns=0.045505 timed_endpoints=42014 exceptions=25
     excepted_endpoints=8966 max_delays_ns=108.59
   SIGNOFF PASS mayfly_tsi_clear: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal run E08's committed rows. The items and figures behind
them:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``frozen``
     - base layers, placement, clock tree, pins, pin order, outline and
       ports: 0 changes each; 42 nets with changed wiring (run V12: 52)
   * - ``goals``
     - cells added, removed, resized and moved 0 each (at most 0);
       workload power 30.626 mW (at most 36.4); DS0 channels a frame
       2016; die area 4.8049e+06 um2
   * - Setup slack
     - +0.162 ns at slow in func and mbist (``host_addr[2]`` to
       ``u_regs.host_rdata[2]``); release 1.1's level +0.188 ns
   * - Hold slack
     - +0.046 ns at fast (``u_dm_b3.u_sram/A_ADDR[6]``), +0.069 ns at slow
   * - Workload power at typical
     - 30.626 mW: clock network 12.464, sequential 7.368, macros 5.757,
       pads 3.573, combinational 1.464 (internal 21.604, switching
       8.982, leakage 0.040), on 100% of 93,342 pins annotated
   * - Static IR drop
     - 0.362% (4.34 mV) on VDD, 0.340% (4.08 mV) on VSS, limit 1.6%
   * - Clock slew at the register pins
     - 112.8 ps at typical, 0 of 3,823 pins over 150 ps
   * - Routing
     - 0 of 26,474 signal nets open, 0 violations, 0 shorts
   * - DRC
     - 863 rules and density clean; the 845 bond-pad markers inside
       black boxes are not counted; 0 shapes of the database missing from
       the GDS
   * - Bench
     - nine runs pass, ``alarm_clear`` among them
   * - Coverage
     - lines 99.83% (1,776 of 1,779), branches 99.61% (765 of 768); not
       covered: ``mbist.sv`` lines 236 to 238 and its branch at 236, and
       the ``cond_then`` branches of ``regs.sv`` lines 505 and 508
   * - Mutants
     - 26 of 30 (3 more proved equivalent), 19 of 20 in control logic
       (2 more proved equivalent); survivors in section 8

6.3 Release bars
----------------

With ``signoff/pending`` empty, each level's release bars ran as soon as
its recorded sign-off had passed, with their own output folder:
``mayfly_tsi`` 22:41 to 23:10 and ``mayfly_tsi_clear`` 22:48 to 23:26.

.. code-block:: text

   signoff run signoff/mayfly_tsi.toml -j 6 --release --out build/signoff/mayfly_tsi_release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mayfly_tsi: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/mayfly_tsi_clear.toml -j 6 --release --out build/signoff/mayfly_tsi_clear_release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mayfly_tsi_clear: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both levels equals its recorded value in
``runs/signoff.csv`` (setup +0.18769 and +0.16213 ns, hold +0.045505 ns
on both, workload power 30.625 and 30.626 mW), and no listed figure is
missing. The other checks of the release runs gave the verdicts of the
record runs.

6.4 Hand-off
------------

``make handoff HANDOFF_SRC=build/eco_clear HANDOFF_STAGE=clear``, the
last step, built the views from the ECO's database: 18 files listed in
``build/eco_clear/views/SHA256SUMS`` (the database ``mayfly_tsi.odb``
with the sum of ``clear.odb``, 623c4032...), the committed pinout equal
to the layout's (64 pads), and on the ECO's netlist ``SCAN SHIFT PASS``,
``MBIST SIM PASS, clean memories`` and ``MBIST SIM PASS, stuck cell,
failure expected``. ``make signoff`` ended with status 0 at 23:28:05.

7. Ten worst endpoints on the ECO level
=======================================

From ``make clear-endpoints`` on the ECO's database, with its extraction
at each corner (``build/eco_clear/reports/endpoints_*.rpt``); the slack
column is in ns. ``mbist`` gives the lines of ``func`` at both corners.

.. code-block:: text

   setup func slow
        0.162  register     host_addr[2] -> u_regs.host_rdata[2]
        0.171  register     host_addr[6] -> u_regs.returned[8]
        0.188  register     host_addr[2] -> u_regs.host_rdata[1]
        0.208  register     host_addr[1] -> u_regs.returned[6]
        0.271  register     host_addr[2] -> u_regs.returned[14]
        0.300  register     u_mbist.pipe_expect[2] -> u_mbist.bist_fail_macro[0]
        0.304  register     u_mbist.pipe_expect[2] -> u_mbist.bist_fail_macro[2]
        0.305  register     host_addr[3] -> u_regs.host_rdata[0]
        0.307  register     host_addr[1] -> u_regs.alarm_event[2]
        0.308  register     u_vt_ptr.vt_byte[6] -> u_frm_ctx.din_q[2]
   hold func slow
        0.069  SRAM input   u_dm_a3.addr_q[0] -> u_dm_a3.u_sram/A_ADDR[0]
        0.112  SRAM input   u_cm3.addr_q[2] -> u_cm3.u_sram/A_ADDR[2]
        0.115  SRAM input   u_dm_a3.addr_q[3] -> u_dm_a3.u_sram/A_ADDR[3]
        (7 more SRAM address inputs of u_cm3, u_dm_a3 and u_dm_a2, 0.121 to 0.150)
   hold func fast
        0.046  SRAM input   u_dm_b3.addr_q[6] -> u_dm_b3.u_sram/A_ADDR[6]
        0.052  register     u_egr_map.fifo_data[4] -> u_egr_if.g_entry[16].entry_q[4]
        0.052  register     u_egr_map.fifo_data[4] -> u_egr_if.g_entry[21].entry_q[4]
        0.054  register     u_egr_map.fifo_data[4] -> u_egr_if.g_entry[17].entry_q[4]
        0.058  SRAM input   u_dm_a3.addr_q[0] -> u_dm_a3.u_sram/A_ADDR[0]
        (5 more egress-FIFO entries, 0.063 to 0.065)
   setup func fast
        5.440  register     u_regs.cfg_tu12 -> u_sts_ptr.trib_byte[5]
   setup shift slow
        0.291  port budget  spi_miso
        1.334  port budget  alarm_los
        1.377  port budget  irq_n
        1.425  port budget  alarm_ais
        1.456  port budget  bist_fail
        1.828  port budget  alarm_lof
        1.831  port budget  bist_done
        1.859  port budget  alarm_lop
        1.868  port budget  alarm_lomf
        2.627  port budget  rst_n -> u_sts_ptr.g_path[2].u_gate_path.u_cell_copy1/GATE
   hold shift fast
        0.046  SRAM input   u_dm_b3.addr_q[6] -> u_dm_b3.u_sram/A_ADDR[6]
   ports rx      func slow: setup 25.759 ns hold 0.799 ns
   ports tx      func slow: setup 3.636 ns hold 5.812 ns
   ports spi_in  func fast: setup 7.892 ns hold 0.166 ns
   ports spi_out func fast: setup 41.048 ns hold 53.043 ns

By class, the worst setup endpoints are register to register, the
host's register reads from the SPI bridge's address into the read mux of
``regs``, one of them into ``alarm_event``, whose D logic the change
rewired; the next are MBIST's compare registers. The worst hold endpoints
are SRAM address inputs, whose macros are clocked ahead of their
registers by design, and the egress FIFO's entries at fast. In shift the
binding class is the output port budgets. No input or output port
budget is below 0.166 ns of hold or 3.636 ns of setup in func. Against
run V12 the worst setup path is 1 ps better, and the other read paths
of the list differ by up to 17 ps either way (``host_addr[1]`` to
``returned[6]`` +0.208 ns against +0.225 ns; to ``alarm_event[2]``
+0.307 ns against +0.234 ns), since the edited nets and six of their
neighbours are routed differently.

8. Survivors and what was not run
=================================

- Mutants surviving on the ECO level, with the reasons of
  ``doc/verification.rst`` (section 5): a clock gate's test enable and
  ``scan_en`` stuck at 0, which show only in scan shift, which no bench
  run enters; the SPI reset synchroniser's first stage stuck at 1, which
  ends the SPI reset one core cycle earlier, within the specification's
  freedom; the SPI request synchroniser's first stage never reset, which
  holds 0 through the reset anyway; and, in control logic, the host
  request retriggered while pending, which reloads hold registers that
  do not change until the handshake is idle.
- Branch coverage of the ECO level is 99.61%, below release 1.0's
  99.74%; the three branches left need a faulty macro, which the bench
  may not force inside the design, or 65,535 pointer events.
- Measured to the unused spare cell itself, the farthest cell is 150.5 um
  from an unused inverter; the spare check judges the group distance, as
  the requirement states it, and reads 147.9 um.
- Six nets outside the edit changed in part, each released before
  routing because its wire lay over a new pin; the base keeps no free
  access to a spare's output.
- The gate's stop on a changed base and ``alarm_clear``'s failure on
  release 1.1's RTL were shown in run E04, and ``check_eco_nets.py``'s
  and ``eco_route_held.py``'s failures in run E08, not again here.
- No tag marks the release.
- The lockstep comparison with release 1.0 runs on RTL; the ECO's
  netlist is simulated by sign-off's gate simulation and by the
  project's scan, reset and MBIST simulations, not in lockstep.
- Global routing's database differs between builds again (7eee6a63
  here, b798d0c9 in run V12); everything after it is equal.
