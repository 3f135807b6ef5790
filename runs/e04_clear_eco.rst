==================================================
E04 Alarm-clear ECO on release 1.1's layout
==================================================

Run E04 makes release 1.2's change, ``ALARM_EVENT`` bits 0 to 3 set on the
raise and the clear of their ``ALARM`` state bit, on spare cells and metal
alone, on release 1.1's final database, and signs off the level
``mayfly_tsi_clear``. It ran in a development clone whose ``build/`` is a
copy of run V11's build folder, so the base is run V11's layout, not a
new build of it. It is not the release run, which builds both levels with
one ``make signoff`` from an empty build folder.

1. Base
=======

The base's sums were checked by ``make eco-clear-base`` before the change:

.. code-block:: text

   build/mayfly_tsi/eco.odb: OK
   build/mayfly_tsi/eco_merged.gds: OK

The copied folder's GDS was streamed again on the way, since the clone's
scripts were newer than it, and came out byte-equal
(``eco_merged.gds`` adbe0c60..., ``eco.gds`` 8b0c45b2... in both). With
one byte appended to the merged GDS, the gate stopped the flow:

.. code-block:: text

   build/mayfly_tsi/eco.odb: OK
   sha256sum: WARNING: 1 computed checksum did NOT match
   build/mayfly_tsi/eco_merged.gds: FAILED
   eco-clear: the base is not release 1.1's recorded layout, so the change does not start
   make: *** [flow/eco_clear.mk:78: build/eco_clear/base.checked] Error 1

2. The edit
===========

Synthesis folds each bit's rising-edge term into the ``sg13g2_o21ai_1``
in front of its event flop, D = ~((state_n | previous) & kept_n), where
state_n is an inverter on the state's buffered copy and kept_n is the
event bit held against a clearing write. The edit
(``eco/alarm_clear.tcl``) finds that cell from the event flop's D, checks
that it reads ``alarm_prev`` and an inverse of a buffered copy of
``alarm_state``, releases its output and builds the new term from three
spares of one group:

.. code-block:: text

   copy = ~state_n                          sg13g2_inv_1
   same = previous ? copy : state_n         sg13g2_mux2_1 (state XNOR previous)
   D    = ~(same & kept_n)                  sg13g2_nand2_1

The plan's form taps the state's buffered copy itself. Here the copies of
LOP, AIS and LOF run 600 to 700 um from buffers beside the pad ring, and
LOS's copy is the net of its pad, so the edit takes the inverter output
beside the alarm registers instead, and one spare inverter more a bit
makes the true state. Only short nets near the registers are routed again.

.. list-table::
   :header-rows: 1

   * - Bit
     - Replaced cell
     - Inverter
     - MUX2
     - NAND2
   * - 0, LOS
     - ``_31728_``
     - ``spare_06_06_inv0``
     - ``spare_06_06_mux0``
     - ``spare_06_06_nand0``
   * - 1, LOP
     - ``_31725_``
     - ``spare_07_07_inv0``
     - ``spare_07_07_mux0``
     - ``spare_07_07_nand1``
   * - 2, AIS
     - ``_31723_``
     - ``spare_06_07_inv0``
     - ``spare_06_07_mux0``
     - ``spare_06_07_nand0``
   * - 3, LOF
     - ``_31720_``
     - ``spare_07_06_inv0``
     - ``spare_07_06_mux0``
     - ``spare_07_06_nand0``

The four groups are the nearest to the event flops, about 85 to 195 um
away. Each gives one cell of each kind. A first pass took the first NAND2
of every group; on that database the spare check read 150.7 um from the
farthest cell to an unused NAND2 itself (144.8 um before the change), so
the edit now takes the second NAND2 of ``spare_07_07``, which leaves
144.8 um.

3. Routing
==========

The ECO (``flow/eco_metal.tcl``, 6 threads) took 1,110 s and 2.9 GB.
36 nets were routed again: the four D nets, the state inverses and kept
terms, the four ``alarm_prev`` nets, the eight new nets and the twelve tie
nets that the taken spares leave without loads. None reaches a pad or a
port, which the ECO checks before routing.

These are the nets whose wires the ECO destroyed. A later comparison of
the base's and the ECO's DEF, made on run V12's byte-equal layout, found
that the detailed router had also rerouted pieces of 17 other nets, the
core clock's pad net among them (run V12, section 3); this run had not
compared the other nets.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Cells unchanged: 122479
   Rerouted nets whole: 24 with loads, no partial parasitics
   eco_wires: 36 nets, 2354.1 um of wire
   eco_wires: PASS, every edited net on Metal1 to Metal4

The longest edited nets are ``_02318_`` (197 um), ``alarm_prev[2]`` and
``_16047_``, all on Metal2 to Metal4. No antenna violation was found, so
the jumper step did not run. The flow's own timing of the ECO's extraction
read +0.161 ns of setup and +0.046 ns of hold at its worst. GDS: merge
12 s, Activ and GatPoly fill 168 s, metal fill 361 s.

.. code-block:: text

   BASE XOR PASS: 20 base layers equal

The XOR compares the ECO's final GDS with the base's, fill included.

4. Project checks on the ECO's database
=======================================

.. code-block:: text

   ok    spares nand 160 of 164 unused in 82 groups, farthest cell 147.9 um from a group (at most 150 um, clkbuf_gate21_1), 144.8 um from a spare (_25456_)
   ok    spares inv  160 of 164 unused in 82 groups, farthest cell 147.9 um from a group (at most 150 um, clkbuf_gate21_1), 150.5 um from a spare (_24397_)
   ok    spares mux  160 of 164 unused in 82 groups, farthest cell 147.9 um from a group (at most 150 um, clkbuf_gate21_1), 143.4 um from a spare (_27146_)
   ok    spares: 972 of 984 unused, 22702 um2 with their tie cells, 4.91% of cell area 462503 um2 (at least 2.0%)
   check_spares: ok, 12 spares used, on build/eco_clear/clear.odb
   ok    clock checks
   check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5
   SCAN SHIFT PASS
   RESET SIM PASS
   MBIST SIM PASS, clean memories
   MBIST SIM PASS, stuck cell, failure expected
   shift power: 31.356 mW at typical, 25.0 MHz (clock 4.375, sequential 8.201, combinational 2.438, macro 4.609, pad 11.733 mW), 100.00% of 26474 nets annotated: ok

The spare check judges the distance from each cell to the nearest group
that still holds an unused spare of each kind, as the floorplan check
measures spares. Measured to the unused spare cell itself, the farthest
cell is 150.5 um from an inverter, 0.5 um over 150 um; release 1.1's
layout reads the same before the change, since the spares' places are
base layers. The scan shift, four-state reset and MBIST simulations ran
on the ECO's netlist, ``clear_sim.v``; the reset simulation also passes
on the patched synthesis. ``make handoff`` from the ECO's database built
the 18 files with their sums, and the pinout equals the committed one.

5. Sign-off
===========

``signoff run signoff/mayfly_tsi_clear.toml -j 8 --record``, 04:36 UTC.
It passed, with the patch of commit 67da4fd, whose bench holds the first
version of the run ``alarm_clear``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 582 s
   PASS  slack        63 of 63 items passed, 921 s
   PASS  routing      5 of 5 items passed, 1351 s
   PASS  lvs          23 of 23 items passed, 1414 s
   PASS  power        5 of 5 items passed, 2268 s
   PASS  bench        14 of 14 items passed, 2444 s
   PASS  rtl          6 of 6 items passed, 3361 s
   PASS  drc          3 of 3 items passed, 3594 s
   PASS  mutants      2 of 2 items passed, 4167 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: synth_cells=21043 cell_area_um2=4.8542e+05 wire_length_um=1.7165e+06 power_mw=30.625
     setup_slack_ns=0.16137 hold_slack_ns=0.045502 timed_endpoints=42014
   SIGNOFF PASS mayfly_tsi_clear: 30 passed; not applicable: rebuilt, levels, faults, record

Its 14 figures went to ``runs/signoff.csv``. Against release 1.1 (run
V11) the setup slack fell from +0.188 to +0.161 ns, on the host-address
paths into the read registers of ``regs``, which lie beside the edited
nets; the cause was not traced further. Hold, power and the timed
endpoints are unchanged. The flow's ten worst endpoints of each mode and corner are
in ``build/eco_clear/reports/endpoints_*.rpt``; at slow in func they are
the host-address paths into ``host_rdata``, ``returned`` and
``alarm_event`` (+0.161 to +0.304 ns), and the worst hold endpoints are
SRAM address inputs (+0.069 ns at slow).

6. What was not run
===================

- The base was not rebuilt: the development clone's build folder is a
  copy of run V11's, whose sums equal the record.
- The whole sign-off ran with the first version of the run
  ``alarm_clear``. The final version (commit 9219e00) passed the patched
  level's bench, coverage and mutants (26 of 30, 19 of 20) and the
  lockstep comparison on their own, and fails on release 1.1's RTL.
- The frozen level ``mayfly_tsi`` was not signed off again here; its
  layout is run V11's, byte for byte.

7. make signoff after the base (run E05)
========================================

``make signoff`` then ran in the same clone at commit 9b51198, from
06:10 UTC. Its ``make gds`` found release 1.1's layout up to date, and
``make eco-clear`` found the ECO up to date after patching the copy again
(the bench of commit 9219e00). Both levels' sign-off then ran side by
side on 6 jobs each, beside the project checks:

.. code-block:: text

   SIGNOFF PASS mayfly_tsi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mayfly_tsi_clear: 30 passed; not applicable: rebuilt, levels, faults, record
   compare-1.0: 8 of 8 runs passed
   compare-1.0: 9 of 9 runs passed      (patched copy)
   SCAN SHIFT PASS / RESET SIM PASS / MBIST SIM PASS (clean and stuck) on clear_sim.v
   check_spares: ok, 12 spares used, on build/eco_clear/clear.odb

Both record runs wrote figures equal to the committed rows of
``runs/signoff.csv``: release 1.1's level repeats run V11 (setup
+0.187693 ns, hold +0.045505 ns, 30.6248 mW) and the ECO level repeats
this run's first sign-off (setup +0.161372 ns, hold +0.045502 ns,
30.6251 mW). The two record runs took about 80 minutes each on the
loaded machine. The release bars of both levels were still running at
08:20 UTC and their verdicts are not part of this record, nor is the
hand-off that follows them. This is not the release run: the base was
not rebuilt, and the bench of commit e8e58f9 was not in it.
