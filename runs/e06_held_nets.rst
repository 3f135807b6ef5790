==================================================
E06, E07 Alarm-clear ECO with nets held
==================================================

Run V12 found that the alarm-clear ECO's detailed routing had rerouted
pieces of 17 nets outside the edit, the core clock's pad net
``core_clk_core`` and 11 clock-tree nets among them (run V12,
section 3). The plan asks that no pad net be routed again. Run E06 makes
the ECO again with every other net held, and run E07 with the pad and
port nets alone held, each in a development clone whose build folder is
a copy of run V12's, and each signs off the ECO level. Neither is a
release run.

1. Cause and first fix (E06)
============================

``flow/eco_metal.tcl`` destroys the wires of the edited nets and runs
``detailed_route`` over the whole design. The router starts from the
existing wires, and its search-and-repair passes rip up and reroute any
net in a window that holds a violation, so nets beside the new wires,
and in windows elsewhere, were moved too. Nothing compared them
afterwards.

The router keeps a net whose wire is of type FIXED and routes around it.
In run E06 the ECO rewrote the wire of every net outside the edit as FIXED
after the incremental global route (``scripts/wire_types.tcl``, with
odb's wire decoder and encoder), routes and mends antennas, and then
rewrites each held wire as ROUTED. Each rewrite must differ from the
original codes only in the wire-type bits, each held wire must come out
of the router exactly as it went in, and each released wire must equal
its original codes, or the flow stops. Taken through FIXED and back,
every wire of release 1.1's ``eco.odb`` (26,426 nets, 49,747 patches, 74
tapered pieces and the clock tree's rule) gave a DEF byte-equal to
``eco.def`` (``scripts/check_wire_types.tcl``, about 15 s each way). A
held wire changed on purpose stopped the release step:

.. code-block:: text

   the router changed 1 held nets: clknet_0_u_core.clk_line

``scripts/check_eco_nets.py`` compares the base's and the ECO's DEF net
by net, connections and wiring, after ``flow/eco_wires.py`` in the
``clear.odb`` rule. In run E06 it failed on any net outside the edit
that changed, and on run V12's layout it listed the 17 nets.

2. Every net held (E06)
=======================

The edit took the same 12 spares and destroyed the same 36 nets. With
26,398 nets held, the router needed more iterations and ended clean:

.. code-block:: text

   Nets held fixed: 26398
   [INFO DRT-0199]   Number of violations = 43.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 7.    (iterations 3 to 21, Metal2 shorts, 11 once)
   [INFO DRT-0199]   Number of violations = 0.    (iteration 23)
   Nets released to ROUTED: 26398
   Cells unchanged: 122479
   Rerouted nets whole: 24 with loads, no partial parasitics
   eco_wires: 36 nets, 2346.0 um of wire
   eco_wires: PASS, every edited net on Metal1 to Metal4
   check_eco_nets: PASS, 26436 nets compared, 36 edited
   BASE XOR PASS: 20 base layers equal

The router's last count was wrong. Sign-off of the ECO level failed
``routing``, ``lvs`` and ``drc``, at the spares' pins, where the edited
nets needed room that only a held net could give:

.. code-block:: text

   FAIL  lvs          22 of 23 items passed
         fail shorts: 4 shorts: u_core.u_spi_if.hold_wdata[7] [_21373_/B (1330.56, 1468.53)] with eco_clear_same2
         [spare_06_07_nand0/A (1310.40, 1468.53)], net10887 [...] with eco_clear_state3 [spare_07_06_mux0/A1 ...] ...
   FAIL  routing      3 of 6 items passed
         fail rules/Short/Metal2: 7 ... clknet_6_44_0_core_clk_core_regs and eco_clear_state1 at 1459.200 1479.660 um ...
         fail rules/Metal_Spacing/Metal2: 1 ... eco_clear_state3 and net10887 at 1461.602 1327.852 um
   FAIL  drc          3 of 4 items passed
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1461.76, 1327.85)

The seven Metal2 shorts are those that the router held from iteration 3
to 21; at iteration 23 it reported none, with the shorts still in place.
The other 23 checks that had ended passed, and the run was stopped
there. Every short lies against one of the nets that run V12's router
had moved, so at these pins the edit needs its neighbours to move.

The ECO took 623 s and 4.2 GB (498 s in run V12), no antenna violation
was found, and the flow's own timing of its extraction read +0.160 ns of
setup and +0.046 ns of hold. The longest edited nets are ``_02318_``
(197.0 um), ``_16047_`` (186.8 um) and ``_02317_`` (183.7 um), all on
Metal2 to Metal4. ``clear.odb`` is a7d0958e... and ``clear.gds``
7c99b0af... by SHA-256.

The table below compares the ECOs of runs V12, E06 and E07.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run V12
     - Run E06
     - Run E07
   * - Nets held
     - none
     - 26,398
     - 40 pad and port nets
   * - Nets outside the edit rerouted in part
     - 17 (core clock pad net, 11 clock, 5 signal)
     - 0
     - 16 (11 clock, 5 signal), no pad net
   * - Router iteration reporting 0 violations
     - 3
     - 23
     - 3
   * - Edited wire
     - 2,354.1 um
     - 2,346.0 um
     - 2,354.1 um
   * - ECO time
     - 498 s
     - 623 s
     - 381 s
   * - Setup, hold by the flow's extraction
     - +0.161, +0.046 ns
     - +0.160, +0.046 ns
     - +0.166, +0.046 ns
   * - Sign-off of the ECO level
     - SIGNOFF PASS
     - routing, LVS and DRC fail
     - SIGNOFF PASS, 30 checks; release bars 31

3. Pad and port nets held (E07)
===============================

The plan's rule is about pad nets, and the other nets may move where the
edit needs room. Run E07 holds the pad and port nets alone, the 40 of
them that have wires, with the same rewrite and the same comparisons of
codes. ``check_eco_nets.py`` now fails on a pad or port net that changed
outside the edit, on a net that disappeared and on a new net that the
edit does not name, and lists every other net that the router moved. On
run V12's layout it fails on the core clock's pad net:

.. code-block:: text

   check_eco_nets: core_clk_core: pad or port net changed outside the edit
   check_eco_nets: FAIL, 1 offending nets, 26436 nets compared, 36 edited, 16 others rerouted in part (11 clock)

On run E07's layout:

.. code-block:: text

   Nets held fixed: 40
   [INFO DRT-0199]   Number of violations = 63.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.    (iteration 3)
   Nets released to ROUTED: 40
   Cells unchanged: 122479
   Rerouted nets whole: 24 with loads, no partial parasitics
   eco_wires: 36 nets, 2354.1 um of wire
   eco_wires: PASS, every edited net on Metal1 to Metal4
   check_eco_nets: PASS, no pad or port net changed, 26436 nets compared, 36 edited, 16 others rerouted in part (11 clock)
   BASE XOR PASS: 20 base layers equal

The router still moves pieces of the same 11 clock-tree nets and of five
signal nets (``net10887``, ``net11533``, ``spare_06_07_tie10_lo``,
``u_spi_if.hold_wdata[7]`` and ``[10]``). ``clear.odb`` is 507e0d97...
and ``clear.gds`` 0d648ebc... by SHA-256.

The project checks on E07's database and netlist passed:

.. code-block:: text

   ok    utilization 56.3%, at most 70.0%
   ok    decap in 70.8% of the empty row sites, at least 60.0% required
   clk_core  all      slow     3500    2.292    2.022    2.503    0.481    0.270
   ok    clock checks
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   ok    spares: 972 of 984 unused, 22702 um2 with their tie cells, 4.91% of cell area 462503 um2 (at least 2.0%)
   check_spares: ok, 12 spares used, on build/eco_clear/clear.odb
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories
   MBIST SIM PASS, stuck cell, failure expected

``signoff run signoff/mayfly_tsi_clear.toml -j 12 --record``, 18:08 to
18:35 UTC, on the machine alone:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 99 s
   PASS  lvs          23 of 23 items passed, 698 s
   PASS  routing      5 of 5 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 1311 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_ds0_per_frame=2016 synth_cells=21043 die_area_um2=4.8049e+06 core_area_um2=2.1584e+06
     cell_area_um2=4.8542e+05 wire_length_um=1.7165e+06 power_mw=30.625 period_ns=8.5734
     setup_slack_ns=0.16567 hold_slack_ns=0.045499 timed_endpoints=42014 exceptions=25
     excepted_endpoints=8966 max_delays_ns=108.59
   SIGNOFF PASS mayfly_tsi_clear: 30 passed; not applicable: rebuilt, levels, faults, record

Routing reads 0 of 26,474 signal nets open, 0 violations and 0 shorts,
DRC is clean on its 863 rules, and ``frozen`` counts 51 nets with
changed wiring (52 in run V12). The worst setup endpoint is
``host_addr[2]`` to ``u_regs.host_rdata[2]`` at +0.166 ns (+0.161 ns in
run V12), the worst hold an SRAM address input at +0.046 ns at fast.
Coverage (99.83%, 99.61%) and mutants (26 of 30, 19 of 20) are those of
run V12. Its figures replace the level's rows in ``runs/signoff.csv``,
since they are the figures of the layout that the main line's flow now
makes. The release bars then ran against them, 18:36 to 18:55:

.. code-block:: text

   signoff run signoff/mayfly_tsi_clear.toml -j 12 --release --out build/signoff/e07_release
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mayfly_tsi_clear: 31 passed; not applicable: rebuilt, levels, faults

4. Not run
==========

- These are development runs on a copy of run V12's base. The release
  run of the changed flow, one ``make signoff`` from an empty build
  folder, has not been made. A release run of the E06 flow was started
  and stopped during its detailed routing, once E06's sign-off failed.
- E06's sign-off was stopped after its first failures, with mutants,
  rtl, drc's other items and the goals not ended.
- ``scripts/check_wire_types.tcl`` is not run by ``make``; the ECO's own
  comparisons of the codes stand in for it on every run.
- In the copied clone, ``make`` streamed release 1.1's merged GDS again,
  since the clone's GDS scripts were newer than the copied files, and
  the result still matched its recorded sum.

5. Later finding
================

Run E08 (``e08_released_nets.rst``, section 1) found where E06's seven
Metal2 shorts lie: on the output pins of taken spares, which the base
kept no access to and which other nets' Metal2 crosses. The FIXED wires
stayed in place, as section 1 expected, and the router shorted onto them
there without reporting it; it did not route around them.
