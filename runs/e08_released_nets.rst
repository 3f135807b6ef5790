==================================================
E08 Alarm-clear ECO with every other net held
==================================================

Run E07's flow holds the 40 routed pad and port nets as FIXED wires while
the alarm-clear ECO is routed. It changed no pad net, but the router
still rerouted pieces of 16 other nets, 11 of them in the clock tree, and
run E06, which held every net as FIXED, left seven Metal2 shorts that the
router did not report (``e06_held_nets.rst``). Run E08 finds the cause of
both and routes the edited nets with every other net held as special
wiring, in a development clone of commit 4704f29 whose build folder is a
copy of run E07's (run V12's base). It is not a release run; the release
run of this flow is run V14.

1. Cause
========

E06's seven shorts lie on the output pins of taken spares
(``spare_07_06_inv0/Y``, ``spare_06_07_inv0/Y``, ``spare_06_07_mux0/X``,
``spare_07_07_inv0/Y``). Before the change a spare's inputs are on its
tie net and its output is open, so the base's router kept no access to
the output, and nets of the base run Metal2 wires across those pins. A
new load or driver on such a pin needs a Via1 and a Metal2 landing where
another net's wire lies. Held as FIXED, that wire stayed and the short
was left, unreported by the router (run E06); free, the router's repair
moved it and, once windows were ripped up, other nets nearby and
elsewhere (runs V12 and E07). The E07 flow held only the pad nets, and no
pad net crosses a new pin, so it passed while other nets still moved.
Held as special wiring instead, the same shorts are reported by the
router (section 3), so the nets over new pins are released to it.

2. Method
=========

``flow/eco_metal.tcl`` makes the edit, destroys the edited nets' wires
and runs the incremental global route as before. It then writes the
edited DEF, the global routes (``write_guides``), the edited nets and the
pins that joined a net in the change (pins with no net in the base), and
runs ``flow/eco_route_held.py`` in an OpenROAD session of its own:

- The session reads the kit's LEF views, as the floorplan stage does,
  and the edited DEF; the sign-off tool's notes on closing (ECOs) report
  that the conversion crashes on a database read from its ``.odb``.
- Every net outside the edit becomes special wiring: each routed segment
  and via of its wire (odb's path iterator) becomes a special box, and
  the regular wire is destroyed. The router never reroutes special
  wiring and treats it as an obstacle.
- A net whose Metal2 segment, Via1 or Via2 lies over a new pin (the pin's
  box widened by one Metal2 spacing) is released instead: it keeps its
  wire and its global route as a regular net that the router may mend.
  A pad or port net is never released; the session stops instead.
- Only the edited and released nets' global routes are read. The router
  works on Metal2 to Metal5, since a released net keeps its base wiring,
  which reaches Metal5; Metal5 is blocked from 20 um around the edited
  nets' global routes except over the released nets' own Metal5 metal, so
  that the edited nets stay on Metal2 to Metal4. The blockage lives in
  that session alone.
- Detailed routing, antenna repair by jumpers alone, and a stop on any
  violation in the router's report or any antenna violation.
- The edited and released nets' wiring is written out code by code
  (path, point, via, rectangle, junction), with layers, vias and pins by
  name.

``eco_metal.tcl`` encodes each returned wire into its own database with
odb's wire encoder, decodes it again and stops unless the codes equal the
session's line for line, checks antennas on the whole database, and goes
on as before (cells unchanged, extraction at every corner, the whole-net
check on the edited and released nets). ``scripts/check_eco_nets.py``
now takes the released list: a released net may change its wiring but not
its connections, a pad or port net may not be released, and any other
changed net fails the check.

3. Result
=========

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
   Edited nets routed: 24 of 36, the others with one pin
   Edited nets' wiring read back: 44 nets
   Cells unchanged: 122479
   Rerouted nets whole: 32 with loads, no partial parasitics
   eco_wires: 36 nets, 2348.3 um of wire
   eco_wires: PASS, every edited net on Metal1 to Metal4
   check_eco_nets: clknet_6_44_0_core_clk_core_regs: clock net released over a new pin, rerouted in part
   check_eco_nets: net10887: signal net released over a new pin, rerouted in part
   check_eco_nets: spare_06_06_tie1_lo: signal net released over a new pin, unchanged
   check_eco_nets: spare_06_07_tie10_lo: signal net released over a new pin, rerouted in part
   check_eco_nets: spare_07_06_tie10_lo: signal net released over a new pin, unchanged
   check_eco_nets: u_core.u_dm_a3.wen_q: signal net released over a new pin, rerouted in part
   check_eco_nets: u_core.u_spi_if.hold_wdata[7]: signal net released over a new pin, rerouted in part
   check_eco_nets: u_core.u_spi_if.hold_wdata[9]: signal net released over a new pin, rerouted in part
   check_eco_nets: PASS, 26436 nets compared, 36 edited, 8 released over new pins (1 clock), every other net unchanged

The ECO step took 75 s and 1.6 GB with 6 threads (run E07: 381 s; run
V12: 498 s). Six nets outside the edit change in part, each one that lay
over a new pin, among them one clock-tree leaf net,
``clknet_6_44_0_core_clk_core_regs``, over the LOP bit's inverter; run
E07 moved 16 and run V12 17. No pad or port net changed, and no net
changed that the flow did not name beforehand. The twelve tie nets of the
taken spares keep one pin and no wire. The ECO's ``clear.odb`` has
SHA-256 623c4032...; its merged-layer GDS ``clear.gds`` ab2860cf....

Six earlier tries of the script in this clone stopped, each reporting
why: the tie nets left with one pin have no global route; a Tcl error in
the Python session did not stop it until caught; with every other net
held and none released, the router ended its 40 iterations with 8 Metal2
shorts on the new pins, against ``net10887``, ``spare_06_07_tie10_lo``,
``hold_wdata[7]`` and ``clknet_6_44_0_core_clk_core_regs``; a released
clock net's Metal5 global route stopped the router with Metal5 outside
its layers (DRT-0155) and, with its Metal5 guides dropped, left the net
unconnected (DRT-0218); with Metal5 open to all, ``alarm_prev[2]`` took
79.7 um of Metal5 and ``eco_wires.py`` stopped the flow. The committed
flow handles each as described above.

4. Checks
=========

.. code-block:: text

   BASE XOR PASS: 20 base layers equal
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   ok    utilization 56.3%, at most 70.0%
   ok    decap in 70.8% of the empty row sites, at least 60.0% required
   ok    clock checks
   ok    spares: 972 of 984 unused, 22702 um2 with their tie cells, 4.91% of cell area 462503 um2 (at least 2.0%)
   check_spares: ok, 12 spares used, on build/eco_clear/clear.odb

The spare lines per kind equal run V12's (147.9 um to a group for every
kind; 150.5 um to the nearest unused inverter cell itself).

``check_eco_nets.py`` with E08's edited and released lists fails on run
V12's layout, with 13 offending nets, ``core_clk_core`` among them, and
on run E07's, with 12:

.. code-block:: text

   check_eco_nets: core_clk_core: pad or port net changed outside the edit
   check_eco_nets: FAIL, 13 offending nets, 26436 nets compared, 36 edited, 8 released over new pins (1 clock)
   check_eco_nets: FAIL, 12 offending nets, 26436 nets compared, 36 edited, 8 released over new pins (1 clock)

``eco_route_held.py``, given the first clock buffer's input
``clkbuf_sram_root/A`` as a new pin, stops before routing:

.. code-block:: text

   eco_route_held: FAIL, pad or port net core_clk_core lies over the new pin clkbuf_sram_root/A

5. Sign-off of the ECO level
============================

``signoff run signoff/mayfly_tsi_clear.toml -j 5 --record --out
build/signoff_e08``, 20:37 to 21:26, beside run V13's sign-off and run
V14's base, on the ECO's database, GDS and netlist and the patched copy's
RTL, bench and synthesis:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 9 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  crossings    27 of 27 items passed, 45 s
   PASS  frozen       7 of 7 items passed, 73 s
   PASS  parasitics   3 of 3 items passed, 254 s
   PASS  electrical   28 of 28 items passed, 255 s
   PASS  corners      15 of 15 items passed, 255 s
   PASS  slack        63 of 63 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 784 s
   PASS  lvs          23 of 23 items passed, 1091 s
   PASS  clocks       21 of 21 items passed, 1274 s
   PASS  constrained  26 of 26 items passed, 1274 s
   PASS  exceptions   3 of 3 items passed, 1274 s
   PASS  sdc          31 of 31 items passed, 1274 s
   PASS  grid         11 of 11 items passed, 1332 s
   PASS  power        5 of 5 items passed, 1372 s
   PASS  coverage     3 of 3 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  routing      5 of 5 items passed, 1854 s
   PASS  bench        14 of 14 items passed, 1957 s
   PASS  macros       11 of 11 items passed, 2138 s
   PASS  gatesim      18 of 18 items passed, 2149 s
   PASS  rtl          6 of 6 items passed, 2295 s
   PASS  drc          3 of 3 items passed, 2516 s
   PASS  mutants      2 of 2 items passed, 2899 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mayfly_tsi_clear: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``frozen``
     - base layers, placement, clock tree, pins, pin order, outline and
       ports: 0 changes each; 42 nets with changed wiring, the 36 edited
       and the 6 released nets that changed (run V12: 52, run E06: 51)
   * - ``goals``
     - cells added, removed, resized and moved 0 each; workload power
       30.626 mW (at most 36.4)
   * - Setup and hold slack
     - +0.162 ns at slow (run E07: +0.166 ns, run V12: +0.161 ns); hold
       +0.0455 ns at fast
   * - Coverage, mutants
     - lines 99.83%, branches 99.61%; 26 of 30 mutants, 19 of 20 in
       control logic, as in run V12

Its figures replace the level's rows in ``runs/signoff.csv``, since they
are the figures of the layout that this flow makes.

6. Not run
==========

- This is a development run on a copy of run V12's base; the release run
  of this flow is run V14.
- The release bars, the scan shift, reset and MBIST simulations, the
  comparisons, the endpoint reports and the hand-off were not run on
  E08's layout; run V14 runs them on the same flow.
