==================================================
V12 Release 1.2 run
==================================================

Run V12 builds release 1.2 from committed files alone, with one ``make
signoff`` in a fresh clone of commit 1bc218e whose ``build/`` is a link
to an empty folder, at the flow's pinned thread counts (8 for the base
layout, 6 for the change, 6 jobs for each sign-off). It rebuilds release
1.1's layout, checks its recorded sums, makes the alarm-clear change on
spare cells and metal, runs the project's checks on the ECO's database
and netlist, both lockstep comparisons with release 1.0, both levels'
whole sign-off with ``--record`` and then with the release bars, and the
hand-off of the changed chip.

.. code-block:: text

   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mayfly_tsi_clear: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mayfly_tsi: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mayfly_tsi_clear: 31 passed; not applicable: rebuilt, levels, faults   (--release)
   make signoff: exit 0, 13:33:34 to 16:20:09 UTC (10,003 s; 166 min 35 s, 1,225 min of CPU)

1. How it ran
=============

- The machine was a new one of the kind ``chip`` (15 cores, 48 GB). The
  clone was made at commit 1bc218e; ``make signoff`` started at
  13:33:34 UTC on 2026-12-22 and was the only ``make`` call in the clone.
  ``signoff/pending`` was empty, so the release bars ran after each
  level's recorded sign-off.
- Stage times of release 1.1's layout, in seconds, from the flow's own
  timers: synthesis 18, floorplan 2, scan insertion 0.5, power grid 6,
  global placement 50, spares 1.5, detailed placement 13, scan stitching
  7, clock tree 141, shift hold 13, SRAM slew 10, global route 187,
  detailed route 810, extraction 18, ECO rounds 1,168, 335 and 415 with
  extractions of 16 and 22, GDS merge 5, Activ and GatPoly fill 59, metal
  fill 163. The base was done at 14:31:26, 58 minutes in.
- The change (``make eco-clear``): patched copy and its synthesis 29 s,
  base sums at 14:32:08, the edit with its routing and extraction 498 s,
  GDS merge 5 s, Activ and GatPoly fill 47 s, metal fill 175 s, base-layer
  XOR 132 s. Sign-off of both levels began at 14:46:33.
- The two levels' record runs ran side by side with 6 jobs each, beside
  the project checks: ``mayfly_tsi`` took 2,309 s to its last check and
  ``mayfly_tsi_clear`` 2,963 s.
- In the clone, sign-off compared the lock (``PASS lock 2 of 2`` on
  ``mayfly_tsi``, ``1 of 1`` on ``mayfly_tsi_clear``), since the locked
  limits were reachable beside it.
- This machine is faster than run V11's: detailed routing took 810 s
  against 2,101 s, and the base 58 minutes against about four hours.

2. Base
=======

.. code-block:: text

   build/mayfly_tsi/eco.odb: OK
   build/mayfly_tsi/eco_merged.gds: OK

Both sums equal ``flow/release_1_1.sha256``, the record of run V11's
build, so the change started. The databases of this build equal run
V11's by MD5 at every stage but global routing's, as in runs G02 and
V11:

.. list-table::
   :header-rows: 1

   * - Database
     - Run V11
     - This run
   * - ``synth.v``
     - 528264c4
     - 528264c4
   * - ``7b_stitch.odb``
     - 22b48360
     - 22b48360
   * - ``8_cts.odb``
     - 9869440e
     - 9869440e
   * - ``9_grt.odb``
     - c9475956
     - b798d0c9
   * - ``10_route.odb``
     - a837bff4
     - a837bff4
   * - ``final.odb``
     - 8c91e413
     - 8c91e413
   * - ``eco1.odb``, ``eco2.odb``
     - 76788f67, 30a32d22
     - 76788f67, 30a32d22
   * - ``eco.odb``
     - 91ac3143
     - 91ac3143
   * - ``eco.gds``, ``eco_merged.gds`` (SHA-256)
     - 8b0c45b2..., adbe0c60...
     - 8b0c45b2..., adbe0c60...

The gate's stop on a changed base was shown in run E04 (section 1), with
one byte appended to the merged GDS; it was not shown again here.

3. The edit
===========

``eco/alarm_clear.tcl`` on ``flow/eco_metal.tcl`` took 12 spares of four
groups, one cell of each kind from each group, as in run E04:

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
that the taken spares leave without loads. The router ended with no
violation after four passes (66, 41, 35, 0), and no antenna violation
was found, so the jumper step did not run.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Cells unchanged: 122479
   Rerouted nets whole: 24 with loads, no partial parasitics
   eco_wires: 36 nets, 2354.1 um of wire
   eco_wires: PASS, every edited net on Metal1 to Metal4

By layer the edited wiring is 0 um on Metal1 (pin access only), and the
rest on Metal2 to Metal4; the longest nets are ``_02318_`` (197.0 um,
Metal2 65.1, Metal3 95.0, Metal4 37.0), ``alarm_prev[2]`` (196.9 um) and
``_16047_`` (186.8 um). The twelve tie nets carry no wire.

The router did not keep to the edited nets. Sign-off's ``frozen`` check
counted 52 nets whose wiring differs from the base, against the 36 that
the edit names, and a comparison of the two DEFs net by net, made after
the run, found 45 changed nets and 8 new ones. Beside the 36 edited nets,
the detailed router's repair passes rerouted short pieces of 17 nets
outside the edit:

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
   * - Pad net
     - ``core_clk_core``, from ``u_pad_core_clk`` (the core clock's pad
       output, the root of its tree)
   * - Clock tree
     - 11 nets: ``clkbuf_gate_root_delay0_net11045``,
       ``clkbuf_gates_l0_38_net``, ``clknet_0_u_core.clk_line``,
       ``clknet_0_u_core.clk_spi_split1_net11044``,
       ``clknet_1_0_0_core_clk_core_regs``,
       ``clknet_1_0_0_u_core.clk_line``, ``clknet_1_1_0_u_core.clk_line``,
       ``clknet_2_0_1_core_clk_core_regs``,
       ``clknet_2_1_1_core_clk_core_regs``,
       ``clknet_4_7__leaf_u_core.clk_spi``,
       ``clknet_6_44_0_core_clk_core_regs``
   * - Signal
     - ``net10887``, ``u_egr_ctx.dout[2]``, ``u_spi_if.hold_wdata[7]``,
       ``u_spi_if.hold_wdata[10]`` and the tie net
       ``spare_06_07_tie10_lo``

Each changed in a few pieces, not all of them beside the alarm
registers (``clknet_1_0_0_core_clk_core_regs`` changed at x 902 um,
y 876 um, about 500 um from them); ``core_clk_core`` kept 57 of its 69
pieces. The cause was not traced. They are whole, since LVS,
``routing`` and ``parasitics`` pass, and their delays are in the
extracted timing that sign-off passed. The clock checks read the same
register arrivals as on release 1.1 within 1 ps. Still, the plan asks
that no pad net be routed again, and ``flow/eco_metal.tcl`` checks that
rule on the edited nets alone, so this run misses it through
``core_clk_core``, as run E04 did with the same layout. E04's record stated 36 nets; it had not compared the other nets.
The ECO's database and GDS equal run E04's: ``clear.odb`` SHA-256
304b133c0349cb97..., ``clear.gds`` ce144d67b2750e8c....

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
   clk_core  all      slow     3500    2.289    2.017    2.498    0.481    0.271
   clk_core  ungated  slow     1408    2.266    2.066    2.465    0.399    0.222
   clk_core  gated    slow     2092    2.304    2.017    2.498    0.481    0.271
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
   Chain lengths in rising flops: 478 477 478 478 477 478 477 477, cells 3823
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories
   MBIST SIM PASS, stuck cell, failure expected
   shift power: 31.356 mW at typical, 25.0 MHz (clock 4.375, sequential 8.201, combinational 2.438, macro 4.609, pad 11.733 mW), 100.00% of 26474 nets annotated: ok
   compare-1.0: 8 of 8 runs passed
   compare-1.0: 9 of 9 runs passed      (patched copy, alarm_clear among them)
   eco_image: Via1 52 shapes differ in the window
   eco_image: Via2 152 shapes differ in the window
   eco_image: Via3 32 shapes differ in the window
   eco_image: Via4 0 shapes differ in the window

Spares before and after the change: the floorplan check on the base's
placement reads 82 groups of 984 spares (five cells of each of six kinds
and their tie cells a group, 22,912 um2, 5.61% of the placed cell area,
every cell within 147.7 um of a group). On the ECO's database 972 of the
984 are unused, 22,702 um2 with their tie cells, 4.91% of the routed cell
area of 462,503 um2, and every cell lies within 147.9 um of a group that
still holds an unused spare of each kind. Measured to the unused spare
cell itself, the farthest cell is 150.5 um from an inverter, 0.5 um over
150 um, as on release 1.1's layout before the change. The clock table is
an excerpt of the check's 21 rows (typical and fast, and the line and
SPI clocks, all within their limits); the SRAM-lead table of 14 macros
read 0.556 to 0.774 ns at slow, as in run V11.

The scan shift, four-state reset and MBIST simulations ran on the ECO's
netlist; the reset simulation on the patched synthesis. The scan-shift
power ran on the ECO's netlist with the activity of the shift
simulation at 25 MHz and typical.

6. Sign-off
===========

6.1 Release 1.1's level, ``mayfly_tsi``
---------------------------------------

``signoff run signoff/mayfly_tsi.toml -j 6 --record``, 14:46 to 15:25:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  crossings    27 of 27 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 633 s
   PASS  routing      5 of 5 items passed, 648 s
   PASS  placement    3 of 3 items passed, 660 s
   PASS  grid         11 of 11 items passed, 678 s
   PASS  bench        13 of 13 items passed, 685 s
   PASS  lvs          23 of 23 items passed, 974 s
   PASS  parasitics   3 of 3 items passed, 1060 s
   PASS  corners      15 of 15 items passed, 1060 s
   PASS  electrical   28 of 28 items passed, 1060 s
   PASS  slack        63 of 63 items passed, 1061 s
   PASS  power        5 of 5 items passed, 1216 s
   PASS  coverage     3 of 3 items passed, 1272 s
   PASS  macros       11 of 11 items passed, 1338 s
   PASS  clocks       21 of 21 items passed, 1380 s
   PASS  constrained  26 of 26 items passed, 1380 s
   PASS  exceptions   3 of 3 items passed, 1380 s
   PASS  sdc          31 of 31 items passed, 1380 s
   PASS  ir           2 of 2 items passed, 1444 s
   PASS  gatesim      16 of 16 items passed, 1644 s
   PASS  rtl          6 of 6 items passed, 1859 s
   PASS  drc          3 of 3 items passed, 2037 s
   PASS  mutants      2 of 2 items passed, 2309 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_ds0_per_frame=2016 synth_cells=20919 die_area_um2=4.8049e+06 core_area_um2=2.1584e+06
     cell_area_um2=4.8542e+05 wire_length_um=1.7146e+06 power_mw=30.625 period_ns=8.5734
     setup_slack_ns=0.18769 hold_slack_ns=0.045505 timed_endpoints=42014 exceptions=25
     excepted_endpoints=8966 max_delays_ns=108.59
   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures repeat run V11's: the clone's ``runs/signoff.csv`` after
the run was byte-equal to the committed one. Coverage 99.72% of lines
and 99.48% of branches, mutants 26 of 30 and 16 of 20 in control logic,
as in run V11, since the main line's bench is release 1.1's.

6.2 Release 1.2's level, ``mayfly_tsi_clear``
---------------------------------------------

``signoff run signoff/mayfly_tsi_clear.toml -j 6 --record``, 14:46 to
15:36, on the ECO's database, GDS and netlist and the patched copy's
RTL, bench and synthesis:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  electrical   28 of 28 items passed, 101 s
   PASS  corners      15 of 15 items passed, 106 s
   PASS  slack        63 of 63 items passed, 107 s
   PASS  crossings    27 of 27 items passed, 108 s
   PASS  frozen       7 of 7 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 491 s
   PASS  grid         11 of 11 items passed, 600 s
   PASS  exceptions   3 of 3 items passed, 688 s
   PASS  clocks       21 of 21 items passed, 689 s
   PASS  constrained  26 of 26 items passed, 689 s
   PASS  sdc          31 of 31 items passed, 689 s
   PASS  bench        14 of 14 items passed, 707 s
   PASS  routing      5 of 5 items passed, 891 s
   PASS  lvs          23 of 23 items passed, 939 s
   PASS  coverage     3 of 3 items passed, 1844 s
   PASS  macros       11 of 11 items passed, 1961 s
   PASS  drc          3 of 3 items passed, 2256 s
   PASS  gatesim      18 of 18 items passed, 2302 s
   PASS  power        5 of 5 items passed, 2359 s
   PASS  rtl          6 of 6 items passed, 2459 s
   PASS  ir           2 of 2 items passed, 2461 s
   PASS  mutants      2 of 2 items passed, 2963 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_ds0_per_frame=2016 synth_cells=21043 die_area_um2=4.8049e+06 core_area_um2=2.1584e+06
     cell_area_um2=4.8542e+05 wire_length_um=1.7165e+06 power_mw=30.625 period_ns=8.5734
     setup_slack_ns=0.16137 hold_slack_ns=0.045502 timed_endpoints=42014 exceptions=25
     excepted_endpoints=8966 max_delays_ns=108.59
   SIGNOFF PASS mayfly_tsi_clear: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal the committed rows of run E04. The items and figures
behind them:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``frozen``
     - base layers, placement, clock tree, pins, pin order, outline and
       ports: 0 changes each; 52 nets with changed wiring
   * - ``goals``
     - cells added, removed, resized and moved 0 each (at most 0);
       workload power 30.625 mW (at most 36.4); DS0 channels a frame
       2016; die area 4.8049e+06 um2
   * - Setup slack
     - +0.161 ns at slow in func and mbist (``host_addr[2]`` to
       ``u_regs.host_rdata[2]``); release 1.1's level +0.188 ns
   * - Hold slack
     - +0.046 ns at fast (``u_dm_b3.u_sram/A_ADDR[6]``), +0.069 ns at slow
   * - Workload power at typical
     - 30.625 mW: clock network 12.464, sequential 7.368, macros 5.757,
       pads 3.573, combinational 1.464 (internal 21.604, switching
       8.981, leakage 0.040), on 100% of 93,342 pins annotated
   * - Static IR drop
     - 0.362% (4.34 mV) on VDD, 0.340% (4.08 mV) on VSS, limit 1.6%
   * - Clock slew at the register pins
     - 112.8 ps at typical, 0 of 3,823 pins over 150 ps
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
``mayfly_tsi`` 15:25 to 15:59 and ``mayfly_tsi_clear`` 15:36 to 16:17.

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
``runs/signoff.csv`` (setup +0.187693 and +0.161372 ns, hold +0.045505
and +0.045502 ns, workload power 30.6248 and 30.6251 mW), and no listed
figure is missing. The other checks of the release runs gave the
verdicts of the record runs.

6.4 Hand-off
------------

``make handoff HANDOFF_SRC=build/eco_clear HANDOFF_STAGE=clear``, the
last step, built the views from the ECO's database in 2 min 39 s: 18
files listed in ``build/eco_clear/views/SHA256SUMS`` (the database
``mayfly_tsi.odb`` with the sum of ``clear.odb``, 304b133c...), the
committed pinout equal to the layout's (64 pads), and on the ECO's netlist
``SCAN SHIFT PASS``, ``MBIST SIM PASS, clean memories`` and ``MBIST SIM
PASS, stuck cell, failure expected``. ``make signoff`` ended with status 0
at 16:20:09.

7. Ten worst endpoints on the ECO level
=======================================

From ``make clear-endpoints`` on the ECO's database, with its extraction
at each corner (``build/eco_clear/reports/endpoints_*.rpt``); the slack
column is in ns. ``mbist`` gives the lines of ``func`` at both corners.

.. code-block:: text

   setup func slow
        0.161  register     host_addr[2] -> u_regs.host_rdata[2]
        0.181  register     host_addr[6] -> u_regs.returned[8]
        0.186  register     host_addr[2] -> u_regs.host_rdata[1]
        0.225  register     host_addr[1] -> u_regs.returned[6]
        0.234  register     host_addr[1] -> u_regs.alarm_event[2]
        0.268  register     host_addr[2] -> u_regs.returned[14]
        0.272  register     host_addr[1] -> u_regs.alarm_event[1]
        0.297  register     host_addr[3] -> u_regs.host_rdata[0]
        0.300  register     u_mbist.pipe_expect[2] -> u_mbist.bist_fail_macro[0]
        0.304  register     u_mbist.pipe_expect[2] -> u_mbist.bist_fail_macro[2]
   hold func slow
        0.069  SRAM input   u_dm_a3.addr_q[0] -> u_dm_a3.u_sram/A_ADDR[0]
        0.112  SRAM input   u_cm3.addr_q[2] -> u_cm3.u_sram/A_ADDR[2]
        0.116  SRAM input   u_dm_a3.addr_q[3] -> u_dm_a3.u_sram/A_ADDR[3]
        (7 more SRAM address inputs of u_cm3, u_dm_a3 and u_dm_a2, 0.121 to 0.150)
   hold func fast
        0.046  SRAM input   u_dm_b3.addr_q[6] -> u_dm_b3.u_sram/A_ADDR[6]
        0.051  register     u_egr_map.fifo_data[4] -> u_egr_if.g_entry[16].entry_q[4]
        0.052  register     u_egr_map.fifo_data[4] -> u_egr_if.g_entry[21].entry_q[4]
        0.054  register     u_egr_map.fifo_data[4] -> u_egr_if.g_entry[17].entry_q[4]
        0.058  SRAM input   u_dm_a3.addr_q[0] -> u_dm_a3.u_sram/A_ADDR[0]
        (5 more egress-FIFO entries, 0.062 to 0.065)
   setup func fast
        5.440  register     u_regs.cfg_tu12 -> u_sts_ptr.trib_byte[5]
   setup shift slow
        0.291  port budget  spi_miso
        1.328  port budget  alarm_los
        1.377  port budget  irq_n
        1.425  port budget  alarm_ais
        1.453  port budget  bist_fail
        1.828  port budget  alarm_lof
        1.831  port budget  bist_done
        1.859  port budget  alarm_lop
        1.868  port budget  alarm_lomf
        2.627  port budget  rst_n -> u_sts_ptr.g_path[2].u_gate_path.u_cell_copy1/GATE
   hold shift fast
        0.046  SRAM input   u_dm_b3.addr_q[6] -> u_dm_b3.u_sram/A_ADDR[6]
   ports rx      func slow: setup 25.759 ns hold 0.800 ns
   ports tx      func slow: setup 3.642 ns hold 5.807 ns
   ports spi_in  func fast: setup 7.892 ns hold 0.166 ns
   ports spi_out func fast: setup 41.048 ns hold 53.043 ns

By class, the worst setup endpoints are register to register, the
host's register reads from the SPI bridge's address into the read mux of
``regs``, two of them into ``alarm_event``, whose D logic the change
rewired; the next are MBIST's compare registers. The worst hold endpoints
are SRAM address inputs, whose macros are clocked ahead of their
registers by design, and the egress FIFO's entries at fast. In shift the
binding class is the output port budgets. No input or output port
budget is below 0.166 ns of hold or 3.642 ns of setup in func.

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
- The detailed router rerouted parts of 17 nets outside the edit, the
  core clock's pad net and 11 clock-tree nets among them (section 3).
  Nothing in ``make signoff`` compares the untouched nets' wiring; the
  comparison of section 3 was made by hand after the run.
- The gate's stop on a changed base and ``alarm_clear``'s failure on
  release 1.1's RTL were shown in run E04, not again here.
- No tag marks the release.
- The lockstep comparison with release 1.0 runs on RTL; the ECO's
  netlist is simulated by sign-off's gate simulation and by the
  project's scan, reset and MBIST simulations, not in lockstep.
- Global routing's database differs between builds again (b798d0c9
  here, c9475956 in run V11); everything after it is equal.
